# ===========================================================================
# tile_placeholder.tcl : placeholder abstract of icp_tile
# ===========================================================================

# Stands in for the tile's own abstract until that is built. Usage:
#   tclsh flow/top/tile_placeholder.tcl OUTPUT.lef [WIDTH HEIGHT]

lassign $argv output width height
if {$width eq ""} { set width 181.44 }
if {$height eq ""} { set height 78.3 }

# pin order along the south edge, west end first
set pins {}
for {set bit 79} {$bit >= 0} {incr bit -1} { lappend pins [list "bcast_in\[$bit\]" INPUT] }
lappend pins {tile_id[1] INPUT} {tile_id[0] INPUT} {rst_n INPUT} {clk INPUT}
lappend pins {scan_en INPUT} {scan_mode INPUT}
for {set bit 3} {$bit >= 0} {incr bit -1} { lappend pins [list "scan_in\[$bit\]" INPUT] }
for {set bit 3} {$bit >= 0} {incr bit -1} { lappend pins [list "scan_out\[$bit\]" OUTPUT] }
lappend pins {qry_credit OUTPUT} {res_credit INPUT}
for {set bit 83} {$bit >= 0} {incr bit -1} { lappend pins [list "res_out\[$bit\]" OUTPUT] }

# All pins within 90 um of the west end, on M5 tracks (0.048 um pitch)
set pin_pitch  0.480
set pin_start  2.028
set pin_width  0.024
set pin_depth  0.384

# supply straps on M5
set strap_width  0.312
set strap_pitch  10.800
set strap_bottom 1.000

set lef [open $output w]
puts $lef "# Placeholder abstract written by flow/top/tile_placeholder.tcl"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO icp_tile"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN icp_tile 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $lef "  SYMMETRY X Y ;"

set index 0
foreach pin $pins {
  lassign $pin name direction
  set x [expr {$pin_start + $index * $pin_pitch}]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}] ;"
  puts $lef "    PORT"
  puts $lef "      LAYER M5 ;"
  puts $lef [format "        RECT %.3f 0.000 %.3f %.3f ;" \
    [expr {$x - $pin_width / 2}] [expr {$x + $pin_width / 2}] $pin_depth]
  puts $lef "    END"
  puts $lef "  END $name"
  incr index
}

foreach {supply use offset} {VDD POWER 2.700 VSS GROUND 8.100} {
  puts $lef "  PIN $supply"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER M5 ;"
  for {set x $offset} {$x + $strap_width < $width} {set x [expr {$x + $strap_pitch}]} {
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" \
      $x $strap_bottom [expr {$x + $strap_width}] [expr {$height - $strap_bottom}]]
  }
  puts $lef "    END"
  puts $lef "  END $supply"
}

# M5 obstruction stops short of the pin row
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef "    LAYER $layer ;"
  puts $lef [format "      RECT 0.000 0.000 %.3f %.3f ;" $width $height]
}
puts $lef "    LAYER M5 ;"
puts $lef [format "      RECT 0.000 0.700 %.3f %.3f ;" $width $height]
puts $lef "  END"
puts $lef "END icp_tile"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
