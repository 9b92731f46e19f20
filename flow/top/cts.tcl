# ===========================================================================
# cts.tcl : icp_top clock trees, balance and repair
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] mirroring.tcl]

read_db $build_dir/place.odb
read_constraints
set_parasitic_model
apply_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# Placement spread the cells with a site of padding either side. Kept,
# every clock and repair buffer pushed whole row segments aside (13% more
# wire), so legalizing from here on may use the gaps.
set_placement_padding -global -left 0 -right 0

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

# A buffer between NET and the pins LOADS, placed at X Y (um)
proc insert_stage {net loads name x y master} {
  global block unit
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int(max($x, 0.5) * $unit)}] [expr {int(max($y, 0.5) * $unit)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# A delay buffer ahead of the pin LOAD, beside its cell
proc delay_stage {load name stage} {
  global delay_buffer row_height unit
  set box [[$load getInst] getBBox]
  set x [expr {double([$box xMin]) / $unit - 1.5 * (1 + $stage / 6)}]
  set y [expr {double([$box yMin]) / $unit + ($stage % 6 - 3) * double($row_height) / $unit}]
  return [insert_stage [$load getNet] [list $load] $name $x $y $delay_buffer]
}

# Every buffer of the builder's trees moves to the centre of its loads,
# leaves first and their parents after them. The builder places a tree's
# buffers on the branch points of an H-tree over the bounding box of its
# sinks, and in the thin spine some stood 90 um from all of their loads
# (a solver branch at the die's north edge, over the channel).
proc centre_clock_buffers {passes} {
  global block
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} { lappend buffers $inst }
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $buffers {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set count 0
      set sx 0.0
      set sy 0.0
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      }
      if {$count == 0} continue
      $inst setLocation [expr {int($sx / $count)}] [expr {int($sy / $count)}]
    }
  }
  puts "cts: [llength $buffers] clock buffers moved to the centre of their loads"
}

# Leaf nets split along their long side into groups of at most
# MAX_FANOUT sinks and MAX_SPAN um, each group with its own copy of the
# leaf buffer at its centre
proc split_leaf_nets {max_fanout max_span} {
  global block unit
  set split 0
  set added 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] < 2} continue
    set points {}
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      lappend points [list $x $y $iterm]
      set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
    set span [expr {max($x1 - $x0, $y1 - $y0) / double($unit)}]
    set groups [expr {max(int(ceil([llength $sinks] / double($max_fanout))), int(ceil($span / $max_span)))}]
    if {$groups < 2} {
      # The builder can leave a leaf buffer at its branch point, tens of
      # um from its sinks; it moves to their centre
      set sx 0.0; set sy 0.0
      foreach point $points { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
      $inst setLocation [expr {int($sx / [llength $points])}] [expr {int($sy / [llength $points])}]
      incr moved
      continue
    }
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set points [lsort -real -index $axis $points]
    set size [expr {int(ceil([llength $points] / double($groups)))}]
    set input_net [[$inst findITerm A] getNet]
    set master [$inst getMaster]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      if {![llength $members]} continue
      set sx 0.0; set sy 0.0
      foreach point $members { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
      set cx [expr {$sx / [llength $members] / $unit}]
      set cy [expr {$sy / [llength $members] / $unit}]
      if {$group == 0} {
        $inst setLocation [expr {int($cx * $unit)}] [expr {int($cy * $unit)}]
        continue
      }
      set loads {}
      foreach point $members { lappend loads [lindex $point 2] }
      set name "[$inst getName]_split_$group"
      insert_stage $input_net $loads $name $cx $cy $master
      incr added
    }
    incr split
  }
  puts [format "cts: %d leaf nets split, %d leaf buffers added, %d moved to their sinks" \
    $split $added $moved]
}

# Mean clock arrival at the registers of one clock, slow corner, in ps.
# Clock gates and macros are left out.
proc mean_register_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    if {[get_property $clocks name] ne $clock_name} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} { error "cts: no registers on $clock_name" }
  return [expr {$total / $count}]
}

proc pin_arrival {inst_name} {
  return [get_property [get_pins $inst_name/clk] arrival_max_rise]
}

proc refresh_timing {} {
  detailed_placement
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------

# The tiles and the scan RAMs leave the clock net while the register tree
# is built. On it, the builder put the tiles and the 48 clock gates on one
# macro tree and then delayed the registers by 61 buffers to match it,
# which left 70 ps between gated branches and a mean arrival of 487 ps.
set tiles {u_tile_nw u_tile_sw u_tile_ne u_tile_se}
set tile_pins {}
foreach name $tiles {
  set pin [[$block findInst $name] findITerm clk]
  lappend tile_pins $pin
  $pin disconnect
}
set ram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  lappend ram_clock_pins $pin
  $pin disconnect
}
if {[llength $ram_clock_pins] != 4} {
  error "cts: found [llength $ram_clock_pins] scan RAMs, expected 4"
}

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# The builder's leaves follow its partition of the sinks, not their
# spread: in the thin spine a solver leaf drove 31 registers over 95 um
# (233 ps of slew at SS on placement parasitics, 1,128 clock pins over
# 60 ps), and the first routed top read 87 ps at TT against the 60 ps
# limit. Split to 12 sinks and 24 um, the worst read 72 ps at SS.
centre_clock_buffers 6
split_leaf_nets 12 24
centre_clock_buffers 6

