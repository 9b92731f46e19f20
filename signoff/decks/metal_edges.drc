# ===========================================================================
# metal_edges.drc : the spacings at short edges and the wide-wire widths
#                   that the flow's ASAP7 deck does not measure
# ===========================================================================
#
# An own deck that the sign-off's drc check runs on the whole GDS (decks.own
# in signoff/icp_tile.toml and signoff/icp_top.toml). Values are those of the
# ASAP7 design rule manual, section 3.12 (M1 to M3, where the M1 rules hold
# for M2 and M3), section 3.14 (M4 and M5) and its M6 and M7 rules.
#
# Short edges. The flow's deck keeps a spacing marker only if no edge of the
# rule's other lengths touches it, and the marker between two wire ends
# touches the wires' long sides at its corners, so a gap at a wire end is
# never reported: two M2 ends 20 nm apart, or an M2 end 20 nm from a long
# side, give it no marker. Here each gap is measured between the two edges
# that face each other, sorted by their lengths:
#   S.2  an edge of at most 36 nm to one over 36 nm (tip to side)   25 nm
#   S.3  two edges of 24 to 36 nm (tip to tip)                      27 nm
#   S.4  two edges under 24 nm (tip to tip)                         31 nm
#   S.5  one edge of 24 to 36 nm and one under 24 nm (tip to tip)   31 nm
# M1 is left out: it holds only the kit's cells and rails, whose own tips
# break these rules, and no routing.
#
# Wide wires. M4.W.3 and M5.W.3 forbid a width across the track of an even
# multiple of 24 nm, M6.W.3 and M7.W.3 one of an even multiple of 32 nm. The
# flow's deck finds it only on a piece shorter than 481 nm (M4, M5) or
# 641 nm (M6, M7) along the track, so a long wire of 48 nm on M4 or 64 nm on
# M6 passes it. Here the width across the track is measured on the whole
# wire: any 48, 96, ... 480 nm on M4 and M5, and any 64, 128, ... 640 nm on
# M6 and M7, the range that the flow's deck measures.

source($input, $top_cell)
report("Spacing at short edges of M2 and M3, and wide-wire widths of M4 to M7", $report)
# Flat, so that each marker is one place in the design's coordinates: in
# deep mode a fault inside a via cell is one marker for all its instances.
flat

[[20, "M2"], [30, "M3"]].each do |number, name|
  metal  = input(number, 0).merged
  edges  = metal.edges
  small  = edges.with_length(0, 24.nm)
  middle = edges.with_length(24.nm, 36.nm + 1.dbu)
  tip    = edges.with_length(0, 36.nm + 1.dbu)
  side   = edges.with_length(36.nm + 1.dbu, nil)
  tip.separation(side, 25.nm, projection).output("#{name}.S.2",
    "#{name}.S.2 : Min. tip-to-side spacing, an edge <= 36 nm to one > 36 nm : 25nm")
  middle.space(27.nm, projection).output("#{name}.S.3",
    "#{name}.S.3 : Min. tip-to-tip spacing, both edges >= 24 nm and <= 36 nm : 27nm")
  small.space(31.nm, projection).output("#{name}.S.4",
    "#{name}.S.4 : Min. tip-to-tip spacing, both edges < 24 nm : 31nm")
  middle.separation(small, 31.nm, projection).output("#{name}.S.5",
    "#{name}.S.5 : Min. tip-to-tip spacing, one edge >= 24 nm and <= 36 nm, the other < 24 nm : 31nm")
end

# Width across the track: between horizontal edges on M4 and M6, vertical
# ones on M5 and M7
[[40, "M4", 0, 24], [50, "M5", 90, 24], [60, "M6", 0, 32], [70, "M7", 90, 32]].each do |number, name, angle, minimum|
  metal = input(number, 0).merged
  across = metal.width((20 * minimum + 1).nm, projection).with_angle(angle)
  even = (1..10).collect { |n| across.with_distance((2 * minimum * n).nm, (2 * minimum * n).nm + 1.dbu) }.inject(:+)
  even.output("#{name}.W.3",
    "#{name}.W.3 : Width across the track may not be an even multiple of #{minimum} nm (whole wires)")
end
