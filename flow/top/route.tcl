# ===========================================================================
# route.tcl : icp_top global and detailed routing on M1 to M7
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

# ---------------------------------------------------------------------------
# Global routing and repair on its parasitics
# ---------------------------------------------------------------------------

# A quarter of each layer's tracks is held back for pin access and vias
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 15 -max_passes 10
repair_timing -hold -hold_margin 10
repair_timing -setup -setup_margin 15 -max_passes 10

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
