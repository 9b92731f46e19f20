# ===========================================================================
# eco2.tcl : icp_top second round on the ECO's route: markers and slew
# ===========================================================================
#
# The ECO stage mirrors the cell beside each marker that detailed routing
# left and routes the changed nets again; a marker can survive that round
# (two did on the flow of commit 324fcfa, each an M3 route to a scan flop's
# SE pin beside the VSS stack from the M2 rail to the M5 strap,
# runs/top_closure.rst, section 19). This round moves the cell beside each
# marker left by the ECO's detailed routing along its row, away from the
# marker, and routes its nets and the marker's nets again.
#
# It also repairs slew and load on the ECO's own extraction. The ECO
# judges the nets that it changes on placement estimates, which underrate
# extracted slew; on the flow of commit 3577f77 a net of the scan-enable
# tree that the ECO's repeater rule had changed (eight BUFx24 loads) read
# 320.7 ps at FF at sign-off against the 320 ps limit, and 313.6 ps at
# SS (runs/rounding_pin_limits.rst, section 8). Here repair_design keeps
# 5% of every limit in hand on the extracted parasitics, a net that it
# leaves over that is split at its far loads, and new and resized cells
# are legalized alone and their nets routed again.
#
# Hold is repaired once more, on the same extraction. The ECO repairs
# hold on placement estimates of the nets that it changes, and those
# nets can come out faster once routed. Setup is not repaired here.
# With no marker and nothing to repair the database passes through
# unchanged.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] markers.tcl]
source [file join [file dirname [info script]] eco_rules.tcl]
source [file join [file dirname [info script]] access_points.tcl]

read_db $build_dir/eco.odb
file delete -force $build_dir/eco2_drc.rpt
set block [ord::get_db_block]
eco_access_snapshot
set ::clock_tree_built 1
read_constraints
set_parasitic_model
apply_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_top_layer_adjustments
set_global_routing_layer_adjustment M2-M5 0.20

# The ECO's extraction of its route, written in its session after the
# database; an ECO that routed nothing leaves the route's
set spef $build_dir/route.spef
if {[file exists $build_dir/eco_after.spef]
    && [file mtime $build_dir/eco_after.spef] >= [file mtime $build_dir/eco.odb]} {
  set spef $build_dir/eco_after.spef
}

# Markers of the ECO's route; the round is for a few only
set eco_violations [lindex [split [exec cat $build_dir/eco.record] ,] 5]
set mend_limit 50
set markers {}
if {$eco_violations > $mend_limit} {
  puts "eco2: the ECO's route has $eco_violations violations; no second round"
} elseif {$eco_violations > 0} {
  set markers [route_markers $build_dir/eco_drc.rpt]
  if {[llength $markers] != $eco_violations} {
    error "eco2: [llength $markers] markers read from eco_drc.rpt, the ECO recorded $eco_violations"
  }
}

# Slew and load on the extraction, with 5% in hand: the slew limit is
# tightened to 304 ps (the SDC is in ps) against the cells' 320 ps, and
# repair keeps 5% of every load limit. The placement estimate is set
# first so that repair estimates the nets that it makes and changes, and
# the extraction then replaces it on every other net.
estimate_parasitics -placement
read_spef $spef
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
set_max_transition 304 [current_design]
global_route -start_incremental
repair_design -cap_margin 5

