# ===========================================================================
# eco.tcl : icp_top timing repair on the routed database
# ===========================================================================
#
# Repair judged on extracted parasitics, and the last violations of detailed
# routing. The routed nets stay; only the nets of cells that were added,
# resized, moved or mirrored, the nets of pins that changed net, and the
# nets of the routing violations lose their wires and are routed again.
# Before the repair by slew, load and slack, the rules of eco_rules.tcl
# cut long wires, size the port buffers before the tiles, and mend the
# clock misses that the trees left: the tiles' balance against the
# register tree, late port registers and slow clock legs.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_rules.tcl]
source [file join [file dirname [info script]] access_points.tcl]

read_db $build_dir/route.odb
file delete -force $build_dir/eco_drc.rpt
set block [ord::get_db_block]
eco_access_snapshot
set ::clock_tree_built 1
read_constraints
set_parasitic_model
apply_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_top_layer_adjustments
set_global_routing_layer_adjustment M2-M5 0.20

# Extracted parasitics of the routed database, from a session of its own
# (extract.tcl): extraction in this session, ahead of detailed_route, makes
# the router take every extracted wire for a new one
read_spef $build_dir/route.spef
lassign [stage_timing] setup_before tns_before hold_before
puts [format "eco: routed and extracted, setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
  $setup_before $tns_before $hold_before]

# Margins: hold keeps 5 ps, since flat timing has read hold inside a block
# a few ps worse than the block alone. Setup keeps 15 ps: the nets that
# are routed again come out longer than repair saw them, and with 5 ps
# kept the first routed ECO read +5.2 ps by its own estimate and -14.1 ps
# extracted (runs/top_closure.rst, section 17)
set hold_margin 5
set setup_margin 15

# Repair waits for a nearly clean route: on a database that detailed
# routing left with many violations, which a run known to be dirty writes,
# the router would first have to clear them all, so the database passes
# through. A few left by the router are mended here.
set route_violations [lindex [split [exec cat $build_dir/route.record] ,] 5]
set mend_limit 200
if {$route_violations > $mend_limit} {
  puts "eco: the routed database has $route_violations violations; no repair until the route is clean"
}

# Routing violations by marker (flow/top/markers.tcl)
source [file join [file dirname [info script]] markers.tcl]

# A flop's pin beside a supply via stack: the router left 42 of its last 45
# markers on M3 between a scan enable and the VSS stack from the M2 rail to
# the M5 strap, each within half a micron of an SDFHx1's SE pin. Mirroring
# the cell on its site moves the pin away from the stack.
proc mirrored {orient} {
  return [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
}

set mended_nets {}
set mirrored_cells {}
proc mend_route_markers {markers} {
  upvar mended_nets mended_nets mirrored_cells mirrored_cells
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 0.6]
  foreach marker $markers {
    lassign $marker layer x y nets
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: marker net $name not in the database"
      }
      dict set mended_nets $name 1
      if {[$net getSigType] ne "SIGNAL"} continue
      set nearest ""
      set best $reach
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set box [$iterm getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $inst
        }
      }
      if {$nearest ne "" && [$nearest getPlacementStatus] eq "PLACED"
          && ![dict exists $mirrored_cells [$nearest getName]]} {
        set box [$nearest getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        $nearest setOrient [mirrored [$nearest getOrient]]
        $nearest setLocation $x0 $y0
        dict set mirrored_cells [$nearest getName] 1
      }
    }
  }
}

