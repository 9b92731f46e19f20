# ===========================================================================
# grt.tcl : icp_top global routing and repair on M2 to M7
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_parasitic_model
apply_dont_use
set_placement_padding -global -left 0 -right 0
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

# M8 and M9 carry only the supply mesh
set signal_layers M2-M7
set_routing_layers -signal $signal_layers -clock M4-M7

# Sum of the overflow figures in a congestion report; no report means none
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

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

# A quarter of the tracks of M2 to M5 is held back for pin access and vias.
# M6 and M7 keep 10%: over the tiles the supply via stacks already block
# about a third of M6, and the router sees those blockages itself.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# A bounded number of congestion iterations, so that a floorplan that
# cannot route stops here with its report instead of spinning. Twenty
# iterations, restarted three times, did not remove the last 696 units
# that three iterations leave.
set congestion_report $build_dir/grt_congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_iterations 3 \
  -congestion_report_file $congestion_report -verbose

# Overflow allowed into detailed routing: none, unless a run that is known
# to be dirty sets TOP_GRT_OVERFLOW_LIMIT, and its records say so
set overflow_limit 0
if {[info exists ::env(TOP_GRT_OVERFLOW_LIMIT)] && $::env(TOP_GRT_OVERFLOW_LIMIT) ne ""} {
  set overflow_limit $::env(TOP_GRT_OVERFLOW_LIMIT)
}
set overflow [report_overflow $congestion_report]
puts "grt: overflow $overflow after global routing, limit $overflow_limit"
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

# Repair cells are legalized and their nets routed again, and the
# overflow is judged again against the same limit
detailed_placement
check_placement -verbose
global_route -start_incremental
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
global_connect
set overflow [report_overflow $congestion_report]
puts "grt: overflow $overflow after repair, limit $overflow_limit"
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