# What repair leaves over 304 ps. On the route of commit 3577f77 it left
# the scan-enable net of the header, a BUFx24 whose loads lie 100 um to
# its west and 150 um to its east; the driver has no larger size, and
# repair put no buffer on it. The loads nearer to such a pin than to its
# driver get a buffer of the driver's own kind at their centre.
report_check_types -max_slew -violators -no_line_splits > $build_dir/eco2_slew.rpt
set slow_pins {}
foreach line [split [exec cat $build_dir/eco2_slew.rpt] "\n"] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    dict set slow_pins $pin_name 1
  } elseif {[string match *VIOLATED* $line]} {
    error "eco2: unparsed line in eco2_slew.rpt: $line"
  }
}
set split_count 0
foreach pin_name [dict keys $slow_pins] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    puts "eco2: slow pin $pin_name is a port; not split"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [eco_driver $net]
  if {$driver eq "" || [string match *dbBTerm* $driver]
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "eco2: slow pin $pin_name is not driven by a buffer; not split"
    continue
  }
  set near [eco_pin_point $iterm]
  set from [eco_pin_point $driver]
  set loads {}
  set x 0
  set y 0
  foreach load [$net getITerms] {
    if {$load eq $driver || ![$load isInputSignal]} continue
    set point [eco_pin_point $load]
    if {[eco_distance $point $near] < [eco_distance $point $from]} {
      lappend loads [eco_sta_pin $load]
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
  }
  set cell [[[$driver getInst] getMaster] getName]
  set name [format "eco2_split_%d_" $split_count]
  incr split_count
  set cx [eco_um [expr {round($x / double([llength $loads]))}]]
  set cy [eco_um [expr {round($y / double([llength $loads]))}]]
  puts [format "eco2: slow pin %s on %s; %s (%s) at (%.1f, %.1f) um takes its %d far loads" \
    $pin_name [$net getName] $name $cell $cx $cy [llength $loads]]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -net [get_nets [$net getName]] \
    -load_pins $loads -location [list $cx $cy] -buffer_name $name -net_name ${name}net
}

# Hold on the extraction, with the ECO's margins
set hold_margin 5
set setup_margin 15
lassign [stage_timing] setup_before tns_before hold_before
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
lassign [stage_timing] setup_after tns_after hold_after
puts [format "eco2: hold %.1f ps before repair, %.1f ps after it (setup %.1f, then %.1f ps, by estimate)" \
  $hold_before $hold_after $setup_before $setup_after]

set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
    dict set repaired $name $inst
  }
}
puts "eco2: $electrical_before slew and load violations on $spef, [dict size $slow_pins] pins over 304 ps after repair,\
  [dict size $repaired] cells added or resized"

# The cell moves by 12 sites (0.648 um): the stack's M3 pad is 0.126 um
# wide, and a scan flop's SE pin is about 1 um long, so the pin's end
# leaves the pad's reach.
set shift [ord::microns_to_dbu 0.648]
set reach [ord::microns_to_dbu 0.6]
set changed_nets 0
set violations $eco_violations
if {[llength $markers] > 0 || [dict size $repaired] > 0} {
  set touched {}
  set moved {}
  # every net of an added or resized cell
  dict for {name inst} $repaired {
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL"} { dict set touched [$pin_net getName] 1 }
    }
  }
  foreach marker $markers {
    lassign $marker layer x y nets
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco2: marker net $name not in the database"
      }
      dict set touched $name 1
      if {[$net getSigType] ne "SIGNAL"} continue
      set nearest ""
      set best $reach
      set pin_x 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set box [$iterm getBBox]
        set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set distance [expr {hypot($middle_x - $x, ([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $inst
          set pin_x $middle_x
        }
      }
      if {$nearest eq "" || [$nearest getPlacementStatus] ne "PLACED"
          || [dict exists $moved [$nearest getName]]} continue
      set step [expr {$pin_x < $x ? -$shift : $shift}]
      lassign [$nearest getLocation] x0 y0
      $nearest setLocation [expr {$x0 + $step}] $y0
      dict set moved [$nearest getName] $nearest
      foreach iterm [$nearest getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL"} { dict set touched [$pin_net getName] 1 }
      }
    }
  }
  puts "eco2: [llength $markers] routing markers, [dict size $moved] cells moved"

  # Legalize the moved, added and resized cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]
        && ![dict exists $repaired [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed_nets
  }
  puts "eco2: $changed_nets nets routed again"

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
    detailed_route -output_drc $build_dir/eco2_drc.rpt -verbose 1 -droute_end_iter 10
  } route_message]
  set route_text [utl::teeStringEnd]
  if {$route_failed} {
    foreach {line pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} "$route_text\n$route_message"] {
      puts "eco2: pin without access point: $pin_name"
    }
    error "eco2: detailed_route: $route_message"
  }
  global_connect
  set violations 0
  if {[file exists $build_dir/eco2_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type:} [exec cat $build_dir/eco2_drc.rpt]]]
  }
}
puts "eco2: $changed_nets nets routed again, $violations violations"

lassign [utilization] cells rows
write_stage_record eco2 [list eco2 {} {} {} {} $violations [format %.1f $cells]]
write_db $build_dir/eco2.odb
