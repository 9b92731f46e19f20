# ===========================================================================
# route.tcl : icp_top detailed routing on M1 to M7
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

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
