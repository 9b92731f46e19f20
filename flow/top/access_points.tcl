# ===========================================================================
# access_points.tcl : ECO nets whose pin access can change
# ===========================================================================
#
# Detailed routing computes the pin access again in every session. One
# representative instance stands for each class of instances with the
# same master, orientation and placed corner modulo the preferred track
# pitches near the master's pin layers. The representative is the class's
# first instance in the database, and its access points, checked against
# the shapes around it, hold for every member. Wires that the router
# keeps are matched to those access points, and a pin that a kept wire
# reaches inside a routing window with none of them in the window stops
# the router (DRT-1231, "Pin ... does not have access point").
#
# An ECO that resizes, moves or removes a class's first instance, or puts
# an earlier instance into the class, gives the class another
# representative, and an edited cell beside the representative's pins
# changes what its access points are checked against. Cells that the ECO
# never touched can then get other access points than their wires were
# routed to. Every untouched member of such a class loses the wires on
# its pins and is routed again.

# Preferred track patterns {level axis low high pitch}, by routing level
proc access_track_patterns {} {
  set patterns {}
  foreach grid [[ord::get_db_block] getTrackGrids] {
    set layer [$grid getTechLayer]
    set level [$layer getRoutingLevel]
    if {[$layer getDirection] eq "VERTICAL"} {
      for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        lassign [$grid getGridPatternX $i] start count pitch
        lappend patterns [list $level x $start [expr {$start + $pitch * ($count - 1)}] $pitch]
      }
    } else {
      for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
        lassign [$grid getGridPatternY $i] start count pitch
        lappend patterns [list $level y $start [expr {$start + $pitch * ($count - 1)}] $pitch]
      }
    }
  }
  return [lsort -integer -index 0 $patterns]
}

# Routing levels whose tracks set a master's class: its signal pins'
# layers and the layer above them
proc access_pin_levels {master} {
  set low 1000
  set high -1
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set level [$layer getRoutingLevel]
        set low [expr {min($low, $level)}]
        set high [expr {max($high, $level)}]
      }
    }
  }
  return [list $low [expr {$high + 1}]]
}

# Each instance's class and state {master x y orient}, and each class's
# first instance: a dict with keys class, state and first
proc access_classes {} {
  set patterns [access_track_patterns]
  set levels {}
  set class {}
  set state {}
  set first {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $levels $master_name]} {
      dict set levels $master_name [access_pin_levels $master]
    }
    lassign [dict get $levels $master_name] low high
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set key [list $master_name [$inst getOrient]]
    foreach pattern $patterns {
      lassign $pattern level axis start end pitch
      if {$level < $low || $level > $high} {
        lappend key $pitch
      } elseif {$axis eq "x"} {
        lappend key [expr {($start > [$box xMax] || $end < [$box xMin]) ? $pitch : $x % $pitch}]
      } else {
        lappend key [expr {($start > [$box yMax] || $end < [$box yMin]) ? $pitch : $y % $pitch}]
      }
    }
    set name [$inst getName]
    dict set class $name $key
    dict set state $name [list $master_name $x $y [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![dict exists $first $key]} {
      dict set first $key $name
    }
  }
  return [dict create class $class state $state first $first]
}

# Classes before the ECO's first edit
proc eco_access_snapshot {} {
  set ::eco_access_before [access_classes]
  puts "access points: [dict size [dict get $::eco_access_before first]] instance classes before the edits"
}

# Highest routing level of a master's shapes, pins and obstructions
proc access_top_level {master} {
  set top 0
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  return $top
}

