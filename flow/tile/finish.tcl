# ===========================================================================
# finish.tcl : fill, final checks, final database and abstract
# ===========================================================================

source [file join [file dirname [info script]] .. common openroad.tcl]

read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints

# Supply vias onto M4 keep M4 at the minimum width across the track.
# pdngen draws a V4 array's M4 at the height of the shape that it lands
# on, and the banks' supply bars in the fakeram_256x64 view are 96 nm
# tall, an even multiple of the 24 nm minimum, which M4.W.3 of the design
# rule manual forbids. With no M4 enclosure across the track, the pad is
# the cut's 24 nm, as in the kit's VIA45 and pdngen's other V4 arrays;
# along the track the enclosure stays, and the pad still lies on the bar.
set m4_minimum [[[ord::get_db_tech] findLayer M4] getWidth]
set narrowed {}
foreach via [[ord::get_db_block] getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  if {[[$params getBottomLayer] getName] ne "M4"} continue
  set height [expr {[$params getNumCutRows] * [$params getYCutSize]
    + ([$params getNumCutRows] - 1) * [$params getYCutSpacing] + 2 * [$params getYBottomEnclosure]}]
  if {$height == $m4_minimum} continue
  if {[$params getNumCutRows] != 1 || [$params getYCutSize] != $m4_minimum} {
    error "finish: supply via [$via getName] has [$params getNumCutRows] rows of [$params getYCutSize] dbu cuts; its M4 can't be narrowed to the minimum width"
  }
  $params setYBottomEnclosure 0
  $via setViaParams $params
  lappend narrowed [$via getName]
}
puts "finish: M4 of [llength $narrowed] supply via kinds narrowed to the minimum width: $narrowed"

# Fillers carry only the rails, so they go in after routing without
# touching signal wires. Each flavour needs its own, since a gap beside a
# cell takes that cell's implant.
set filler_cells {}
foreach vt $vt_flavours {
  lappend filler_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
source $flow_dir/tile/scan_check.tcl

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# Abstract for the top: pins, supply straps and blocked layers
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef

# ---------------------------------------------------------------------------
# Timing on extracted parasitics
# ---------------------------------------------------------------------------

# The extracted values reach the timer only through a SPEF, which stays in
# the build folder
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

set drc [lindex [split [exec cat $build_dir/route.record] ,] 5]
write_stage_record final [list final [format %.1f $setup_wns] [format %.1f $setup_tns] \
  [format %.1f $hold_wns] {} $drc [format %.1f $cells]]
