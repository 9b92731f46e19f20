# ===========================================================================
# route.tcl : global and detailed routing on M1 to M5
# ===========================================================================

source [file join [file dirname [info script]] .. common openroad.tcl]

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_parasitic_model
apply_dont_use
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

# Tiles route on M1 to M5; M6 and up belong to the top
set signal_layers M2-M5
set_routing_layers -signal $signal_layers -clock M4-M5

# The bank clock trunk keeps the default width and three times the
# default spacing. It crosses the tile on M4 from the clk pin to the four
# bank pairs' buffers; at the default rule its far end reads about 0.39 ns
# of slew against 0.32, and with the wider spacing about 0.13 ns. Its
# width stays the minimum: the design rule manual forbids an M4 or M5
# width that is an even multiple of the minimum (M4.W.3, M5.W.3), and the
# technology LEF's next width, 0.120 um, with the 0.072 um that its
# spacing table asks, does not pass between the supply via pads under the
# 0.504 um straps, 0.27 um apart, so the router takes such a trunk down to
# M2 and M3 at every strap (runs/metal_edges.rst, section 3).
set tech [ord::get_db_tech]
set trunk_widths {}
set trunk_spacings {}
foreach name {M4 M5} {
  set layer [$tech findLayer $name]
  set minimum [ord::dbu_to_microns [$layer getWidth]]
  lappend trunk_widths $name $minimum
  lappend trunk_spacings $name [expr {3 * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name bank_clock_trunk -width $trunk_widths -spacing $trunk_spacings
assign_ndr -ndr bank_clock_trunk -net bank_clock_trunk

# No signal comes down from M5 onto a bank pin. The router once reached a
# write-data pin from an M5 wire over the bank and ran its M4 stub through
# the bank's obstruction. M5 stays clear 1 um inside each bank's pin edge,
# so every pin is reached on M4 from its channel.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set m5    [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set west [expr {[$box xMax] - $unit}]
  } else {
    set west [$box xMin]
  }
  odb::dbObstruction_create $block $m5 $west [$box yMin] [expr {$west + $unit}] [$box yMax]
}

# ---------------------------------------------------------------------------
# Global routing and repair on its parasitics
# ---------------------------------------------------------------------------

# Part of each layer's tracks is held back for pin access and vias. On
# the 2.18:1 outline's thinner walker band, a quarter held back left the
# global route overflowing after 50 extra iterations; with 15% it ended
# at 0 after six.
set_global_routing_layer_adjustment $signal_layers 0.15
global_route -verbose

estimate_parasitics -global_routing
# Slew and load keep a fifth in hand for extraction: at the limit, an
# OR4x1 on 74 um of wire read 0.368 ns of slew extracted against 0.32
repair_design -slew_margin 20 -cap_margin 20
# Setup keeps 25 ps for the step from the global routes' estimate to the
# extraction after detailed routing, which costs 12 to 18 ps on this
# stage's routes (runs/metal_edges.rst, section 3).
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 10

# Repair cells are legalized and their nets routed again
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
lassign [stage_timing] grt_setup grt_tns grt_hold
puts [format "route: after global routing, setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
  $grt_setup $grt_tns $grt_hold]

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

set violations 0
if {[file exists $build_dir/route_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type:} [exec cat $build_dir/route_drc.rpt]]]
}
puts "route: $violations violations after detailed routing"

lassign [utilization] cells rows
write_stage_record route [list route [format %.1f $grt_setup] [format %.1f $grt_tns] \
  [format %.1f $grt_hold] {} $violations [format %.1f $cells]]
write_db $build_dir/route.odb
