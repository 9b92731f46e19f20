.. ===========================================================================
.. metal_edges.rst : the bank clock trunk's width, and the own deck for the
..                   gaps at short edges and the widths of wide wires
.. ===========================================================================

=====================================
Wire widths and gaps at short edges
=====================================

1 The faults
============

The tile's GDS of releases 1.1 and 1.2 breaks a rule of the ASAP7 design
rule manual that sign-off did not report: M4.W.3, an M4 width across the
track that is an even multiple of the 24 nm minimum, at (41.889, 2.604)
um. The tile's detailed route gave the bank clock trunk (the net from
``bank_clock_root`` beside the clk pin to the four bank pair buffers) a
non-default rule of double width and spacing on M4 and M5, so the trunk
was 48 nm wide over its whole length. That breaks M4.W.3 and M5.W.3
(section 3.14 of the manual) everywhere, and M4.W.4, a wire spanning an
even number of tracks; the technology LEF's width table lists only 24,
120, 216 nm and up. The trunk's root end lies at that place: on the
routes below its wire goes up from the root at (42.09, 2.60) um to M5.

Sign-off's drc check runs the flow's KLayout deck on 36 windows of the
tile, and the deck's M4.W.3 and M5.W.3 measure only pieces shorter than
481 nm along the track. The deck also misses gaps at short edges. For M1
to M3 it keeps a spacing marker only if no edge of another length class
touches the marker, and the marker between two wire ends touches the
wires' long sides at its corners. Run by hand on a planted layout (flat,
``klayout -b -r asap7.lydrc``), it gave no marker for two M2 ends 20 nm
apart (M2.S.4, 31 nm), an M2 end 20 nm from a long side (M2.S.2, 25 nm),
two M2 ends 28 nm apart, or two M3 ends 20 nm apart.

2 The own deck (commits b67107b, 5c0ab05, 2f9cd67)
==================================================

``signoff/decks/metal_edges.drc`` is named in ``decks.own`` of both
sign-off configurations, and sign-off's drc check runs it on the whole
GDS; its items are ``own/metal_edges/RULE``. It measures:

- on M2 and M3, the gap between two edges that face each other, by their
  lengths: S.2 (an edge of at most 36 nm to one over 36 nm, 25 nm), S.3
  (two of 24 to 36 nm, 27 nm), S.4 (two under 24 nm, 31 nm) and S.5 (one
  of 24 to 36 nm and one under 24 nm, 31 nm), from section 3.12;
- on M4 and M5, the width across the track of every wire, long or short:
  48, 96, ... 480 nm break W.3.

M1 is left out: it holds the kit's cells, whose own tips break these
rules, and the rails. The deck runs flat; in deep mode a fault inside a
via cell was one marker for all its instances.

