# ===========================================================================
# pdn.tcl : icp_top power grid and bump sources
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/floorplan.odb
read_constraints

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid: rails, M5 straps in the spine and west strip, M8/M9 mesh
# ---------------------------------------------------------------------------

# M5 straps serve the top's own cells. The M8 and M9 mesh spans the die
# and carries the tiles' current down to their M5 straps. Widths and
# pitches come from the static drop at the top (2.0% of the supply): M8
# and M9 straps over 1 um wide need 1 um between them.
#
# Each tile draws its current through its 0.504 um M5 straps (0.9 ohm/um)
# from the M8 via stacks that cross them. The static analysis puts a
# tile's current at the middle of each strap, and a strap's drop grows
# with the distance between that point and the nearest stack of its net
# (first sign-off run, with 0.216 um straps: about 19 mV per um, 8 to
# 29 mV with the M8 straps at random phase; about 8 mV per um expected at
# 0.504 um). The
# M8 pitch and offset therefore put a VDD strap just below and a VSS strap
# just above the straps' middle in both tile rows, each 0.5 um from it.
# The pitch is the nearest at or above 6 um (pdngen's least for these
# widths) that fits a whole number of periods between the two rows.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set strap_middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "icp_tile"} continue
  set middles {}
  foreach mpin [[[$inst getMaster] findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M5"} continue
      lappend middles [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $middles]} { error "pdn: no M5 supply straps on [$inst getName]" }
  set middle [lindex [lsort -integer $middles] [expr {[llength $middles] / 2}]]
  set height [[$inst getMaster] getHeight]
  if {[$inst getOrient] eq "MX"} { set middle [expr {$height - $middle}] }
  lappend strap_middles [ord::dbu_to_microns [expr {[lindex [$inst getLocation] 1] + $middle}]]
}
set strap_middles [lsort -real -unique $strap_middles]
if {[llength $strap_middles] != 2} {
  error "pdn: tile strap middles at $strap_middles, expected one per tile row"
}
lassign $strap_middles south_middle north_middle
set m8_periods [expr {int(($north_middle - $south_middle) / 6.0)}]
set m8_pitch   [format %.3f [expr {($north_middle - $south_middle) / $m8_periods}]]
set m8_offset  [expr {$south_middle - 1.5 - $core_y0}]
set m8_offset  [format %.3f [expr {$m8_offset - floor($m8_offset / $m8_pitch) * $m8_pitch}]]
puts [format "pdn: tile strap middles at y %.3f and %.3f um, M8 pitch %.3f um, offset %.3f um" \
  $south_middle $north_middle $m8_pitch $m8_offset]

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 0.846 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# Above M6 the default via arrays break the cut spacing rules, so every
# connection through V6 to V8 takes a wider cut pitch.
#
# The stacks from the M5 straps up to M8 keep two rows of cuts. Full
# stacks spanned the whole 2 um of each M8 strap on M6 and M7 and, over
# the scan RAMs, where M6 is the only horizontal layer left, they closed
# two thirds of its tracks: global routing overflowed there (88 units in
# three iterations). With two rows, the same global route left 7 units,
# all at the result merge (runs/top_global_route.rst). The top's own
# cells draw about 0.1 mA a stack (104 mW estimated over some 1,700
# stacks a rail); sign-off's ir check judges the drop. The tiles' stacks
# keep five rows, for the tiles' current: with no row limit their V5 and
# V6 arrays were 9 cuts tall where an M8 strap crosses a tile's strap pin
# at the tile's edge, and the M6 pad of 1.02 um broke M6's maximum width
# of 0.64 um across the wire (125 markers, runs/top_closure.rst, section
# 19). Five rows give a pad of about 0.56 um.
add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the M2 rails up to the M5 straps keep four cuts along
# the rail. Full stacks (14 cuts) laid an M3 and an M4 pad across the
# whole 0.504 um strap at every rail, 13 M3 tracks under each strap beside
# the cells' pins: 40 of the 45 markers left after detailed routing's
# tenth iteration were M3 spacing between such a pad and a route to a
# pin below it, 33 of them a scan flop's SE pin, and the router's
# stubborn-marker passes that followed outgrew this machine's memory
# (runs/top_closure.rst, sections 16 and 17).
add_pdn_connect -grid core -layers {M2 M5} -max_columns 4
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Tiles: via stacks from M8 to their M5 strap pins
# ---------------------------------------------------------------------------

