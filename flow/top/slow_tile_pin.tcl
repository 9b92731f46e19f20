# ===========================================================================
# slow_tile_pin.tcl : a top layout with one slow tile input, for showing
# that the electrical check judges the tile pins
# ===========================================================================
#
# Not a flow stage and not part of `make signoff` or CI: it builds a bad
# layout on purpose. From the top's database before fill (SLOW_PIN_DB),
# the buffer that drives a tile input from the farthest cell is made a
# BUFx2 and moved next to that cell, on the die's west edge, so that its
# output runs the whole way to the tile pin; its two nets are routed
# again. Detailed routing stops after SLOW_PIN_DRT_ITER iterations: the
# layout is read by the electrical check alone, which takes the nets'
# extracted wires whatever violations the router left. The result goes
# to SLOW_PIN_OUT/final.odb, with fill, and the pin's slew by the
# placement estimate and the buffer's name to SLOW_PIN_OUT/slow_pin.txt.

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(SLOW_PIN_DB)
set block [ord::get_db_block]
set out_dir $::env(SLOW_PIN_OUT)
file mkdir $out_dir

# The tile input (scan pins aside) whose buffer is farthest east of the
# first cell ahead of it that is not a buffer
set best ""
set best_distance 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "icp_tile"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [string match scan* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} { set driver $other }
    }
    if {$driver eq ""} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set input [$buffer findITerm A]
    if {[$input getNet] eq "NULL"} continue
    set start $input
    set source ""
    for {set hop 0} {$hop < 20} {incr hop} {
      set source ""
      foreach other [[$start getNet] getITerms] {
        if {[$other getIoType] eq "OUTPUT"} { set source $other }
      }
      if {$source eq ""} break
      set source_inst [$source getInst]
      if {![string match BUF* [[$source_inst getMaster] getName]]} break
      set start [$source_inst findITerm A]
    }
    if {$source eq "" || [[[$source getInst] getMaster] isBlock]} continue
    set distance [[$iterm getBBox] xMin]
    if {$distance > $best_distance} {
      set best_distance $distance
      set best [list $buffer $iterm $net [$input getNet]]
    }
  }
}
if {$best eq ""} { error "slow_tile_pin: no tile input driven by a buffer" }
lassign $best buffer pin net input_net
set pin_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
puts "slow_tile_pin: [$buffer getName] ([[$buffer getMaster] getName]) drives $pin_name on [$net getName]"

# Weaker and far away; only the buffer may move in legalization
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
$buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
$buffer setPlacementStatus PLACED
$buffer setLocation [ord::microns_to_dbu 6.0] [[$pin getBBox] yMin]
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set box [$buffer getBBox]
set from [[$buffer findITerm Y] getBBox]
set length [expr {([[$pin getBBox] xMin] - [$from xMax]) / double([ord::microns_to_dbu 1.0])}]
puts [format "slow_tile_pin: %s now BUFx2 at (%.1f, %.1f) um, %.1f um west of the pin" \
  [$buffer getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] $length]

set ::clock_tree_built 1
read_constraints
set_parasitic_model
set_routing_layers -signal M2-M7 -clock M4-M7
set_top_layer_adjustments
global_route -start_incremental
foreach changed [list $net $input_net] {
  set wire [$changed getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set slew [get_property [get_pins $pin_name] slew_max]
puts [format "slow_tile_pin: %s reads %.1f ps of slew by the global route's estimate" $pin_name $slew]
set report [open $out_dir/slow_pin.txt w]
puts $report [format "%s %s %.1f um %.1f ps" $pin_name [$buffer getName] $length $slew]
close $report

detailed_route -output_drc $out_dir/drc.rpt -verbose 1 -droute_end_iter $::env(SLOW_PIN_DRT_ITER)
set filler_cells {}
foreach vt $vt_flavours {
  lappend filler_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
write_db $out_dir/final.odb