# Nets to route again, as a dict of net name -> 1: every routed signal or
# clock net on an untouched member of a class whose representative
# changed, or whose representative has a signal pin within $reach um of
# an edited cell with shapes on that pin's layer or above. The pin access
# checks each access point against the shapes within five track pitches
# of it, which is under 0.25 um up to M5. Nets in $skip are left out,
# since they are routed again anyway.
proc eco_access_nets {skip {reach 0.25}} {
  set block [ord::get_db_block]
  set before $::eco_access_before
  set after [access_classes]
  set before_state [dict get $before state]
  set after_state [dict get $after state]

  # Edited cells, new, removed, resized, moved or turned: {box top_level}
  set edited {}
  set boxes {}
  set levels {}
  foreach {states other} [list $after_state $before_state $before_state $after_state] {
    dict for {name state} $states {
      if {[dict exists $other $name] && [lrange [dict get $other $name] 0 3] eq [lrange $state 0 3]} continue
      dict set edited $name 1
      set master_name [lindex $state 0]
      if {![dict exists $levels $master_name]} {
        dict set levels $master_name [access_top_level [[ord::get_db] findMaster $master_name]]
      }
      lappend boxes [list {*}[lrange $state 4 7] [dict get $levels $master_name]]
    }
  }
  set bin [ord::microns_to_dbu 5.0]
  set grown [ord::microns_to_dbu $reach]
  set grid {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set i [expr {($x0 - $grown) / $bin}]} {$i <= ($x1 + $grown) / $bin} {incr i} {
      for {set j [expr {($y0 - $grown) / $bin}]} {$j <= ($y1 + $grown) / $bin} {incr j} {
        dict lappend grid "$i $j" $box
      }
    }
  }

  # Classes with a new representative, or an edited cell beside one of
  # its pins
  set before_first [dict get $before first]
  set renewed {}
  set crowded 0
  dict for {key name} [dict get $after first] {
    if {![dict exists $before_first $key] || [dict get $before_first $key] ne $name} {
      dict set renewed $key 1
      continue
    }
    set near 0
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$near || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set level [$layer getRoutingLevel]
        set x0 [$rect xMin]
        set y0 [$rect yMin]
        set x1 [$rect xMax]
        set y1 [$rect yMax]
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin && !$near} {incr i} {
          for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin && !$near} {incr j} {
            if {![dict exists $grid "$i $j"]} continue
            foreach box [dict get $grid "$i $j"] {
              lassign $box bx0 by0 bx1 by1 top
              if {$top >= $level && $bx0 - $grown <= $x1 && $bx1 + $grown >= $x0
                  && $by0 - $grown <= $y1 && $by1 + $grown >= $y0} {
                set near 1
                break
              }
            }
          }
        }
        if {$near} break
      }
    }
    if {$near} {
      dict set renewed $key 1
      incr crowded
    }
  }

  # Their untouched members' nets
  set cells 0
  set nets {}
  dict for {name key} [dict get $after class] {
    if {![dict exists $renewed $key] || [dict exists $edited $name]} continue
    incr cells
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} continue
      dict set nets [$net getName] 1
    }
  }
  puts [format "access points: %d of %d instance classes to renew (%d with an edited cell beside the representative), %d untouched cells in them, %d nets routed again" \
    [dict size $renewed] [dict size [dict get $after first]] $crowded $cells [dict size $nets]]
  return $nets
}

# ---------------------------------------------------------------------------
# Kept wires that touch a pin away from its access points
# ---------------------------------------------------------------------------

# A routing window is a block of whole gcells, and the router takes a pin
# into a window when the end of a kept wire, or a kept via, lies on the
# pin's shapes inside it. Where such an end lies in a gcell without an
# access point of that pin, a window can hold the end and none of the
# pin's access points, and the router stops (DRT-1231). The route leaves
# such ends where a wire runs onto the end of a long pin, as on the M2 bar
# of an SDFHx1's SE pin, and the window of the route stage that made the
# wire held both. Only the pin's stored preferred access point and the
# vias on the pin (which the router put on access points) can be read, so
# an end in any other gcell counts, which takes some nets that would not
# stop the router.

# Gcell line positions of one axis, from the block's grid
proc access_gcell_lines {axis} {
  set grid [[ord::get_db_block] getGCellGrid]
  return [lsort -integer -unique [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]]
}

# Indices of the gcells that the closed span low..high touches
proc access_gcell_span {lines low high} {
  set first [lsearch -bisect -integer -sorted $lines $low]
  if {$first < 0} { set first 0 }
  if {$first > 0 && [lindex $lines $first] == $low} { incr first -1 }
  set last [lsearch -bisect -integer -sorted $lines $high]
  if {$last < 0} { set last 0 }
  set span {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend span $i
  }
  return $span
}

