.. ===========================================================================
.. plan.rst : implementation plan, floorplan, clocking and budgets
.. ===========================================================================

==================================================
Chacora-ICP registration engine: implementation
==================================================

1 Design
========

The engine is the scan-to-map registration stage of an automotive
localization SoC. It aligns a lidar scan of up to 2,048 points with a local
map of up to 2,048 points by iterative closest point, with the map held as
an implicit kd-tree. The function is specified in the function document
and the ports and registers in the interface document.

The design is one top level, ``icp_top``, holding four instances of one
hardened tile, ``icp_tile``. Each tile holds a full replica of the map in
eight 256x64 SRAM banks and searches it with ``WALKERS`` walkers. The top
holds the scan in four 256x128 SRAMs, transforms and issues queries,
accumulates the pairs, solves the rigid update and holds the registers.

.. table:: Targets

   ============================  ==========================================
   Item                          Target
   ============================  ==========================================
   Process                       ASAP7
   Core clock                    900 MHz at SS, 0.63 V, 100 C, 5% OCV
   Register clock                450 MHz, clk divided by 2
   Scan shift                    100 MHz
   Size as placed                about 117,000 cells and 36 SRAM macros
   Tile                          about 25,000 cells, 8 banks of 256x64
   Top                           about 50,000 cells, 4 RAMs of 256x128
   Throughput                    at most 16 cycles per correspondence
                                 with three walkers a tile (12 with four)
   Static IR drop                2.5% per rail, 0.5% tile and 2.0% top
   SLVT share                    at most 25% of cells at each level
   ============================  ==========================================

2 Units
=======

2.1 Top
-------

The top is a pipeline from the stream port to the broadcast bus, and from
the result buses to the solver.

.. table:: Top units

   ==================  =========================================================
   Unit                Function
   ==================  =========================================================
   stream_in           stream input register, registered TREADY, load sequencer
   scan_store          four scan_ram, two points per word, pairs writes
   pose_transform      p' = R p + t, saturated to 16 bits with a range flag
   query_issue         broadcast issue register, query credits per tile
   bcast_station       broadcast station (west and east) with the tiles' reset
   result_station      result station per tile with both credit wires
   result_merge        one result FIFO per tile, round-robin to accumulate
   accumulate          pair count and 64-bit sums, p read by tag
   solver              Horn's method with Jacobi rotations, pose composition
   icp_control         idle, load and registration sequencing
   regfile             AXI4-Lite slave and registers on clk_lite, irq
   reset_sync          reset synchronizer and its timed output flop
   clock_gate          integrated clock gate with test enable
   ==================  =========================================================

The top's size was first planned at about 17,000 cells. The first
synthesis of the full RTL gave 50,370, most of them in the solver and the
accumulator's 64-bit sums, so the plan now counts about 50,000. The table
gives the synthesized netlist of the top by unit (cells before placement,
scan RAMs included), with no flop merged into a ROM read port (section 8.1).

.. table:: Top size by unit at synthesis

   ==================  ==========  ============
   Unit                Cells       Area (um2)
   ==================  ==========  ============
   solver              21,400      2,735
   accumulate          9,110       1,200
   pose_transform      7,095       898
   result_merge        4,736       1,050
   scan_store          2,284       5,760
   regfile             2,201       267
   query_issue         1,297       168
   result_station      4 x 176     4 x 29
   bcast_station       2 x 164     2 x 27
   icp_control         345         42
   stream_in           266         37
   icp_top (own)       19          3
   Total               49,785      12,322
   ==================  ==========  ============

The scan store's area is mostly its four RAMs (estimate, from the abstract
SRAM models).

2.2 Tile
--------

.. table:: Tile units

   ==================  =========================================================
   Unit                Function
   ==================  =========================================================
   tile_ingress        broadcast input register, map writes, configuration
   query_queue         8-entry query FIFO, credit pulse per freed slot
   walker              four-cycle visit loop, one per walker
   walker_stack        12 entries of node index and plane distance
   bank_xbar           walker-to-bank crossbar, round-robin per bank
   bank_ram            256x64 bank wrapper, eight per tile
   result_queue        result FIFO, result credits, output register
   ==================  =========================================================

