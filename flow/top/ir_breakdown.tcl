# ===========================================================================
# ir_breakdown.tcl : where the top's static drop lies, by layer group
# ===========================================================================
#
# A scratch analysis beside sign-off's ir check, not a check: it runs
# OpenROAD's static analysis on the top's power grid (pdn.odb) with the
# resistances that sign-off uses, the bump sources of power_sources.toml,
# and only the tiles and scan RAMs drawing current (their sign-off power).
# It runs three times, each time with some layers made nearly lossless:
#
#   all      every layer at its resistance
#   nomesh   M8, V8 and M9 lossless: the rest is the drop below the mesh
#   nostack  M6 to M9 and V5 to V8 lossless: the rest lies in M5 and below
#
# Usage:
#   BUILD_DIR=build/icp_top IR_NET=VDD IR_CASE=all \
#     openroad -no_init -no_splash -exit flow/top/ir_breakdown.tcl
#
# It prints one line: "ir_breakdown: NET CASE drop MV mV (PCT%)". The
# cells' own current (about 4% of the total) is left out.

set build_dir $::env(BUILD_DIR)
set net_name  $::env(IR_NET)
set case      $::env(IR_CASE)
set tile_watts 0.0617
set ram_watts  0.00856
set supply     0.7

if {$case ni {all nomesh nostack}} { error "ir_breakdown: unknown case $case" }

read_db $build_dir/pdn.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Sign-off's resistances: ohm per square for metals, ohm per cut for vias
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
          M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
set lossless [dict create all {} nomesh {M8 V8 M9} nostack {V5 M6 V6 M7 V7 M8 V8 M9}]
dict for {layer value} $ohms {
  if {$layer in [dict get $lossless $case]} { set value 0.0001 }
  [$tech findLayer $layer] setResistance $value
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"}  { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}
set loads 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    icp_tile        { psm::set_inst_power $inst [sta::cmd_scene] $tile_watts; incr loads }
    fakeram_256x128 { psm::set_inst_power $inst [sta::cmd_scene] $ram_watts; incr loads }
  }
}
if {$loads != 8} { error "ir_breakdown: $loads tiles and RAMs found, 8 expected" }

# Bump sources: a 2 um square on M9 at each feed point of the net
set file [open $build_dir/power_sources.toml]
set text [read $file]
close $file
if {![regexp "sources.$net_name = \\\[\n(.*?)\n\\\]" $text -> body]} {
  error "ir_breakdown: no sources for $net_name in power_sources.toml"
}
set net  [$block findNet $net_name]
set port [odb::dbBTerm_create $net ir_source]
set pin  [odb::dbBPin_create $port]
set m9   [$tech findLayer M9]
set sources 0
foreach {match x y} [regexp -all -inline {\["M9", ([\d.]+), ([\d.]+)\]} $body] {
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set half [ord::microns_to_dbu 1.0]
  odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  incr sources
}
if {!$sources} { error "ir_breakdown: no feed points read for $net_name" }
$pin setPlacementStatus FIRM

tee -variable report [list analyze_power_grid -net $net_name]
if {![regexp {Worstcase IR drop: ([\d.e+-]+) V} $report -> drop]} {
  error "ir_breakdown: no worst-case drop in the analysis's report"
}
puts [format "ir_breakdown: %s %s drop %.1f mV (%.2f%%), %d sources" \
  $net_name $case [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $sources]
