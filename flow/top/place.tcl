# ===========================================================================
# place.tcl : icp_top placement, scan chains and design repair
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/top/scan.tcl

read_db $build_dir/pdn.odb
read_constraints
set_parasitic_model
apply_dont_use

# Signals up to M7; M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# Synthesis buffers go, so that repair sizes the nets afresh
remove_buffers

# Target density just above the fullest fence, cells counted with their
# one-site padding either side, so that every fence spreads its cells over
# its whole length
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fullest 0.0
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set area 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth] + 2 * $site_width) * [$master getHeight]}]
    }
  }
  set fullest [expr {max($fullest, $area / (double([$box getDX]) * [$box getDY]))}]
}
set density [format %.2f [expr {min(0.9, $fullest + 0.01)}]]
puts "place: fullest fence [format %.1f [expr {100 * $fullest}]]% with padding, target density $density"

# Global placement counts every placement blockage into the fixed area of
# each fence, wherever it lies, and then finds the fences over 100% full
# (GPL-0301). The notch's blockage is lifted for this step and put back:
# the notch has no rows, so no cell can land there meanwhile.
proc lift_notch_blockage {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
  return $boxes
}

proc restore_notch_blockage {boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1
  }
}

# Timing weights come from a trial repair that is not kept, since buffers
# that it kept would belong to no fence. The placer also inflates cells
# where its routing estimate crowds: without it, the global route's last
# overflow lay among the result merge's cells, where the tiles' result
# buses meet (runs/top_global_route.rst).
set notch_boxes [lift_notch_blockage]
set_top_layer_adjustments
global_placement -density $density -pad_left 1 -pad_right 1 \
  -timing_driven -routability_driven -keep_resize_below_overflow 0
restore_notch_blockage $notch_boxes

# Result merge FIFO as an array of entries by bits. The array is held in
# place and the whole design is placed again around it: moving the merge's
# other cells to their nets' centres alone drew its head read's AND-OR
# trees into one row across the middle of the bands: cells covered 84% of
# x 90 to 115 um, y 96 to 105 um, and 2,822 of detailed routing's markers
# after iteration 4 lay at y 100 to 104 um (runs/top_closure.rst, section
# 16).
source $flow_dir/top/merge_array.tcl
set merge_columns 2
set merge_array [arrange_merge_array $merge_columns]
set notch_boxes [lift_notch_blockage]
global_placement -density $density -pad_left 1 -pad_right 1 \
  -timing_driven -routability_driven -keep_resize_below_overflow 0
restore_notch_blockage $notch_boxes
foreach inst $merge_array {
  $inst setPlacementStatus PLACED
}

# The fences have set the units along the data flow. They are lifted
# before repair, whose buffers join no fence and would not be legalized.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

stitch_scan_chains

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

# Every port that switches gets its own buffer beside the pin
buffer_ports -inputs -outputs -buffer_cell $port_driver

# Gain buffering builds fanout trees first, so the 8,000 scan enables get
# a tree and not a chain of slew buffers. It is held to nets of more than
# 64 loads: on every net it stacked buffers without regard to timing, up
# to six BUFx24 in series on the synchronous reset and about 200 ps of
# gain buffers on the solver's decode path from its program counter, both
# short of setup after routing (runs/top_closure.rst, section 19). The
# other nets get the ordinary repair of slew and load, and setup repair
# buffers them where timing asks for it.
set gain_fanout 64
set small_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1 <= $gain_fanout} {
    lappend small_nets $net
  }
}
foreach net $small_nets { $net setDoNotTouch 1 }
repair_design -buffer_gain 4.0
foreach net $small_nets { $net setDoNotTouch 0 }
repair_design
repair_tie_fanout -separation 2 [join $tie_low /]
repair_tie_fanout -separation 2 [join $tie_high /]

# A wire buffer can land on a route's bend over a tile, up to 40 um from
# the nearest row, beyond the legalizer's default search of 27 um (one
# solver buffer failed so, DPL-0036, on the first placement of the
# 2.18:1 outline)
set legal_reach {1000 200}

# Legalization keeps the placer's site of padding either side of each
# cell. Repair's buffers and upsized cells land among their loads, and on
# the 2.18:1 outline they raised the result merge's FIFO registers and the
# solver from the placer's 60% to 75 to 87% in 10 um windows; with the
# padding the legalizer moves them into the neighbouring rows instead.
# The trees' stage takes it off again.
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $legal_reach

# Setup repair against placement parasitics. The solver's carry chains,
# which ABC maps as ripples, lose about 200 ps to wire and fanout here, and
# sizing, threshold swaps and buffering recover nearly all of it.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10
detailed_placement -max_displacement $legal_reach
optimize_mirroring
check_placement -verbose

# The top is fed from bumps, so its supplies have no pins
global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Until the tile's Liberty exists, the registers behind its outputs have no
# arcs to time, so the check of unconstrained endpoints waits for it.
if {$tile_timing} {
  check_constraints
} else {
  puts "place: no Liberty for icp_tile yet, endpoints behind the tiles not checked"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
lassign [stage_timing] setup_wns setup_tns hold_wns
lassign [utilization] cells rows

set report [open $build_dir/place_timing.txt w]
puts $report [format "setup WNS at slow  %9.1f ps" $setup_wns]
puts $report [format "setup TNS at slow  %9.1f ps" $setup_tns]
puts $report [format "hold WNS at fast   %9.1f ps" $hold_wns]
puts $report [format "cells and taps     %9.1f um2" $cells]
puts $report [format "rows               %9.1f um2" $rows]
puts $report [format "utilization        %9.1f %%" [expr {100 * $cells / $rows}]]
close $report
puts "place: [join [split [exec cat $build_dir/place_timing.txt] \n] {, }]"

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $build_dir/place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 > $build_dir/place_hold.rpt

write_stage_record place [list place [format %.1f $setup_wns] [format %.1f $setup_tns] \
  [format %.1f $hold_wns] {} {} [format %.1f $cells]]
write_db $build_dir/place.odb
