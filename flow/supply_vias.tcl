# ===========================================================================
# supply_vias.tcl : the one rule for supply via pads on M4, sourced by the
#                   finish stage of the tile and of the top
# ===========================================================================

# pdngen draws a V4 array's M4 at the height of the shape that it lands on.
# The macros' M4 supply bars are 96 nm tall (fakeram_256x64 in the tile's
# banks, fakeram_256x128 in the top's scan store), an even multiple of the
# 24 nm minimum, which M4.W.3 of the design rule manual forbids across the
# track. With no M4 enclosure across the track, a pad is the cut's 24 nm, as
# in the kit's VIA45 and pdngen's other V4 arrays; along the track the
# enclosure stays, and the pad still lies on the bar. A generated via whose
# M4 is wider than the minimum and which is not one row of minimum-width
# cuts stops the stage, since its pad can't be narrowed so.
#
# Returns the names of the narrowed via kinds.
proc narrow_m4_supply_vias {stage} {
  set m4_minimum [[[ord::get_db_tech] findLayer M4] getWidth]
  set narrowed {}
  foreach via [[ord::get_db_block] getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] ne "M4"} continue
    set height [expr {[$params getNumCutRows] * [$params getYCutSize]
      + ([$params getNumCutRows] - 1) * [$params getYCutSpacing] + 2 * [$params getYBottomEnclosure]}]
    if {$height == $m4_minimum} continue
    if {[$params getNumCutRows] != 1 || [$params getYCutSize] != $m4_minimum} {
      error "$stage: supply via [$via getName] has [$params getNumCutRows] rows of [$params getYCutSize] dbu cuts; its M4 can't be narrowed to the minimum width"
    }
    $params setYBottomEnclosure 0
    $via setViaParams $params
    lappend narrowed [$via getName]
  }
  puts "$stage: M4 of [llength $narrowed] supply via kinds narrowed to the minimum width: $narrowed"
  return $narrowed
}
