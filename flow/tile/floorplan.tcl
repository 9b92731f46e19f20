# ===========================================================================
# floorplan.tcl : tile outline, banks, rows and pins
# ===========================================================================

source [file join [file dirname [info script]] .. common openroad.tcl]

read_verilog $build_dir/synth.v
link_design $design
read_constraints
source $flow_dir/tile/scan_swap.tcl

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Fixed sizes, um
set row_height     0.27
set site_width     0.054
set bank_width     16.72
set bank_height    42.0
set halo_x         1.0
set halo_y         1.08
set pin_strip      1.08
set banks          8

# The outline steps by 0.432 um in x (eight sites, nine M5 tracks) and by
# two rows in y, so that the MX copies at the top keep rails and tracks.
set width_step     0.432
set height_step    0.54

# Placed area: the scan netlist plus taps, and the buffers and upsizing
# that placement adds (about 20% on the first whole runs, most of it the
# fanout trees of gain buffering).
set target_util    0.52
set repair_growth  1.20
set tap_share      0.025

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set placed_area [expr {$cell_area * $repair_growth * (1 + $tap_share)}]
set row_target [expr {$placed_area / $target_util}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Bank x positions: the four facing pairs stand back to back, centred in
# the tile. A gap between pairs would hold rows whose cells reach the rest
# of the tile only through the band, around a bank, and global routing
# overflowed over the banks where such gaps held cells.
proc bank_columns {width} {
  global bank_width pin_channel site_width
  set row_width [expr {4 * (2 * $bank_width + $pin_channel)}]
  set next [snap [expr {($width - $row_width) / 2}] $site_width]
  set columns {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set left  $next
    set right [expr {ceil(($left + $bank_width + $pin_channel) / $site_width) * $site_width}]
    set next  [expr {ceil(($right + $bank_width) / $site_width) * $site_width}]
    lappend columns $left $right
  }
  return $columns
}

# Width of the bank row with its halos, where neighbouring halos merge
proc keepout_width {width} {
  global bank_width halo_x
  set covered 0.0
  set reach 0.0
  foreach x [bank_columns $width] {
    set low  [expr {max($reach, max(0.0, $x - $halo_x))}]
    set high [expr {min($width, $x + $bank_width + $halo_x)}]
    if {$high > $low} { set covered [expr {$covered + $high - $low}] }
    set reach [expr {max($reach, $high)}]
  }
  return $covered
}

# The tile's shape sets the die's. The top stacks two tiles in x beside
# a 62 um west strip and a channel of at most 12 um, with 2.16 um edge
# margins, and two in y around a spine a fifth of the die's height:
#   die width  = 76.2 + 2 w
#   die height = 1.25 (2 h + 4.32) = 2.5 h + 5.4
# The tile's area A = w h does not depend on its shape: rows hold the
# target, and the bank keep-outs are the same at any width. The width
# that puts the die at the specification's 2.2:1 is the root of
#   2 w^2 + (76.2 - 2.2 * 5.4) w - 2.2 * 2.5 A = 0
# (Physical design, Outline). The banks keep their pairs, and the wider
# pin channels between facing banks take the extra width: their rows hold
# the banks' repair and hold buffers beside the pins.
set die_aspect     2.2
set top_strip_x    [expr {62.0 + 12.0 + 2 * 2.16}]
set top_spine_y    [expr {1.25 * 2 * 2.16}]
set keepout_height [expr {$bank_height + $halo_y}]
# Keep-out of the bank row: eight banks, a halo on each channel side and
# at both ends (halos of back-to-back banks lie on the neighbour)
set bank_keepout   [expr {(8 * $bank_width + 10 * $halo_x) * $keepout_height}]
set tile_area      [expr {$row_target + $bank_keepout + 0.0}]
# The pin strip adds to the height: A covers the core only, so the first
# solution is refined once with the strip's area.
foreach pass {1 2} {
  set b [expr {$top_strip_x - $die_aspect * $top_spine_y}]
  set width_goal [expr {(-$b + sqrt($b * $b + 4 * 2 * $die_aspect * 2.5 * $tile_area)) / 4.0}]
  set tile_area [expr {$row_target + $bank_keepout + $width_goal * $pin_strip}]
}
set pin_channel [expr {($width_goal - 2 * $halo_x) / 4.0 - 2 * $bank_width}]
if {$pin_channel < 8.0} {
  error [format "floorplan: pin channel %.2f um under 8 um for a %.1f um tile" $pin_channel $width_goal]
}

# The walker band below the bank row takes the height that brings the
# rows to the target utilization.
set tile_width [expr {ceil((4 * (2 * $bank_width + $pin_channel) + 2 * $halo_x) / $width_step) \
  * $width_step}]
set core_height [expr {($row_target + [keepout_width $tile_width] * $keepout_height) / $tile_width}]
set tile_height [expr {ceil(($core_height + $pin_strip) / $height_step) * $height_step}]
set core_height [expr {$tile_height - $pin_strip}]
set band_height [expr {$core_height - $keepout_height}]

puts [format "floorplan: cells %.1f um2, placed estimate %.1f um2" $cell_area $placed_area]
puts [format "floorplan: tile %.3f x %.3f um, walker band %.2f um, pin channels %.2f um" \
  $tile_width $tile_height $band_height $pin_channel]

# The strip below the core holds the pins, clear of the supply straps
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $tile_width $tile_height] \
  -core_area [list 0 $pin_strip $tile_width $tile_height]