3 Clocking
==========

``clk`` runs at 1.111 ns. ``clk_lite`` is ``clk`` divided by two outside
the block with rising edges aligned, and enters on its own port because
the host's AXI4-Lite master runs on the same divided clock. Paths between
the two clocks are timed at one core period and need no synchronizer. The
skew between the two ports is limited to 20 ps in the integration notes,
and that skew is added to the setup and hold uncertainty of every path
between the two clocks. Without it, a hold repair that leaves 5 ps of
slack would miss by 15 ps on the chip.

The ``clk`` tree runs along the spine as a trunk and balances the tiles'
insertion delay, read from the tile's timing model, against the top's own
registers. The ``clk_lite`` tree serves the register file only and is
balanced to the mean ``clk`` arrival within 30 ps.

Groups of registers that idle are clock gated: each walker, the
accumulator and the solver. Every gate is forced on while its domain's
reset is asserted, so that synchronous resets reach the gated registers,
and its test enable is ``scan_en``.

Every flip-flop is a scan flip-flop, so all logic uses synchronous resets.
The reset synchronizers are the only asynchronous flops. Each is followed
by an ordinary flop that drives the domain's resets, gate overrides and
ready gates, so that both edges of the reset are timed. ``scan_mode``
bypasses the synchronizers, which stay off the chains.

.. table:: Timing budgets

   ===============================  ===========================================
   Budget                           Figure
   ===============================  ===========================================
   clk period after uncertainty     1.111 - 0.033 = 1.078 ns
   clk_lite period after            2.222 - 0.033 = 2.189 ns
   clk to clk_lite paths            1.111 - 0.033 - 0.020 = 1.058 ns
   Bank read in one cycle           218 ps access (240 ps with the 10%
                                    derate of a typical-only view), 130 ps wire, 80 ps bank mux, 25 ps setup:
                                    about 475 ps, 600 ps spare for the
                                    coordinate differences
   AXI4-Stream                      0.5 ns in, 0.555 ns out, so the first and
                                    last registers stand beside the west edge
   AXI4-Lite and irq                0.9 ns in, 1.0 ns out against clk_lite
   ===============================  ===========================================

The distance stage would take about 1.2 ns at SS as a plain sum of three
17x17 squares. The coordinate differences are therefore registered at the
end of the read cycle, the squares are kept in carry-save form in the third
cycle, and the final add and the compare with the best distance are done in
the fourth.

4 Buses
=======

The 80-bit broadcast bus carries map nodes, configuration words and
queries from the top's issue register to every tile. Each tile returns an
84-bit result bus. Credits run the other way on one wire each. Every path
has exactly one station, so every tile sees the same latency and each
bound keeps one cycle in hand.

.. table:: Stations and latencies

   =========  ==========================================  ======  =====
   Path       Registers                                   Cycles  Bound
   =========  ==========================================  ======  =====
   Broadcast  issue, station, tile input                  2       3
   Result     tile output, station, merge FIFO write      2       3
   Map write  stream input, issue, station, tile input,   4       5
              bank write
   =========  ==========================================  ======  =====

The query queue and the merge FIFO each hold 8 entries. A credit makes a
round trip of the data path and the credit path, 2 cycles each plus one
cycle in each counter, so 6 cycles. A tile whose queries all take 32
visits needs a query about every 43 cycles, so 8 credits keep every walker
busy with margin. A change in the number of stations changes the credit
depths and the drain, and is a change of architecture.

About 340 bus wires pass the neck beside the notch to reach the east pair.
The spine is 39.6 um tall, which gives 825 horizontal tracks on M4 and 619
on M6, about 1,440 in all, so no feedthrough and no route over the tiles is
planned.

5 Floorplan
===========

5.1 Outline
-----------

The die is a rectangle of about 2.2:1 with a notch in the middle of the
east edge, a fifth of the width deep and a fifth of the height tall, which
holds the safety island's lockstep core. The notch is a hard blockage on
every layer and carries no pins. The four tiles sit in two mirrored pairs
north and south of an east-west spine, and the east pair flanks the notch.
All ports are on the west edge.