# Metal shapes of a wire: {layer x0 y0 x1 y1}, and for a via's metal the
# via's centre after them
proc access_wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          lappend shapes [list [$layer getName] [expr {$cx + [$box xMin]}] [expr {$cy + [$box yMin]}] \
            [expr {$cx + [$box xMax]}] [expr {$cy + [$box yMax]}] $cx $cy]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Gcells {i j} that hold an instance pin's stored preferred access point.
# The point is stored from the placed corner; one that lies on none of the
# pin's shapes counts as unknown and gives an empty list.
proc access_point_gcells {iterm shapes xlines ylines} {
  lassign [[$iterm getInst] getLocation] x0 y0
  set cells {}
  foreach ap [$iterm getPrefAccessPoints] {
    lassign [$ap getPoint] dx dy
    set x [expr {$x0 + $dx}]
    set y [expr {$y0 + $dy}]
    set layer [[$ap getLayer] getName]
    set on 0
    foreach shape $shapes {
      lassign $shape shape_layer sx0 sy0 sx1 sy1
      if {$shape_layer eq $layer && $x >= $sx0 && $x <= $sx1 && $y >= $sy0 && $y <= $sy1} {
        set on 1
        break
      }
    }
    if {!$on} {
      return {}
    }
    foreach i [access_gcell_span $xlines $x $x] {
      foreach j [access_gcell_span $ylines $y $y] {
        lappend cells "$i $j"
      }
    }
  }
  return $cells
}

# dict of net name -> 1: routed signal and clock nets, $skip aside, whose
# wires end on a pin in a gcell without a known access point of it
proc eco_offpoint_nets {skip} {
  set block [ord::get_db_block]
  set xlines [access_gcell_lines x]
  set ylines [access_gcell_lines y]
  set nets {}
  set pins 0
  set read 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr read
    set pin_shapes {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getType] ne "ROUTING"} continue
        lappend pin_shapes [list $iterm [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    if {[llength $pin_shapes] == 0} continue
    # Gcells of every wire end and via on the pin, and of every via on
    # it: the router put those vias on access points of the pin access
    set touched {}
    set landed {}
    foreach shape [access_wire_shapes $wire] {
      lassign $shape layer wx0 wy0 wx1 wy1 cx cy
      if {$cx ne ""} {
        set ends [list [list $cx $cy]]
      } else {
        set half [expr {min($wx1 - $wx0, $wy1 - $wy0) / 2}]
        if {$wx1 - $wx0 >= $wy1 - $wy0} {
          set ym [expr {($wy0 + $wy1) / 2}]
          set ends [list [list [expr {$wx0 + $half}] $ym] [list [expr {$wx1 - $half}] $ym]]
        } else {
          set xm [expr {($wx0 + $wx1) / 2}]
          set ends [list [list $xm [expr {$wy0 + $half}]] [list $xm [expr {$wy1 - $half}]]]
        }
      }
      foreach pin_shape $pin_shapes {
        lassign $pin_shape iterm pin_layer px0 py0 px1 py1
        if {$pin_layer ne $layer || $wx0 > $px1 || $wx1 < $px0 || $wy0 > $py1 || $wy1 < $py0} continue
        foreach end $ends {
          lassign $end x y
          if {$x < $px0 || $x > $px1 || $y < $py0 || $y > $py1} continue
          foreach i [access_gcell_span $xlines $x $x] {
            foreach j [access_gcell_span $ylines $y $y] {
              dict set touched $iterm "$i $j" 1
              if {$cx ne ""} {
                dict lappend landed $iterm "$i $j"
              }
            }
          }
        }
      }
    }
    dict for {iterm cells} $touched {
      set shapes {}
      foreach pin_shape $pin_shapes {
        if {[lindex $pin_shape 0] eq $iterm} {
          lappend shapes [lrange $pin_shape 1 end]
        }
      }
      set points [access_point_gcells $iterm $shapes $xlines $ylines]
      if {[dict exists $landed $iterm]} {
        lappend points {*}[dict get $landed $iterm]
      }
      foreach cell [dict keys $cells] {
        if {$cell ni $points} {
          dict set nets [$net getName] 1
          incr pins
          break
        }
      }
    }
  }
  if {$read == 0} {
    error "access points: no routed net read"
  }
  puts "access points: $read routed nets read, [dict size $nets] with a wire that ends on a pin away from its access points ($pins pins)"
  return $nets
}
