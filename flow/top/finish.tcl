# ===========================================================================
# finish.tcl : icp_top fill, final database, netlist and parasitics
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/eco3.odb
set ::clock_tree_built 1
read_constraints

# Supply vias onto M4 keep M4 at the minimum width across the track, by
# the rule that the tile's finish stage applies too
source $flow_dir/supply_vias.tcl
narrow_m4_supply_vias finish

# Fillers carry only the rails. Each flavour needs its own, since a gap
# beside a cell takes that cell's implant.
set filler_cells {}
foreach vt $vt_flavours {
  lappend filler_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement -verbose
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ---------------------------------------------------------------------------
# Timing on extracted parasitics
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
lassign [stage_timing] setup_wns setup_tns hold_wns
lassign [utilization] cells rows
puts [format "finish: extracted, setup %.1f ps, TNS %.1f ps, hold %.1f ps, utilization %.1f%%" \
  $setup_wns $setup_tns $hold_wns [expr {100 * $cells / $rows}]]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $build_dir/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $build_dir/final_hold.rpt
report_clock_skew -digits 1 > $build_dir/final_skew.rpt

set drc [lindex [split [exec cat $build_dir/eco3.record] ,] 5]
write_stage_record final [list final [format %.1f $setup_wns] [format %.1f $setup_tns] \
  [format %.1f $hold_wns] {} $drc [format %.1f $cells]]