.. table:: First-cut floorplan

   =======================  ==================================================
   Item                     First cut
   =======================  ==================================================
   Die                      435 x 198 um
   Notch                    x 348 to 435, y 79.2 to 118.8
   Spine                    y 79.2 to 118.8, west strip to the notch
   Tile                     179 x 77 um
   u_tile_nw                R0 at (62, 118.8)
   u_tile_sw                MX at (62, 2.2)
   u_tile_ne                R0 at (253, 118.8)
   u_tile_se                MX at (253, 2.2)
   Channel, west to east    12 um
   West strip               x 0 to 62, four scan RAMs in two facing columns
   =======================  ==================================================

The first cut is resized after the first synthesis, so that the placed
tile reaches 52% utilization. Utilization is standard-cell area, taps
included and fill excluded, over the area of the placement rows.

5.2 Tile
--------

The eight banks stand in one row along the tile's north edge as four
facing pairs (left bank MY, right bank R0). An 11.4 um pin channel inside
each pair leads south into a walker band of about 34 um. The walkers sit around
the tile's middle and each half of the bank row has its own read-data
multiplexer, so that one 48-bit bus per walker crosses the middle. Each
SRAM input needs room for about five hold buffers in its pin channel.

All tile pins lie on the south edge within 90 um of its west end. The north
tiles are placed R0 and the south tiles MX, so that every pin edge faces
the spine and the pin order along it is kept.

5.3 Spine
---------

The spine is filled from west to east along the data flow:
``query_issue`` at the west end, the west stations beside the west tiles'
pins, and ``result_merge``, ``accumulate`` and ``solver`` between the pairs
and in the neck beside the east stations. ``stream_in``, the scan store's
logic, ``regfile``, ``icp_control`` and ``pose_transform`` sit in the west
strip between the RAM columns, beside the RAM pins and the west-edge ports;
in the spine the last three crowded the west tiles' pins, where the top's
global routing overflowed (design review R26). The two RAMs of each column stand
12 um apart at the spine's height, so that the nets between the strip and
the spine, and the west-edge ports, cross the RAM columns on M2 and M4 as
well as M6. No span between tiles is left as an empty channel wider
than 12 um. The west-edge pins stand on M6, because the RAM columns behind
them block M1 to M4.

5.4 Outline at RTL freeze
-------------------------

