# ===========================================================================
# eco3.tcl : icp_top last slew and hold repair on the second ECO's route
# ===========================================================================
#
# eco2 splits a slow net at its far loads after its own slew repair, and
# its split buffer (of the driver's kind) is not judged again: on the
# build of c0b56f3 a BUFx24 that it put at one far load read 340 ps at its
# input at sign-off against the 320 ps limit. Sign-off also read hold at
# FF 6 ps worse than the flow on a scan input port path (-0.96 ps against
# the flow's +5.1 ps worst). This round repairs slew and load with 5% in
# hand and hold with 10 ps in hand on the second ECO's extraction, and
# routes the changed nets as the ECOs do.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] access_points.tcl]

read_db $build_dir/eco2.odb
file delete -force $build_dir/eco3_drc.rpt
set block [ord::get_db_block]
eco_access_snapshot
set ::clock_tree_built 1
read_constraints
set_parasitic_model
apply_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_top_layer_adjustments
set_global_routing_layer_adjustment M2-M5 0.20

# Extraction of eco2's route, then the estimate for what repair changes
estimate_parasitics -placement
read_spef $build_dir/eco2.spef
lassign [stage_timing] setup_before tns_before hold_before
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# Repair
set_max_transition 304 [current_design]
global_route -start_incremental
repair_design -cap_margin 5
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -setup_margin 15
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
lassign [stage_timing] setup_after tns_after hold_after
set electrical_after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco3: slew and load violations %d, then %d; hold %.1f ps, then %.1f ps; setup %.1f ps, then %.1f ps (by estimate)" \
  $electrical_before $electrical_after $hold_before $hold_after $setup_before $setup_after]

set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
    dict set repaired $name $inst
  }
}
puts "eco3: [dict size $repaired] cells added or resized"

set changed_nets 0
set violations [lindex [split [exec cat $build_dir/eco2.record] ,] 5]
if {[dict size $repaired] > 0} {
  # Added and resized cells legalized alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $repaired [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched {}
  dict for {name inst} $repaired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      dict set touched [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set changed_nets [dict size $touched]

  # Kept nets that could reach a pin without access point (access_points.tcl)
  set access_nets [eco_access_nets $touched]
  dict for {name one} $access_nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    incr changed_nets
  }
  dict for {name one} [eco_offpoint_nets {}] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    incr changed_nets
  }

  global_route -end_incremental -allow_congestion
  utl::teeStringBegin
  set route_failed [catch {
    detailed_route -output_drc $build_dir/eco3_drc.rpt -verbose 1 -droute_end_iter 10
  } route_message]
  set route_text [utl::teeStringEnd]
  if {$route_failed} {
    foreach {line pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} "$route_text\n$route_message"] {
      puts "eco3: pin without access point: $pin_name"
    }
    error "eco3: detailed_route: $route_message"
  }
  global_connect
  set violations 0
  if {[file exists $build_dir/eco3_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type:} [exec cat $build_dir/eco3_drc.rpt]]]
  }
}
puts "eco3: $changed_nets nets routed again, $violations violations"

lassign [utilization] cells rows
write_stage_record eco3 [list eco3 {} {} {} {} $violations [format %.1f $cells]]
write_db $build_dir/eco3.odb
