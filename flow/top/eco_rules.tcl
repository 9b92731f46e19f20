# ===========================================================================
# eco_rules.tcl : icp_top structural repairs of the ECO stage
# ===========================================================================
#
# Sourced by eco.tcl. Each rule finds its cases on the routed database with
# the route's extracted parasitics loaded, changes the netlist or the
# placement, and returns what it changed. The ECO's own legalization and
# its rule for the nets routed again take the changes from there. The flow
# of commit ffad378 left these misses after its ECO (runs/top_closure.rst,
# section 22), and the repair by slew, load and slack alone did not take
# them:
#
# - Long wires from the scan input ports to the east tiles' pins: a BUFx3
#   port buffer on the west edge drove 320 um of wire to one tile pin, and
#   the pin read up to 1.24 ns of slew at the slow corner. A tile's pins
#   carry no slew limit in its Liberty, so repair did not see them; the
#   tile's first cell, a hold buffer, read 714 ps at that slew in flat
#   timing (-89.5 ps of setup).
# - Long wires that repair judged on placement estimates: the extracted
#   slew of a 160 um gain-tree leg read 378 ps against an estimate of
#   228 ps, 1.66 times as much.
# - Two scan-chain port registers behind an entry's clock gate in the
#   result merge arrived 57.9 ps after the mean of the clock's port
#   registers, against a limit of 55.55 ps.
# - A clock wire buffer next to its leaf buffer drove a 95 um leg to one
#   register, which read 79.4 ps of clock slew at TT against 60 ps.

proc eco_um {dbu} {
  return [expr {$dbu / double([ord::microns_to_dbu 1.0])}]
}

# Centre of an instance pin or a port, in DBU
proc eco_pin_point {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

proc eco_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# ---------------------------------------------------------------------------
# Port buffers before a tile's pin become BUFx12f. Returns the instances.
proc eco_port_buffers_to_blocks {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set changed {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      set to_block 0
      foreach load [[$output getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { set to_block 1 }
      }
      if {$to_block && [[$inst getMaster] getName] ne $cell} {
        $inst swapMaster $master
        lappend changed $inst
      }
    }
  }
  return $changed
}

# ---------------------------------------------------------------------------
# Repeaters on long signal wires. A load farther than $reach um from its
# driver (Manhattan) gets a buffer $step um from the driver on the line
# toward it, which takes that load and the far loads within $group um of
# it; the buffer's own net is taken the same way. Returns the new
# instances. Placement estimates underrate a long wire's extracted slew
# (above), so the wire is cut instead of judged.
proc eco_repeat_long_wires {cell reach step group} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]
  set step  [ord::microns_to_dbu $step]
  set group [ord::microns_to_dbu $group]
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    lappend queue $net
  }
  set added {}
  set count 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [eco_driver $net]
    if {$driver eq ""} continue
    set from [eco_pin_point $driver]
    # the farthest load beyond reach, and the far loads near it
    set far ""
    set far_distance $reach
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      set distance [eco_distance $from [eco_pin_point $iterm]]
      if {$distance > $far_distance} {
        set far $iterm
        set far_distance $distance
      }
    }
    if {$far eq ""} continue
    set to [eco_pin_point $far]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      set point [eco_pin_point $iterm]
      if {[eco_distance $from $point] > $reach && [eco_distance $to $point] <= $group} {
        lappend loads [eco_sta_pin $iterm]
      }
    }
    set fraction [expr {double($step) / $far_distance}]
    set x [eco_um [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}]]
    set y [eco_um [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]]
    set name [format "eco_repeater_%d_" $count]
    incr count
    puts [format "eco: repeater %s on %s at (%.1f, %.1f) um, %d loads, farthest %.1f um" \
      $name [$net getName] $x $y [llength $loads] [eco_um $far_distance]]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -net [get_nets [$net getName]] \
      -load_pins $loads -location [list $x $y] -buffer_name $name -net_name ${name}_net
    # the tool adds a number to the name; the buffer is the far load's driver
    set inst [[eco_driver [$far getNet]] getInst]
    if {![string match *${name}* [$inst getName]]} {
      error "eco: repeater $name was not made: [[$far getInst] getName] is driven by [$inst getName]"
    }
    lappend added $inst
    # the new net, and the old one for its nearer far loads
    lappend queue [[$inst findITerm Y] getNet] $net
  }
  return $added
}

