# ===========================================================================
# route.tcl : icp_top detailed routing on M1 to M7
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

# Detailed routing is most of the top's run and has the machine to
# itself: twelve threads, pinned, so that a run repeats exactly
set_thread_count 12

read_db $build_dir/grt.odb
set ::clock_tree_built 1
read_constraints
set_parasitic_model

# M8 and M9 carry only the supply mesh
set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -global_routing
lassign [stage_timing] grt_setup grt_tns grt_hold

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

# A run known to be dirty may stop the router after a given iteration
# (TOP_DRT_END_ITER), to get a routed database whose violations are
# counted below; unset, the router runs until it converges
set route_args {}
if {[info exists ::env(TOP_DRT_END_ITER)] && $::env(TOP_DRT_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(TOP_DRT_END_ITER)
  puts "route: stopping after iteration $::env(TOP_DRT_END_ITER)"
}
detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$route_args

set violations 0
if {[file exists $build_dir/route_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type:} [exec cat $build_dir/route_drc.rpt]]]
}
puts "route: $violations violations after detailed routing"

lassign [utilization] cells rows
write_stage_record route [list route [format %.1f $grt_setup] [format %.1f $grt_tns] \
  [format %.1f $grt_hold] {} $violations [format %.1f $cells]]
write_db $build_dir/route.odb
