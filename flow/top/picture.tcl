# ===========================================================================
# picture.tcl : dump icp_top outlines for the floorplan picture
# ===========================================================================

# Writes one box a line (kind x0 y0 x1 y1, um) and unit names (label name
# x y) for flow/top/picture.py.
# Usage: openroad -exit flow/top/picture.tcl with PICTURE_DB and PICTURE_BOXES

source flow/top/settings.tcl
read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set boxes [open $::env(PICTURE_BOXES) w]

proc put_box {channel kind box} {
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

put_box $boxes die [$block getDieArea]

foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M9"} {
    put_box $boxes notch [$obstruction getBBox]
  }
}

# Cells by unit, named by the first level of their hierarchy, with each
# unit's name at the centre of its cells
set centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    put_box $boxes [expr {[$master getName] eq "icp_tile" ? "tile" : "ram"}] $box
    if {[$master getName] eq "icp_tile"} {
      dict set centres [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 1]
    }
  } elseif {[$inst isPlaced] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit eq [$inst getName]} { set unit top }

    # Clock tree cells carry their net's name, which holds a slash
    if {[string match {clkbuf_*} $unit]} { set unit top }
    put_box $boxes "cell:$unit" $box
    if {[dict exists $centres $unit]} {
      lassign [dict get $centres $unit] x y count
    } else {
      lassign {0 0 0} x y count
    }
    dict set centres $unit [list [expr {$x + ([$box xMin] + [$box xMax]) / 2}] [expr {$y + ([$box yMin] + [$box yMax]) / 2}] [incr count]]
  }
}
dict for {name centre} $centres {
  lassign $centre x y count
  if {$name eq "top"} continue
  puts $boxes [format "label %s %.3f %.3f" $name \
    [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
}

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { put_box $boxes pin $box }
  }
}

foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M5"} { put_box $boxes "strap:$layer" $box }
    }
  }
}

close $boxes