# ---------------------------------------------------------------------------
# Port registers: the first register from an input port and the last one
# before an output port, through buffers and inverters only, on nets of at
# most 16 loads. From an input, only a register's data pin D counts: the
# leaves of the scan-enable and reset trees have 16 loads or fewer, and on
# the route of commit fd708e9 the set held 117 registers of clk, 15 of
# them accumulator registers reached at SE from a leaf of the scan-enable
# tree. The rule moved those 15 onto one branch net, whose routed wire
# then broke the clock slew limit and a hold check (runs/rounding_pin_limits.rst,
# section 5). Sign-off holds scan_en constant in both modes, so those
# are no port paths; with D alone the set holds 52 registers of clk,
# against the 58 that sign-off counts.
proc eco_port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set direction [$bterm getIoType]
    set front [list $net]
    set seen {}
    for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
      set next {}
      foreach n $front {
        if {[dict exists $seen [$n getName]] || [llength [$n getITerms]] > 17} continue
        dict set seen [$n getName] 1
        foreach iterm [$n getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          set toward [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
          if {!$toward} continue
          if {[$master findMTerm CLK] ne "NULL"} {
            set pin_name [[$iterm getMTerm] getName]
            if {$direction eq "INPUT" ? $pin_name eq "D" : $pin_name ne "CLK"} {
              dict set registers [$inst getName] $inst
            }
            continue
          }
          if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
            if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction ne "INPUT" && [$other isInputSignal])} {
              lappend next $other_net
            }
          }
        }
      }
      set front $next
    }
  }
  return [dict values $registers]
}