``make check-metal-edges-deck`` (tests/decks/run_metal_edges.py, also a
step of CI's flow lane) plants one fault of each of the ten rules 5 nm
short of its value, and the same shapes at the values. The deck reports
each fault once and nothing on the clean layout (PASS). Its first run
failed, when the report's path was relative and KLayout could not write
it.

3 The trunk's rule
==================

Each variant was routed from the same cts.odb (the tile's stages to the
clock tree are unchanged) and extracted by the tile's finish stage. Slack
at SS after extraction; slew at the far pair buffer's input at SS.

.. code-block:: text

   trunk rule on M4 and M5            setup margin   global route   extracted      far buffer
                                      at global rt   setup          setup / hold   slew
   120 nm, 72 nm spacing (13e5692)    15 ps          16.8 ps        -23.8 / -0.9   not read
   24 nm, 72 nm spacing (scratch)     15 ps          15.6 ps         -2.0 / 6.3    128 ps
   no rule (scratch)                  15 ps          15.2 ps         +1.5 / 3.2    388 ps
   24 nm, 72 nm spacing (scratch)     20 ps          20.1 ps         +2.7 / 7.4
   24 nm, 72 nm spacing (2f9cd67)     25 ps          26.0 ps        +13.6 / 6.7    132 ps

The 120 nm trunk, the LEF's next legal width, did not fit between the
supply via pads under the M5 straps (0.27 um apart, and a wide wire asks
72 nm of spacing): it dropped to M2 and M3 at every strap, with 105
resistor segments summing to 5.5 kohm and 23.6 fF, and its banks were
clocked late (bank 7's clk at 243 ps), leaving the read path from bank 7
to walker 0 at -23.8 ps. With no rule the trunk's far end read 388 ps of
slew against 320, as the earlier route had read 390. At the default width
with three times the default spacing it kept to M4 and read 128 to 132
ps. The step from the global routes' estimate to the extraction after
detailed routing cost 15.1 ps on release 1.0's route, 13.7 and 17.6 on
the two scratch routes at margin 15, and 17.4 and 12.4 at margins 20 and
25; with 15 ps kept, the tile ended at -2.0 ps on a walker path, so the
stage now keeps 25. Tile setup at sign-off was +1.3 ps at releases 1.0
to 1.2.

4 The tile at 2f9cd67
=====================

``make tile-handoff`` in the checkout's build, started at 00:25 UTC: the
stages to the clock tree had been built at 13e5692 with the same inputs;
route 2,302 s (0 violations), finish 62 s, GDS and three views. Figures in
runs/runs.csv (rows of 2f9cd67).

The own deck on that GDS (flat, 18 s): no marker on M2 or M3, and 110 on
M4 (M4.W.3). Each is the M4 of a three-cut V4 array from an M5 strap onto
a bank's supply bar, 184 x 96 nm, at x 45.65 to 46.14 um: pdngen draws
the via's M4 at the height of the bar, and the kit's fakeram_256x64 view
draws its supply bars 96 nm tall. The same 110 were on the scratch routes
and on the 120 nm trunk's GDS. ``add_pdn_connect -fixed_vias VIA45`` on
the bank grid (scratch, pdn stage only) left pdngen's vias as they were
(111 VIA45_1_3_58_58 in the DEF, as before). The 110 markers stand in
signoff/pending as a miss that rests on the abstract SRAM view.

5 The tile's sign-off at 2f9cd67
================================

``make signoff-run-icp_tile`` on that build, with the row of section 4
in signoff/pending (beside the top's flow, started at 01:06 UTC):

.. code-block:: text

   OPEN  drc          4 of 5 items passed
         fail own/metal_edges/M4.W.3: 110 of 'M4.W.3 : Width across the track may not be an
           even multiple of 24 nm (whole wires)' at (45.74, 57.46) in icp_tile, (46.05, 57.46)
           in icp_tile, (45.74, 74.35) in icp_tile and 107 more [open: ...]
         note: the deck ran on 36 of the die's 152 windows; --seed draws others
   PASS  lvs 7 of 7, routing 6 of 6, slack 36 of 36, electrical 13 of 13, record 16 of 16
   figures: setup_slack_ns=0.013584 hold_slack_ns=0.007548 cell_area_um2=4204.3
     wire_length_um=2.0733e+05 power_mw=61.729
   SIGNOFF OPEN icp_tile (not signed off): 28 passed; open: drc; not applicable: frozen,
     antenna, rebuilt, levels, faults

``make check-rules-icp_tile`` on its placed database: 10 rules, 0 failed.
Power and the slack of paths through the banks rest on the abstract SRAM
views: estimates.

6 The supply vias onto the banks (commit 6111d14)
=================================================

pdngen's V4 arrays from the M5 straps onto the banks' supply bars were
generated with an M4 enclosure of 22 nm along the track and 36 nm across
it (one row of three 24 nm cuts), so their M4 was the bar's 96 nm. The
tile's finish stage now sets the enclosure across the track to 0 for any
generated via whose bottom layer is M4 and whose M4 is not the minimum
width: the pad is the cut's 24 nm, as in the kit's VIA45 and in
pdngen's other V4 arrays (VIA45_1_8_58_58: 11 and 0 nm), and it still
lies on the bar. Only VIA45_1_3_58_58 was changed. The stage stops if
such a via has more than one row of cuts or cuts of another height.

A scratch run of the changed finish stage on 2f9cd67's route.odb gave
the same LEF abstract and netlist, and a SPEF that differs only in its
``*DATE`` line; the own deck found no marker on its GDS. The finish,
GDS and view stages were then run by ``make tile-handoff`` in the
checkout's build (01:52 to 01:54 UTC; finish 73 s, setup +13.6 ps and
hold +6.7 ps extracted, as before).

``make signoff-run-icp_tile`` on that build (01:57 to 02:33 UTC):

.. code-block:: text

   PASS  drc          4 of 4 items passed
         note: the deck ran on 36 of the die's 152 windows; --seed draws others
         note: 25111 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  routing 6 of 6, lvs 7 of 7, slack 36 of 36, electrical 13 of 13, clocks 10 of 10,
         ir 2 of 2, power 3 of 3, record 16 of 16
   figures: setup_slack_ns=0.013584 hold_slack_ns=0.007548 cell_area_um2=4204.3
     wire_length_um=2.0733e+05 power_mw=61.729
   SIGNOFF PASS icp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/icp_tile.toml --only drc --seed 4`` on the same GDS,
another draw of 36 windows, with the own deck: PASS, 4 of 4 items. The
row for the 110 pads left signoff/pending with this change.

The tile's picture, runs/icp_tile_final.png, is of this build (make
tile-picture TILE_PICTURE_STAGE=final; the picture.tcl script writes no
file that exists, so the old one was removed first).

7 What was not run
==================

- icp_top on this tile. The tile's LEF and its slow and fast views are
  the same at 2f9cd67 and 6111d14, but its layout and timing differ
  from release 1.2's (setup +13.6 against +1.3 ps), so the top's flow (about 4.5 h) and its sign-off must run again; a
  ``make top-gds`` on this build was started at 02:38 UTC and had not
  ended when these records were written.
- The own deck on any icp_top GDS, and therefore its run time there.
- ``make signoff`` from an empty build and ``make handoff`` at HEAD.
  ``make ci`` from a fresh clone of 1a66d27 (.ci/run, empty HOME and
  environment, 02:40 to 03:18 UTC): 13 of 13 steps passed in 2,308 s,
  check-metal-edges-deck among them; the top's route run in the build
  was held stopped meanwhile.
- The flow's deck on the whole tile: sign-off ran it on two draws of 36
  of the 152 windows.
