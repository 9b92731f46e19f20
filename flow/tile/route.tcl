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

# The bank clock trunk runs wide. It crosses the tile from the clk pin to
# the four bank pairs' buffers on M4, whose via pads under the 0.504 um
# straps cut into its tracks, and at the default rule its far end read
# 0.39 ns of slew against 0.32. M4 and M5 take only widths that span an
# odd number of tracks: the design rule manual forbids a width of an even
# multiple of the minimum (M4.W.3, M5.W.3) or one spanning an even number
# of tracks (M4.W.4, M5.W.4), and the technology LEF's width table lists
# 0.024, 0.120, 0.216 um and up. The trunk takes 0.120 um, five times the
# minimum, and the 0.072 um that the LEF's spacing table asks of a wire
# wider than 0.025 um. (A double width of 0.048 um breaks M4.W.3.)
set tech [ord::get_db_tech]
set trunk_widths {}
set trunk_spacings {}
foreach name {M4 M5} {
  set layer [$tech findLayer $name]
  set minimum [ord::dbu_to_microns [$layer getWidth]]
  if {abs($minimum - 0.024) > 1e-6} {
    error "route: $name has a minimum width of $minimum um, not the 0.024 um that the trunk's rule is made for"
  }
  lappend trunk_widths $name 0.120
  lappend trunk_spacings $name 0.072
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
repair_timing -setup -setup_margin 15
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