# A port register whose clock arrives more than $margin ps after the mean
# of its clock's port registers is clocked one level up its tree: from
# the input of the clock buffer that drives it, within the same gate.
# Returns the registers moved. The set found here is wider than the one
# that sign-off counts (133 registers of clk on the route of commit
# ffad378, where sign-off counts 58), and its mean is earlier: the two
# registers that sign-off put 57.9 ps late read 82 to 83 ps here, and
# the next ones 61 ps, so the margin is 70 ps.
proc eco_lift_late_port_registers {margin} {
  set block [ord::get_db_block]
  array set arrival {}
  array set sum {}
  array set count {}
  foreach inst [eco_port_registers] {
    set clock_pin [$inst findITerm CLK]
    set pin [eco_sta_pin $clock_pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_name $clocks]
    set at [get_property $pin arrival_max_rise]
    set arrival([$inst getName]) [list $inst $clock $at]
    set sum($clock) [expr {[info exists sum($clock)] ? $sum($clock) + $at : $at}]
    set count($clock) [expr {[info exists count($clock)] ? $count($clock) + 1 : 1}]
  }
  set lifted {}
  foreach name [lsort [array names arrival]] {
    lassign $arrival($name) inst clock at
    set mean [expr {$sum($clock) / $count($clock)}]
    if {$at - $mean <= $margin} continue
    set clock_pin [$inst findITerm CLK]
    set buffer [[eco_driver [$clock_pin getNet]] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      puts [format "eco: port register %s is %.1f ps after the mean of %s, driven by %s; not moved" \
        $name [expr {$at - $mean}] $clock [[$buffer getMaster] getName]]
      continue
    }
    set upper [[$buffer findITerm A] getNet]
    puts [format "eco: port register %s is %.1f ps after the mean of %s (%d registers); clocked from %s instead of %s" \
      $name [expr {$at - $mean}] $clock $count($clock) [$upper getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
    $clock_pin connect $upper
    lappend lifted $inst
  }
  return $lifted
}

# ---------------------------------------------------------------------------
# A register's clock pin over $limit ps of slew at the slow corner, fed by
# a clock buffer. A buffer that stands nearer the cell that drives it than
# the centre of its loads (a wire buffer at the start of its leg) moves to
# halfway between the two, so that its two legs share the wire; one that
# already stands among its loads (a leaf) takes the next drive strength.
# Returns the buffers changed. Clock buffers' own inputs are not judged
# here (the trees' inner nets read up to 288 ps at the slow corner on the
# flow of commit ffad378, and the leaf buffers restore the edge); moving
# an inner buffer would shift the latency of whole subtrees. The limit is
# set at the slow corner, where this stage times, and sign-off's at TT:
# on the flow of commit 9b7b2c6 the four pins that read 76.5 ps at TT
# read 85 to 92 ps here. That flow moved four leaves as wire buffers, by
# 3 to 6 um toward their drivers, and one of them, 70.5 ps here before,
# read 92.3 ps after.
proc eco_spread_slow_clock_legs {limit} {
  set block [ord::get_db_block]
  set moved {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [eco_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [dict exists $moved [$buffer getName]]} continue
    set worst 0
    set x 0
    set y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"
          && ![string match ICG* [$master getName]]} {
        set worst [expr {max($worst, [get_property [eco_sta_pin $iterm] slew_max])}]
      }
      lassign [eco_pin_point $iterm] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr loads
    }
    if {$worst <= $limit || $loads == 0} continue
    set upper [eco_driver [[$buffer findITerm A] getNet]]
    if {$upper eq "" || [string match *dbBTerm* $upper]} continue
    lassign [eco_pin_point $upper] ux uy
    set cx [expr {$x / $loads}]
    set cy [expr {$y / $loads}]
    lassign [$buffer getLocation] ox oy
    set here [list $ox $oy]
    if {[eco_distance $here [list $ux $uy]] < [eco_distance $here [list $cx $cy]]} {
      set width [[$buffer getMaster] getWidth]
      set height [[$buffer getMaster] getHeight]
      set nx [expr {round(($ux + $cx) / 2.0 - $width / 2.0)}]
      set ny [expr {round(($uy + $cy) / 2.0 - $height / 2.0)}]
      puts [format "eco: clock pin slew %.1f ps on %s; %s moves from (%.1f, %.1f) to (%.1f, %.1f) um" \
        $worst [$net getName] [$buffer getName] [eco_um $ox] [eco_um $oy] [eco_um $nx] [eco_um $ny]]
      $buffer setLocation $nx $ny
    } else {
      set name [[$buffer getMaster] getName]
      if {![regexp {^(BUFx[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $name -> size corner]
          || ![dict exists {BUFx8 BUFx12f BUFx12 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24} $size]} {
        puts [format "eco: clock pin slew %.1f ps on %s, driven by %s; not changed" $worst [$net getName] $name]
        continue
      }
      set larger [dict get {BUFx8 BUFx12f BUFx12 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24} $size]$corner
      puts [format "eco: clock pin slew %.1f ps on %s; %s becomes %s" $worst [$net getName] [$buffer getName] $larger]
      $buffer swapMaster [[ord::get_db] findMaster $larger]
    }
    dict set moved [$buffer getName] $buffer
  }
  return [dict values $moved]
}

# ---------------------------------------------------------------------------
# Tile pairs against the register tree. The clock tree stage sets each
# pair of tiles (one buffer drives the clock pins of two) against the
# mean of the top's clk registers on placement estimates, the tiles'
# registers taken as the pin's arrival plus the clock tree path of the
# tile's slow Liberty. Extraction moves the two apart: on the flow of
# commit fd708e9 the tree stage ended with the tiles 17.2 ps ahead, and
# sign-off's layout put the west tiles' registers 35.3 and 37.3 ps ahead
# of the top's mean at SS (make check-clocks, bound 33 ps) and 11.6 and
# 13.5 ps ahead at FF, the east ones 27.6 and 27.0 ps ahead at SS and 6.1
# and 6.7 ps behind at FF (runs/rounding_pin_limits.rst, section 5). The
# tiles thus come out 24 to 34 ps later against the core at FF than at
# SS, so the aim is AIM ps ahead at SS, which centres both corners in the
# bound. Here the gap is judged on the extraction at the slow corner,
# without the late derate of 5% that arrivals and the view's clock tree
# path carry (the route of fd708e9 read 37.0 and 38.6 ps for the west
# tiles so, against 35.3 and 37.3 at sign-off). A pair outside WINDOW of
# the aim takes a stage of CELL just ahead of its buffer while the stage
# brings the gap nearer to the aim, up to LIMIT stages; a stage that does
# not is taken out again. The tree stage puts its delay stages on one leg
# only, so one pair's buffer is driven from the halfway repeater over a
# long wire. The first stage there splits that wire at the buffer's end,
# and the timer then holds the wire without its extraction. That stage is
# judged by what it adds between the wire's end and the tile pins, and
# the wire's delay as extracted before it is kept in the gap from then on.
# (The route of 8a3d295's clean checkout left the east pair, which had no
# stage, 48.5 ps ahead, and sign-off read its tiles 45.8 and 44.9 ps
# ahead at SS.) Returns the stages added.
proc eco_tile_insertion {} {
  set file [open [format $::env(TILE_LIBERTY) slow]]
  set text [read $file]
  close $file
  if {![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
      $text -> delay]} {
    error "eco: no max_clock_tree_path on the clk pin of the tile's slow view"
  }
  return $delay
}

# Mean late arrival of the top's registers of CLOCK
proc eco_register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} { error "eco: no registers on $clock" }
  return [expr {$total / $count}]
}

# The top's register mean less the tiles' at the slow corner, without the
# late derate (positive where the tiles are ahead)
proc eco_tile_pair_gap {tiles insertion} {
  set pins 0.0
  foreach tile $tiles {
    set pins [expr {$pins + [get_property [get_pins $tile/clk] arrival_max_rise]}]
  }
  return [expr {([eco_register_mean clk] - $pins / [llength $tiles] - $insertion) / 1.05}]
}

# Mean late arrival at the tiles' clock pins less that at PIN, at the
# slow corner
proc eco_tile_pair_through {tiles pin} {
  set pins 0.0
  foreach tile $tiles {
    set pins [expr {$pins + [get_property [get_pins $tile/clk] arrival_max_rise]}]
  }
  return [expr {$pins / [llength $tiles] - [get_property $pin arrival_max_rise]}]
}

proc eco_balance_tile_pairs {cell aim window limit} {
  set block [ord::get_db_block]
  set insertion [eco_tile_insertion]
  # tiles by the buffer that drives their clock pins
  set pairs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "icp_tile"} continue
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/clk is not connected" }
    set driver [eco_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      error "eco: the clock pin of [$inst getName] is not driven by a buffer"
    }
    dict lappend pairs [[$driver getInst] getName] [$inst getName]
  }
  if {[dict size $pairs] == 0} { error "eco: no tile found" }
  set added {}
  dict for {buffer_name tiles} $pairs {
    set buffer [$block findInst $buffer_name]
    set gap [eco_tile_pair_gap $tiles $insertion]
    puts [format "eco: tiles %s behind %s: %.1f ps ahead of the registers at the slow corner, aim %.1f" \
      [join $tiles ,] $buffer_name $gap $aim]
    # BIAS is the judged gap less the timer's, once a stage has split the
    # long wire
    set bias 0.0
    for {set stage 0} {$stage < $limit && abs($gap - $aim) > $window} {incr stage} {
      set input [$buffer findITerm A]
      set net [$input getNet]
      set upper [eco_driver $net]
      if {$upper eq "" || [string match *dbBTerm* $upper]} {
        error "eco: $buffer_name/A has no driving cell"
      }
      set short [expr {[[[$upper getInst] getMaster] getName] eq $cell
          && [llength [$net getITerms]] == 2
          && [eco_distance [eco_pin_point $upper] [eco_pin_point $input]] <= [ord::microns_to_dbu 10.0]}]
      if {!$short} {
        if {$stage > 0} { error "eco: stage $stage behind $buffer_name is not beside it" }
        set through_before [eco_tile_pair_through $tiles [eco_sta_pin $input]]
      }
      set name [format "%s_eco_delay_%d" $buffer_name $stage]
      set box [$buffer getBBox]
      set x [eco_um [expr {[$box xMin] - [ord::microns_to_dbu 1.5]}]]
      set y [eco_um [expr {[$box yMin] - ($stage + 1) * [[$buffer getMaster] getHeight]}]]
      insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -net [get_nets [$net getName]] \
        -load_pins [list [eco_sta_pin $input]] -location [list $x $y] -buffer_name $name -net_name ${name}_net
      set delay [[eco_driver [$input getNet]] getInst]
      if {![string match *${name}* [$delay getName]]} {
        error "eco: delay stage $name was not made: $buffer_name/A is driven by [$delay getName]"
      }
      if {$short} {
        set trial [expr {[eco_tile_pair_gap $tiles $insertion] + $bias}]
      } else {
        set added_delay [expr {[eco_tile_pair_through $tiles [eco_sta_pin [$delay findITerm A]]] - $through_before}]
        set trial [expr {$gap - $added_delay / 1.05}]
        set bias [expr {$trial - [eco_tile_pair_gap $tiles $insertion]}]
        puts [format "eco: delay stage %s splits the wire to %s: %.1f ps from the wire's end to the tiles" \
          [$delay getName] $buffer_name $added_delay]
      }
      if {abs($trial - $aim) >= abs($gap - $aim)} {
        puts [format "eco: a delay stage behind %s would leave %.1f ps; not kept" $buffer_name $trial]
        set output [$delay findITerm Y]
        set stub [$output getNet]
        $input disconnect
        [$delay findITerm A] disconnect
        $output disconnect
        $input connect $net
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $stub
        break
      }
      puts [format "eco: delay stage %s behind %s: %.1f ps ahead" [$delay getName] $buffer_name $trial]
      set gap $trial
      lappend added $delay
    }
  }
  return $added
}
