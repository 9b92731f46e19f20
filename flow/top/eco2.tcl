# ===========================================================================
# eco2.tcl : icp_top second round of marker repair on the ECO's route
# ===========================================================================
#
# The ECO stage mirrors the cell beside each marker that detailed routing
# left and routes the changed nets again; a marker can survive that round
# (two did on the flow of commit 324fcfa, each an M3 route to a scan flop's
# SE pin beside the VSS stack from the M2 rail to the M5 strap,
# runs/top_closure.rst, section 19). This round moves the cell beside each
# marker left by the ECO's detailed routing along its row, away from the
# marker, and routes its nets and the marker's nets again. Timing is not
# repaired here: the final stage extracts and reports it. With no marker
# the database passes through unchanged.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] markers.tcl]

read_db $build_dir/eco.odb
file delete -force $build_dir/eco2_drc.rpt
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_parasitic_model
apply_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_top_layer_adjustments
set_global_routing_layer_adjustment M2-M5 0.20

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

# The cell moves by 12 sites (0.648 um): the stack's M3 pad is 0.126 um
# wide, and a scan flop's SE pin is about 1 um long, so the pin's end
# leaves the pad's reach.
set shift [ord::microns_to_dbu 0.648]
set reach [ord::microns_to_dbu 0.6]
set changed_nets 0
set violations $eco_violations
if {[llength $markers] > 0} {
  global_route -start_incremental
  set touched {}
  set moved {}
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

  # Legalize the moved cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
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

  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build_dir/eco2_drc.rpt -verbose 1 -droute_end_iter 10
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