# Each scan RAM joins the nearest leaf net that clocks ungated registers
# on clk, found below the clk port through buffers only
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set clocks_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name]} {
      # The builder's dummy loads are buffers with no output net
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pending $output }
    } elseif {[string match DFF* $name] || [string match SDF* $name]} {
      set clocks_registers 1
    }
  }
  set driver [$net getFirstOutput]
  if {$clocks_registers && $driver ne "NULL" && $driver ne ""} {
    lappend leaves [list $net [$driver getInst]]
  }
}

foreach pin $ram_clock_pins {
  set pin_box [$pin getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no register leaf net for [[$pin getInst] getName]" }
  $pin connect $best
  puts [format "cts: %s clocked from %s, its buffer %.1f um away" [[$pin getInst] getName] \
    [$best getName] [expr {double($best_distance) / $unit}]]
}

# ---------------------------------------------------------------------------
# Tile trunk
# ---------------------------------------------------------------------------

# The tiles' clock pins face the spine in pairs, west and east. A root
# buffer at the port drives one buffer between the west pins and, through
# a repeater halfway, one between the east pins.
set port_net  [[$block findBTerm clk] getNet]
set tree_root [lindex [$port_net getITerms] 0]
set port_box  [[$block findBTerm clk] getBBox]
set port_x    [expr {double([$port_box xMax]) / $unit}]
set port_y    [expr {double([$port_box yMin]) / $unit}]

proc pin_centre {pin} {
  global unit
  set box [$pin getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $unit}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $unit}]]
}
lassign [pin_centre [lindex $tile_pins 0]] west_x north_y
lassign [pin_centre [lindex $tile_pins 1]] west_x2 south_y
lassign [pin_centre [lindex $tile_pins 2]] east_x
set spine_y [expr {($north_y + $south_y) / 2}]

set tile_root [insert_stage $port_net {} tile_clock_root [expr {$port_x + 2}] $port_y $clock_buffer]
set trunk [$tile_root findITerm Y]
set west [insert_stage [$trunk getNet] {} tile_clock_west $west_x $spine_y $clock_buffer]
set repeater [insert_stage [$trunk getNet] {} tile_clock_repeater \
  [expr {($west_x + $east_x) / 2}] $spine_y $clock_buffer]
set east [insert_stage [[$repeater findITerm Y] getNet] {} tile_clock_east $east_x $spine_y $clock_buffer]
foreach pin [lrange $tile_pins 0 1] { $pin connect [[$west findITerm Y] getNet] }
foreach pin [lrange $tile_pins 2 3] { $pin connect [[$east findITerm Y] getNet] }

# The tile's registers are clocked the Liberty's clock tree path after its
# pin (max_clock_tree_path at SS), derated late as the SDC's cell delays
proc tile_insertion {} {
  set file [open [format $::env(TILE_LIBERTY) slow]]
  set text [read $file]
  close $file
  if {![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
      $text -> delay]} {
    error "cts: no max_clock_tree_path on the tile's clk pin"
  }
  return [expr {1.05 * $delay}]
}
set insertion [tile_insertion]

refresh_timing
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# West and east pairs first, then the pairs against the registers
set west_stages 0
set east_stages 0
while {1} {
  set west_arrival [expr {([pin_arrival u_tile_nw] + [pin_arrival u_tile_sw]) / 2}]
  set east_arrival [expr {([pin_arrival u_tile_ne] + [pin_arrival u_tile_se]) / 2}]
  if {abs($west_arrival - $east_arrival) < 8.0} break
  if {$west_stages + $east_stages >= 20} { error "cts: tile pairs still apart after 20 stages" }
  if {$west_arrival < $east_arrival} {
    delay_stage [$west findITerm A] tile_clock_west_delay_$west_stages $west_stages
    incr west_stages
  } else {
    delay_stage [$repeater findITerm A] tile_clock_east_delay_$east_stages $east_stages
    incr east_stages
  }
  refresh_timing
}