The RTL is frozen at commit 62bf309, the last change to rtl/ (the
register file reads one sum at a time, design review R25). One later change
followed: the solver returns the pose one word a cycle and keeps its own
copy of it (design review R26, from the top's global routing report).

The tile's outline is drawn from the die. Its area follows from the
netlist at 52% utilization (about 14,200 um2), and its width is the one
that puts the die at 2.2:1 with the west strip, the channel and the spine
a fifth of the die's height. With the die width 76.2 + 2w and the height
2.5h + 5.4 (um), and wh the tile's area A, the width solves
2w^2 + 64.3w - 5.5A = 0. The extra width over the first outline goes to
the four pin channels between facing banks (11.4 um, from 8 um), whose rows
hold the banks' repair and hold buffers. The walker band is 34.1 um tall.
The outline is rounded up to whole row pairs, so the die comes out at
2.18:1.

.. table:: Outline at RTL freeze

   =======================  ==================================================
   Item                     Frozen
   =======================  ==================================================
   Tile                     181.440 x 78.300 um (14,207 um2)
   Die                      438.912 x 200.880 um (88,170 um2, 2.18:1)
   Notch                    x 351.108 to 438.912, y 80.46 to 120.42
   Spine                    y 80.46 to 120.42
   u_tile_nw                R0 at (62.208, 120.42)
   u_tile_sw                MX at (62.208, 2.16)
   u_tile_ne                R0 at (255.312, 120.42)
   u_tile_se                MX at (255.312, 2.16)
   Channel, west to east    11.664 um
   =======================  ==================================================

The first routed outline (tile 168.048 x 84.240 um, die 412.128 x
216.000 um) came out at 1.91:1, because the three-walker tile was taller
than the first cut. It was replaced by the one above.

5.5 Top outline for routing
---------------------------

The tile of section 5.4 stands unchanged. On the die of that table the
spine was a fifth of the height (39.96 um) and the top's cells filled 64%
of its rows after the clock trees, with 85 to 90% in the 10 um windows of
the result merge's FIFO registers and of the solver; detailed routing did
not converge there. The top therefore draws its spine taller than the
notch, from the die's edge margins and a slightly taller die:

- the tiles stand 1.08 um inside the north, south and east die edges, in
  place of 2.16 um;
- the spine is 44.28 um (164 rows) tall; the notch stays a fifth of the
  die's height, centred on the spine, and the spine's rows run on for
  1.89 um above and below it;
- the west strip is 67 um wide, which keeps the die at 2.18:1, and the
  channel between the RAM columns takes the extra width (29 um).

.. table:: Top outline for routing

   =======================  ==================================================
   Item                     Value
   =======================  ==================================================
   Die                      442.584 x 203.040 um (89,862 um2, 2.18:1)
   Notch                    x 354.078 to 442.584, y 81.27 to 121.77
                            (0.200 of the width, 0.199 of the height)
   Spine                    y 79.38 to 123.66
   u_tile_nw                R0 at (66.960, 123.66)
   u_tile_sw                MX at (66.960, 1.08)
   u_tile_ne                R0 at (260.064, 123.66)
   u_tile_se                MX at (260.064, 1.08)
   Channel, west to east    11.664 um
   West strip               x 0 to 66.96
   =======================  ==================================================

The die stays within the locked die area (86,300 to 91,700 um2). The
tile's floorplan script still derives its width from the outline of
section 5.4 (a 62 um strip, 2.16 um margins and the spine a fifth of the
height); the tile was not drawn again for the top's change.

6 Power
=======

Tiles route signals on M1 to M5 and the top on M1 to M7. M8 and M9 carry
power. The tile has rails on M1 and M2 and vertical straps on M5, which
also join the banks' M4 supply bars. Its supply pins are the M5 straps.
The top adds M5 straps in the spine and west strip and a mesh on M8 and
M9, and drops to the tiles' M5 straps by via stacks through M6 and M7.

The SRAMs alone draw about 150 mW (4 mW for each of 32 banks and 6 mW for
each of 4 scan RAMs), over 2 W/mm2, so the static drop of 2.5% is shared
out as 0.5% in the tile and 2.0% at the top. The top is fed from a bump
grid of at most 40 um pitch, each bump a pad-width source on the M9 straps.
These SRAM figures are estimates, because the macros are abstract.

7 Scan
======

The tile has four chains and the top four of its own (three on ``clk``,
one on ``clk_lite``), so the top has 20 scan inputs and outputs. Chains
never mix clocks and are ordered by placement. The ASAP7 scan flop SDFH has
only an inverted output, so the chains invert. The flow uses one SDC with
``scan_en`` and ``scan_mode`` free, so that shift and functional paths are
repaired together. Sign-off applies each mode's case analysis.

8 Verification and sign-off
===========================

The Python reference model is bit-exact with the function document. The
top-level testbench is self-checking against the model and tests the tile
where it stands. Sign-off is the installed ``signoff`` command, configured
in signoff/ for each level. The project's own scripts cover scan shift
through every chain, a four-state reset simulation, flat timing of both
levels with extracted parasitics, the bus plan's register count, the
floorplan and scan rules, and the targets that the command does not
measure.

8.1 Synthesis for the proof against the RTL
-------------------------------------------

Synthesis of the top keeps every RTL register. Yosys would merge the
solver's program counter into the microprogram ROM as its address flop and
rebuild the read port with 60 flops on the ROM word, and none of those has
a partner in the RTL. Both synthesis passes therefore run with ``-nordff``.
The netlist is 585 cells smaller with it, and the proof matches all 9,000
registers. The four-state reset simulation runs on the RTL as elaborated by
Yosys, because Icarus does not compile the RTL's array parameters and
variable indices on the outer dimension of packed arrays.

