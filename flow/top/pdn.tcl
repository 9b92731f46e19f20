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
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 0.846 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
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
# stay full: they carry the tiles' current.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Tiles: via stacks from M8 to their M5 strap pins
# ---------------------------------------------------------------------------

define_pdn_grid -name tile -macro -cells icp_tile -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch {0.114 0.114}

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
# 4 um along the pad. Bumps over the notch belong to the block there.
set bump_pitch  40.0
set row_pitch   20.0
set pad_width   16.0
set point_step  4.0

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

set rows    [expr {int(($die_height - $pad_width) / $row_pitch) + 1}]
set columns [expr {int(($die_width - $pad_width - $bump_pitch / 2) / $bump_pitch) + 1}]
set first_y [expr {($die_height - ($rows - 1) * $row_pitch) / 2}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch - $bump_pitch / 2) / 2}]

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
  set bumps 0
  for {set row [expr {$net eq "VDD" ? 0 : 1}]} {$row < $rows} {incr row 2} {
    set bump_y [expr {$first_y + $row * $row_pitch}]
    for {set column 0} {$column < $columns} {incr column} {
      set bump_x [expr {$first_x + $column * $bump_pitch + ($row % 2) * $bump_pitch / 2}]
      if {$bump_x + $pad_width / 2 > $notch_x0 && $bump_y + $pad_width / 2 > $notch_y0 &&
          $bump_y - $pad_width / 2 < $notch_y1} continue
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
      incr bumps $fed
    }
  }
  puts $sources "sources.$net = \["
  puts $sources "  [join $points ",\n  "]"
  puts $sources "\]"
  puts [format "pdn: %s fed at %d bumps, %d points on M9" $net $bumps [llength $points]]
}
close $sources

write_db $build_dir/pdn.odb
