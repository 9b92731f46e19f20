# ===========================================================================
# grt.tcl : icp_top global routing and repair on M2 to M7
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_parasitic_model
apply_dont_use
set_placement_padding -global -left 0 -right 0
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

# M8 and M9 carry only the supply mesh
set signal_layers M2-M7
set_routing_layers -signal $signal_layers -clock M4-M7

# Units in a congestion report, where the router lists each crowded edge
# of its two-dimensional grid; no report means none
proc report_overflow {path} {
  if {![file exists $path]} {
    return 0
  }
  set total 0
  foreach {match amount} [regexp -all -inline {overflow:(\d+)} [exec cat $path]] {
    incr total $amount
  }
  return $total
}

# The router's own verdict: the total of its final table over all layers,
# and whether it warned that it finished with congestion (GRT-0115). A
# route whose table cannot be read fails.
proc route_overflow {output} {
  set start [string last "Final congestion report:" $output]
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} \
    [string range $output [expr {max($start, 0)}] end]]
  if {$start < 0 || [llength $totals] == 0} {
    error "grt: no final congestion table in the router's output"
  }
  set total [lindex $totals end]
  if {[string match {*GRT-0115*} $output]} {
    return [expr {max($total, 1)}]
  }
  return $total
}

# Global route from the start, echoed and kept for its verdict. The
# router may take up to 30 rounds against overflow: after repair on the
# 2.18:1 outline, 3 rounds left 27 units (17 on M6 at the result merge)
# and the same database routed clean in 11.
proc run_global_route {report} {
  file delete -force $report
  tee -variable ::route_output [list global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $report -verbose]
  return [route_overflow $::route_output]
}

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

# Layer adjustments as the placer saw them (settings.tcl), but a fifth of
# M2 to M5 held back in place of a quarter. On the 2.18:1 outline a
# quarter left 12 units at the result merge before repair; a fifth and
# 15% both left none on the same database, and the tile routed clean
# with 15%.
set_top_layer_adjustments
set_global_routing_layer_adjustment M2-M5 0.20

# Clock nets whose pins lie within 40 um of each other route without the
# tree's non-default rule (double spacing). The rule guards the long
# wires of the trunks; on short nets it only crowded the spine's middle,
# where the result merge's gated branches start (runs/top_global_route.rst).
set ndr_kept 0
set ndr_cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set box [$net getTermBBox]
  if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] < 40.0} {
    $net setNonDefaultRule NULL
    incr ndr_cleared
  } else {
    incr ndr_kept
  }
}
puts "grt: non-default rule kept on $ndr_kept clock nets, taken off $ndr_cleared"

# A bounded number of congestion iterations, so that a floorplan that
# cannot route stops here with its report instead of spinning. Twenty
# iterations, restarted three times, did not remove the last 696 units
# that three iterations leave.
set congestion_report $build_dir/grt_congestion.rpt
set overflow [run_global_route $congestion_report]
set edges [report_overflow $congestion_report]

# Overflow allowed into detailed routing: none, unless a run that is known
# to be dirty sets TOP_GRT_OVERFLOW_LIMIT, and its records say so
set overflow_limit 0
if {[info exists ::env(TOP_GRT_OVERFLOW_LIMIT)] && $::env(TOP_GRT_OVERFLOW_LIMIT) ne ""} {
  set overflow_limit $::env(TOP_GRT_OVERFLOW_LIMIT)
}
puts "grt: overflow $overflow after global routing, limit $overflow_limit ($edges units on edges of the two-dimensional grid)"
if {$overflow > $overflow_limit} {
  write_db $build_dir/grt_congested.odb
  puts "grt: FAIL global routing overflows; the database is grt_congested.odb"
  exit 1
}

# ---------------------------------------------------------------------------
# Repair on the global routes' parasitics
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 15 -max_passes 10
repair_timing -hold -hold_margin 10
repair_timing -setup -setup_margin 15 -max_passes 10

# Repair cells are legalized, and the nets are routed again from the
# start, so that the router's final table judges the result: an
# incremental route prints none, and one ended with congestion here.
# Wire buffers over a tile need the wider search of placement.
detailed_placement -max_displacement {1000 200}
check_placement -verbose
set overflow [run_global_route $congestion_report]
set edges [report_overflow $congestion_report]
global_connect
puts "grt: overflow $overflow after repair, limit $overflow_limit ($edges units on edges of the two-dimensional grid)"
if {$overflow > $overflow_limit} {
  write_db $build_dir/grt_congested.odb
  puts "grt: FAIL global routing overflows after repair; the database is grt_congested.odb"
  exit 1
}

estimate_parasitics -global_routing
lassign [stage_timing] grt_setup grt_tns grt_hold
puts [format "grt: after repair, setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
  $grt_setup $grt_tns $grt_hold]

lassign [utilization] cells rows
write_stage_record grt [list grt [format %.1f $grt_setup] [format %.1f $grt_tns] \
  [format %.1f $grt_hold] $overflow {} [format %.1f $cells]]
write_db $build_dir/grt.odb