# The gap aims at +8 ps, the tiles' registers a little ahead of the
# core's at SS: at FF they come out later against the core than at SS
# (-3.1 to +6.7 ps at SS and +11.1 to +29.1 ps at FF on the flow of commit
# 324fcfa, make check-clocks, bound 33 ps), so the aim centres both
# corners. A stage adds 26 to 36 ps, more than the 20 ps window, so the
# loop also ends once a stage has carried the gap across the aim, and
# then keeps whichever of the last two states lies nearer to it: without
# that end the two trunks took a stage in turn and never met (a gap of
# +13.2 ps, then -14.2, +12.0 and so on for 30 stages).
proc remove_stage {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} { lappend loads $iterm }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
proc register_gap {} {
  global insertion
  set register_mean [mean_register_arrival clk]
  set tile_mean [expr {([pin_arrival u_tile_nw] + [pin_arrival u_tile_sw] + \
    [pin_arrival u_tile_ne] + [pin_arrival u_tile_se]) / 4 + $insertion}]
  puts [format "cts: registers %.1f ps, tile registers %.1f ps (pins plus %.1f)" \
    $register_mean $tile_mean $insertion]
  return [expr {$register_mean - $tile_mean}]
}
set gap_aim    8.0
set gap_window 10.0
set root_stages 0
set tree_stages 0
set last_gap ""
set last_stage ""
while {1} {
  set gap [register_gap]
  set off [expr {$gap - $gap_aim}]
  if {abs($off) < $gap_window} break
  if {$last_gap ne "" && $off * ($last_gap - $gap_aim) < 0} {
    if {abs($off) > abs($last_gap - $gap_aim)} {
      remove_stage [lindex $last_stage 0]
      if {[lindex $last_stage 1] eq "root"} { incr root_stages -1 } else { incr tree_stages -1 }
      refresh_timing
      set gap [register_gap]
      puts [format "cts: last stage taken out, gap %.1f ps" $gap]
    }
    break
  }
  if {$root_stages + $tree_stages >= 30} { error "cts: tiles still [format %.1f $gap] ps off the registers" }
  set last_gap $gap
  if {$off > 0} {
    set last_stage [list [delay_stage [$tile_root findITerm A] tile_clock_root_delay_$root_stages $root_stages] root]
    incr root_stages
  } else {
    set last_stage [list [delay_stage $tree_root clock_root_delay_$tree_stages $tree_stages] tree]
    incr tree_stages
  }
  refresh_timing
}
puts [format "cts: tile trunk with %d west, %d east and %d root delay stages, %d ahead of the register tree" \
  $west_stages $east_stages $root_stages $tree_stages]

# ---------------------------------------------------------------------------
# clk_lite balance
# ---------------------------------------------------------------------------

# The register file's tree is short, so a chain of delay buffers goes in
# at its root until its registers are clocked within 15 ps of the core's
# mean: the plan allows 30 ps, and the port skew of 20 ps is outside both.
set lite_root [lindex [[[$block findBTerm clk_lite] getNet] getITerms] 0]
set lite_stages 0
while {1} {
  set gap [expr {[mean_register_arrival clk] - [mean_register_arrival clk_lite]}]
  if {$gap < 15.0} break
  if {$lite_stages >= 40} { error "cts: clk_lite still [format %.1f $gap] ps early after 40 stages" }

  # About 25 ps a stage: several go in at once while far off
  set count [expr {max(1, min(8, int(($gap - 5.0) / 30.0)))}]
  for {set i 0} {$i < $count} {incr i} {
    delay_stage $lite_root clk_lite_delay_$lite_stages $lite_stages
    incr lite_stages
  }
  refresh_timing
}
if {$gap < -15.0} { error "cts: clk_lite [format %.1f [expr {-$gap}]] ps late against clk" }
puts [format "cts: clk_lite within %.1f ps of clk's mean after %d delay stages" $gap $lite_stages]

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Hold keeps 10 ps in hand, since flat timing reads hold inside and at the
# tiles a few ps worse than the tile's view does. Setup keeps 15 ps for
# extraction, which the tile also lost.
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 10
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 10
repair_timing -setup -setup_margin 15 -max_passes 10
detailed_placement

# Legalizing the repairs costs some paths a few ps
estimate_parasitics -placement
repair_timing -setup -setup_margin 15 -max_passes 10
detailed_placement
fresh_mirroring cts
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
check_constraints

estimate_parasitics -placement
lassign [stage_timing] setup_wns setup_tns hold_wns
lassign [utilization] cells rows
set register_mean [mean_register_arrival clk]
set lite_mean [mean_register_arrival clk_lite]
set tile_mean [expr {([pin_arrival u_tile_nw] + [pin_arrival u_tile_sw] + \
  [pin_arrival u_tile_ne] + [pin_arrival u_tile_se]) / 4 + $insertion}]

set report [open $build_dir/cts_timing.txt w]
puts $report [format "setup WNS at slow        %9.1f ps" $setup_wns]
puts $report [format "setup TNS at slow        %9.1f ps" $setup_tns]
puts $report [format "hold WNS at fast         %9.1f ps" $hold_wns]
puts $report [format "clk registers mean       %9.1f ps" $register_mean]
puts $report [format "clk_lite registers mean  %9.1f ps" $lite_mean]
puts $report [format "tile registers mean      %9.1f ps" $tile_mean]
puts $report [format "cells and taps           %9.1f um2" $cells]
puts $report [format "utilization              %9.1f %%" [expr {100 * $cells / $rows}]]
close $report
puts "cts: [join [split [exec cat $build_dir/cts_timing.txt] \n] {, }]"

report_clock_skew -digits 1 > $build_dir/cts_skew.rpt
report_clock_latency -digits 1 > $build_dir/cts_latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $build_dir/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $build_dir/cts_hold.rpt

write_stage_record cts [list cts [format %.1f $setup_wns] [format %.1f $setup_tns] \
  [format %.1f $hold_wns] {} {} [format %.1f $cells]]
write_db $build_dir/cts.odb