define_pdn_grid -name tile -macro -cells icp_tile -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 5

# ---------------------------------------------------------------------------
# Scan RAMs: M4 supply bars to the M5 straps
# ---------------------------------------------------------------------------

define_pdn_grid -name ram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {1 1 1 1}
add_pdn_connect -grid ram -layers {M4 M5}

pdngen
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# ---------------------------------------------------------------------------
# Bump sources
# ---------------------------------------------------------------------------

# Bump rows stand 20 um apart and alternate VDD and VSS, each row shifted
# by half a pitch from the one below, so that each rail has a bump every
# 40 um in x and y. The lattice is centred on the die. A bump's 16 um pad
# feeds every M9 strap of its rail beneath it, with a source point every
# 4 um along the pad.
#
# The notch belongs to the safety island, so a bump whose pad would
# overlap it moves out to the notch's nearer edge, 2 um clear. Dropped
# instead, they left each rail with a bump row beside only one of the
# notch's edges, and the east tiles' corners there drew their current
# from 30 um or more away (ir, runs/top_first_signoff.rst).
set bump_pitch  40.0
set row_pitch   20.0
set pad_width   16.0
set point_step  4.0
set notch_clear 2.0

set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set notch [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set notch_middle [expr {($notch_y0 + $notch_y1) / 2}]

set rows    [expr {int(($die_height - $pad_width) / $row_pitch) + 1}]
set columns [expr {int(($die_width - $pad_width - $bump_pitch / 2) / $bump_pitch) + 1}]
set first_y [expr {($die_height - ($rows - 1) * $row_pitch) / 2}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch - $bump_pitch / 2) / 2}]

# Bump centres, rail by rail
set bumps {}
set moved 0
for {set row 0} {$row < $rows} {incr row} {
  set net [expr {$row % 2 ? "VSS" : "VDD"}]
  for {set column 0} {$column < $columns} {incr column} {
    set bump_x [expr {$first_x + $column * $bump_pitch + ($row % 2) * $bump_pitch / 2}]
    set bump_y [expr {$first_y + $row * $row_pitch}]
    if {$bump_x + $pad_width / 2 > $notch_x0 && $bump_y + $pad_width / 2 > $notch_y0 &&
        $bump_y - $pad_width / 2 < $notch_y1} {
      if {$bump_y < $notch_middle} {
        set bump_y [expr {$notch_y0 - $pad_width / 2 - $notch_clear}]
      } else {
        set bump_y [expr {$notch_y1 + $pad_width / 2 + $notch_clear}]
      }
      incr moved
    }
    lappend bumps [list $net $bump_x $bump_y]
  }
}

# No two pads may overlap after the move
foreach first $bumps {
  foreach second $bumps {
    if {$first eq $second} continue
    lassign $first net_a x_a y_a
    lassign $second net_b x_b y_b
    if {abs($x_a - $x_b) < $pad_width && abs($y_a - $y_b) < $pad_width} {
      error [format "pdn: bump pads overlap at (%.2f, %.2f) and (%.2f, %.2f)" $x_a $y_a $x_b $y_b]
    }
  }
}
puts [format "pdn: %d bumps, %d moved out of the notch" [llength $bumps] $moved]

set sources [open $build_dir/power_sources.toml w]
puts $sources "# Bump feed points of icp_top, written by flow/top/pdn.tcl"
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set points {}
  set fed_bumps 0
  foreach bump $bumps {
    lassign $bump bump_net bump_x bump_y
    if {$bump_net ne $net} continue
    set fed 0
    foreach strap $straps {
      lassign $strap strap_x strap_y0 strap_y1
      if {abs($strap_x - $bump_x) > $pad_width / 2} continue
      for {set y [expr {$bump_y - $pad_width / 2}]} {$y <= $bump_y + $pad_width / 2} {set y [expr {$y + $point_step}]} {
        if {$y < $strap_y0 || $y > $strap_y1} continue
        lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
        set fed 1
      }
    }
    incr fed_bumps $fed
  }
  puts $sources "sources.$net = \["
  puts $sources "  [join $points ",\n  "]"
  puts $sources "\]"
  puts [format "pdn: %s fed at %d bumps, %d points on M9" $net $fed_bumps [llength $points]]
}
close $sources

write_db $build_dir/pdn.odb