set changed_nets 0
# Slew and load limits count as well: the first routed top broke them on
# 88 pins at the result merge and one in the pose transform
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical_before slew and load violations"
set markers {}
if {$route_violations > 0 && $route_violations <= $mend_limit} {
  set markers [route_markers $build_dir/route_drc.rpt]
  if {[llength $markers] != $route_violations} {
    error "eco: [llength $markers] markers read from route_drc.rpt, the route recorded $route_violations"
  }
}
if {[llength $markers] > 0 || $route_violations == 0} {
  # Each instance's master, place and pin connections before repair
  proc instance_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  # Names of the nets that changed since the states of array $states_name
  proc changed_nets {states_name} {
    upvar $states_name states
    array set before [array get states]
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      set state [instance_state $inst]
      if {[info exists before($name)] && $before($name) eq $state} {
        unset before($name)
        continue
      }
      if {[info exists before($name)] && [lrange $before($name) 0 2] eq [lrange $state 0 2]} {
        foreach old [lindex $before($name) 3] new [lindex $state 3] {
          if {$old ne $new} {
            if {$old ne ""} { dict set changed $old 1 }
            if {$new ne ""} { dict set changed $new 1 }
          }
        }
        unset before($name)
        continue
      }
      foreach net_name [lindex $state 3] {
        if {$net_name ne ""} { dict set changed $net_name 1 }
      }
      if {[info exists before($name)]} {
        foreach net_name [lindex $before($name) 3] {
          if {$net_name ne ""} { dict set changed $net_name 1 }
        }
        unset before($name)
      }
    }
    foreach name [array names before] {
      foreach net_name [lindex $before($name) 3] {
        if {$net_name ne ""} { dict set changed $net_name 1 }
      }
    }
    return $changed
  }
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [instance_state $inst]
  }

  global_route -start_incremental
  if {[llength $markers] > 0} {
    mend_route_markers $markers
    puts "eco: [llength $markers] routing markers, [dict size $mended_nets] nets routed again, [dict size $mirrored_cells] cells mirrored"
  }

  # Structural rules (eco_rules.tcl), on the extracted parasitics: the
  # clock rules read arrival and slew before anything else changes
  set tile_stages [eco_balance_tile_pairs BUFx4_ASAP7_75t_L 12.0 10.0 2]
  set lifted [eco_lift_late_port_registers 70.0]
  set spread [eco_spread_slow_clock_legs 65.0]
  set port_buffers [eco_port_buffers_to_blocks BUFx12f_ASAP7_75t_L]
  set repeaters [eco_repeat_long_wires BUFx12f_ASAP7_75t_L 150.0 100.0 50.0]
  puts "eco: [llength $tile_stages] delay stages ahead of tile pairs, [llength $lifted] port registers clocked one level up, [llength $spread] clock buffers moved or sized,\
    [llength $port_buffers] port buffers made BUFx12f, [llength $repeaters] repeaters on long wires"

  # Setup first, on the extraction alone, with the parasitics that the
  # route left. No buffering in the setup repair: on the routed database,
  # building a buffer tree from the global routes stopped the session
  # (RSZ-0074, a solver net whose guides reached one of its three pins),
  # and the first ECO's repair inserted no setup buffer anyway. After the
  # placement estimate below, setup repair stopped the session with
  # GRT-0703, so it comes before it.
  repair_timing -setup -setup_margin $setup_margin -max_passes 5 -skip_buffering -skip_gate_cloning

  # Parasitics for the rest: the placement estimate first, then the
  # route's extraction over it, then the estimate again for the nets that
  # the markers, the rules and the setup repair changed. Repair then
  # estimates the nets that it makes and changes, while the others keep
  # their extracted parasitics: with the extraction alone, the first
  # repair of the flow of commit ffad378 read its new nets as bare pins
  # ("no estimated parasitics") and left a buffer 70 um from its 22 loads,
  # which read 375 ps of slew when extracted; with the estimate alone, the
  # last repair missed a 160 um gain-tree leg that the extraction read at
  # 378 ps. Cells are edited before the estimate: an edit made outside
  # repair after it stops the next repair (EST-0104).
  set reestimated 0
  estimate_parasitics -placement
  read_spef $build_dir/route.spef
  foreach net_name [dict keys [changed_nets before]] {
    set net [get_nets -quiet $net_name]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
      incr reestimated
    }
  }
  puts "eco: $reestimated changed nets estimated over the extraction"

  # Slew and load, then hold with hold buffers, then slew and load again
  # on what hold repair made, with hold buffers kept out. The estimate
  # underrates extracted slew on new nets (the pins that read 0.32 to 0.38
  # ns extracted on the flow of commit ffad378 had been estimated at 0.21
  # to 0.24 ns), so the last round keeps a quarter of the limit in hand.
  repair_design
  unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
  repair_design -slew_margin 25 -cap_margin 20

  # Unchanged cells stay where they are; new, resized and moved ones are
  # legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lrange $before($name) 0 2] eq [lrange [instance_state $inst] 0 2]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets on a new, resized, moved or mirrored instance, and the nets of
  # removed buffers, which now end where the buffer stood. A cell that
  # stays as it was with a pin on another net (a pin swap, a register
  # clocked from another buffer, a load taken by a new buffer) gives only
  # that pin's old and new nets: its other wires still end on its pins.
  # The ECO of the flow of commit ffad378 took all nets of such cells and
  # routed 3,625 nets again for 202 new buffers.
  set touched [changed_nets before]
  foreach net_name [dict keys $mended_nets] {
    dict set touched $net_name 1
  }
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      dict unset touched $net_name
    } else {
      dict set touched $net_name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed_nets
  }
  puts "eco: $changed_nets nets on changed instances routed again"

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

  # The router's stubborn-tile passes from iteration 11 on took more than
  # 33 GB on the whole top, so the ECO's routing ends after iteration 10
  global_route -end_incremental -allow_congestion
  utl::teeStringBegin
  set route_failed [catch {
    detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1 -droute_end_iter 10
  } route_message]
  set route_text [utl::teeStringEnd]
  if {$route_failed} {
    foreach {line pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} "$route_text\n$route_message"] {
      puts "eco: pin without access point: $pin_name"
    }
    error "eco: detailed_route: $route_message"
  }
  global_connect
  # The database is written before extraction: extract_parasitics changes
  # the wires as stored, and a database written after it makes a later
  # detailed_route take every wire for a new one (section 17)
  write_db $build_dir/eco.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_after.spef
  read_spef $build_dir/eco_after.spef
}

set violations 0
if {[file exists $build_dir/eco_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type:} [exec cat $build_dir/eco_drc.rpt]]]
} elseif {$changed_nets == 0} {
  set violations [lindex [split [exec cat $build_dir/route.record] ,] 5]
}
lassign [stage_timing] setup_wns setup_tns hold_wns
puts [format "eco: setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d nets routed again, %s violations" \
  $setup_wns $setup_tns $hold_wns $changed_nets $violations]

lassign [utilization] cells rows
write_stage_record eco [list eco [format %.1f $setup_wns] [format %.1f $setup_tns] \
  [format %.1f $hold_wns] {} $violations [format %.1f $cells]]
if {$changed_nets == 0} {
  write_db $build_dir/eco.odb
}