# ---------------------------------------------------------------------------
# Routing tracks
# ---------------------------------------------------------------------------

# Offsets put the cells' pins and the M2 rails of each row on track. M2
# carries six tracks inside each 0.27 um row, clear of the rails.
foreach {layer offset pitch} {M1 0.009 0.036  M3 0.009 0.036  M5 0.012 0.048} {
  make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch $row_height
}

# ---------------------------------------------------------------------------
# Banks
# ---------------------------------------------------------------------------

# Bank k holds the nodes with index bits 2:0 equal to k. Banks stand in
# index order from west to east in four facing pairs.
set block [ord::get_db_block]
set bank_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {(\d+)\D*$} [regsub {/[^/]*$} [$inst getName] ""] -> index]} {
    error "floorplan: no bank index in [$inst getName]"
  }
  lappend bank_insts [list $index $inst]
}
if {[llength $bank_insts] != $banks} {
  error "floorplan: found [llength $bank_insts] banks, expected $banks"
}
set bank_insts [lsort -integer -index 0 $bank_insts]

# The bank pins sit on the M4 track grid, so place_macro moves a bank to
# a multiple of 0.048 um in y: the row is set just below the north edge.
set bank_y [expr {floor(($tile_height - $bank_height) / 0.048) * 0.048}]
foreach {left right} $bank_insts {left_x right_x} [bank_columns $tile_width] {
  # Left bank mirrored, so the pins of both face the channel
  place_macro -macro_name [[lindex $left 1] getName] -location [list $left_x $bank_y] \
    -orientation MY
  place_macro -macro_name [[lindex $right 1] getName] -location [list $right_x $bank_y] \
    -orientation R0
}
foreach entry $bank_insts {
  [lindex $entry 1] setPlacementStatus LOCKED
}

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------

# Rows stop one halo short of each bank. The halo on the channel side is
# narrow, so the channel keeps 6 um of rows for the SRAM hold buffers.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Global placement keeps logic out of the pin channels: a cell there
# reaches the band only down the channel, and its nets to other channels
# would be drawn straight across the banks. The blockages are soft, so
# repair and hold buffers beside the SRAM pins may still go there.
foreach {left right} $bank_insts {
  set west [[[lindex $left 1] getBBox] xMax]
  set east [[[lindex $right 1] getBBox] xMin]
  set unit [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {$west + int($halo_x * $unit)}] [expr {int(($bank_y - $halo_y) * $unit)}] \
    [expr {$east - int($halo_x * $unit)}] [expr {int($tile_height * $unit)}]]
  $blockage setSoft
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Pin order along the south edge from the west end: the broadcast bus
# (highest bit first), control, scan, credits, then the result bus. The
# broadcast comes from the west end of the spine and the results leave
# towards the merge units further east.
set pin_order {}
for {set bit 79} {$bit >= 0} {incr bit -1} { lappend pin_order "bcast_in\[$bit\]" }
lappend pin_order {tile_id[1]} {tile_id[0]} rst_n clk scan_en scan_mode
for {set bit 3} {$bit >= 0} {incr bit -1} { lappend pin_order "scan_in\[$bit\]" }
for {set bit 3} {$bit >= 0} {incr bit -1} { lappend pin_order "scan_out\[$bit\]" }
lappend pin_order qry_credit res_credit
for {set bit 83} {$bit >= 0} {incr bit -1} { lappend pin_order "res_out\[$bit\]" }

set port_count [llength [$block getBTerms]]
if {[llength $pin_order] != $port_count} {
  error "floorplan: pin order lists [llength $pin_order] of $port_count ports"
}

# One pin every ten M5 tracks, all within 90 um of the west end
set pin_start 2.028
set pin_pitch 0.48
set pin_depth 0.384
foreach name $pin_order {
  if {[$block findBTerm $name] eq "NULL"} {
    error "floorplan: port $name not in the netlist"
  }
  set x [expr {$pin_start + [lsearch -exact $pin_order $name] * $pin_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth]
}
set last_pin [expr {$pin_start + ($port_count - 1) * $pin_pitch}]
if {$last_pin > 90.0} {
  error "floorplan: last pin at $last_pin um, beyond 90 um"
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Banks inside the core, on the grid, apart, and in pair orientation
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set boxes {}
foreach entry $bank_insts {
  lassign $entry index inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "floorplan: bank $index outside the core"
  }
  if {[$box xMin] % 1 != 0 || [$box yMin] % 1 != 0} {
    error "floorplan: bank $index off the manufacturing grid"
  }
  set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    error "floorplan: bank $index is [$inst getOrient], expected $expected"
  }
  foreach other $boxes {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax]} {
      error "floorplan: bank $index overlaps another bank"
    }
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

lassign [utilization] cells rows
puts [format "floorplan: rows %.1f um2, cells and taps %.1f um2, utilization %.1f%%" \
  $rows $cells [expr {100 * $cells / $rows}]]

write_stage_record floorplan [list floorplan {} {} {} {} {} [format %.1f $cells]]
write_db $build_dir/floorplan.odb

# ---------------------------------------------------------------------------
# Middle cut
# ---------------------------------------------------------------------------

# Horizontal tracks across the vertical line through the tile's middle,
# below the bank row, against the nets that a trial placement (not kept)
# spreads across that line. Banks block M1 to M4, so every crossing uses
# the walker band.
set cut_height [expr {$bank_y - $halo_y - $pin_strip}]
set m2_tracks  [expr {int($cut_height / $row_height) * 6}]
set m4_tracks  [expr {int($cut_height / 0.048)}]

global_placement -density 0.66
set crossing [middle_cut_nets]

set report [open $build_dir/floorplan_cut.txt w]
puts $report [format "band height      %8.2f um" $cut_height]
puts $report [format "M2 tracks        %8d" $m2_tracks]
puts $report [format "M4 tracks        %8d" $m4_tracks]
puts $report [format "nets across      %8d" $crossing]
puts $report [format "share of M4      %8.1f %%" [expr {100.0 * $crossing / $m4_tracks}]]
puts $report [format "share of M2 + M4 %8.1f %%" [expr {100.0 * $crossing / ($m2_tracks + $m4_tracks)}]]
close $report
puts "floorplan: middle cut"
puts [exec cat $build_dir/floorplan_cut.txt]
