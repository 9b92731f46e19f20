.. ===========================================================================
.. top_supply_pads.rst : the top's supply via pads on the scan RAMs, the own
..                       deck's M6 and M7 widths, and the top built again on
..                       the tile of 6111d14
.. ===========================================================================

=====================================================
The top's supply via pads and its layout on the tile
=====================================================

1 The top's pads on the scan RAMs
=================================

The top's power grid joins the M4 supply bars of the four scan RAMs
(``u_scan_store/g_ram[0..3].u_ram.u_macro``, fakeram_256x128) to its M5
straps (grid ``ram`` in flow/top/pdn.tcl, ``add_pdn_connect -layers {M4
M5}``). pdngen draws each V4 array's M4 at the height of the shape that
it lands on, and the kit's fakeram_256x128 view draws its M4 supply bars
96 nm tall (VDD at y 0.384 to 0.480 um, and so on), so the grid holds
5,256 instances of VIA45_1_8_58_58 whose M4 pad is 504 x 96 nm: 96 nm is
an even multiple of the 24 nm minimum, which M4.W.3 of the ASAP7 design
rule manual (section 3.14) forbids across the track. It is the cause of
the tile's 110 pads (runs/metal_edges.rst, section 6), which only the
tile's finish stage narrowed. The pads are 504 nm long, over the 481 nm
up to which the flow's deck measures M4.W.3, so that deck can't see
them; sign-off's drc did not read them either.

The grid has not changed since before release 1.0, so every release's
top GDS holds these places.

Measured on the checkout's build of the top's pdn stage (pdn.odb of the
top on the tile views of 6111d14; the scan RAMs' part of the grid does
not depend on the tile's layout), written as DEF by OpenROAD and
streamed by flow/top/gds.py:

.. code-block:: text

   GDS                                  deck                         markers       wall   peak RSS
   pdn.odb as built                     own deck of 3817ea5          5,256 M4.W.3  79 s   1.4 GB
   pdn.odb as built                     own deck of 888a4dd          5,256 M4.W.3
   pdn.odb with narrow_m4_supply_vias   own deck of 888a4dd          none          88 s   1.4 GB

The first marker lies at x 48.888 to 49.392 um, y 190.464 to 190.560
um, over ``g_ram[3]``. ``narrow_m4_supply_vias`` changed one via kind,
VIA45_1_8_58_58.

2 One rule at both levels (commit 888a4dd)
==========================================

flow/supply_vias.tcl holds the rule, and the finish stages of the tile
and of the top both source it: a generated via whose bottom layer is M4
and whose M4 is wider than the minimum across the track gets no M4
enclosure across the track, so its pad is the cut's 24 nm and still lies
on the bar; along the track the enclosure stays. A via with more than one
row of cuts, or cuts of another height, stops the stage. The rule acts on
the via definitions after routing; it takes metal away from supply pads
and adds none, so no wire's spacing to them shrinks.

3 M6 and M7 in the own deck (commit 888a4dd)
============================================

M6.W.3 and M7.W.3 forbid a width across the track of an even multiple
of the 32 nm minimum. The flow's deck measures them on pieces shorter
than 641 nm, and the own deck measured M4 and M5 only. The own deck now
measures the width across the track of whole M6 and M7 wires, 64, 128,
... 640 nm (the range of the flow's deck), horizontal M6 and vertical M7
as the kit's tracks run.

``make check-metal-edges-deck`` plants, besides the earlier ten faults, a
3 um M6 wire 64 nm tall, a 3 um M7 wire 128 nm wide and a 504 x 96 nm M4
pad like the scan RAMs'; the clean layout draws them at 160, 160 and 24
nm. With the deck of 3817ea5 the test fails (``the report declares no
rule ['M6.W.3', 'M7.W.3']``); with the deck of 888a4dd it passes, each
of the 13 faults reported once by its rule and nothing on the clean
layout (8 s).

4 The layout run at 888a4dd
===========================

In the checkout's build, whose stages to the top's global route had
been built on the tile views of 6111d14 (digest of the LEF and the slow
and fast views unchanged, so the content stamps reuse them):

- ``make tile-route`` (the route stage's script changed in comments at
  e4e3c78): 5,172 s wall, run at low priority beside the top's route;
  0 violations, setup 26.0 ps and hold 10.0 ps at global routing.
- ``make tile-handoff``: finish 76 s (``VIA45_1_3_58_58`` narrowed, setup
  +13.6 ps, hold +6.7 ps extracted), GDS and three views. final.def,
  final.v, the LEF, final.gds and the slow, typical and fast views are
  byte for byte those of 6111d14.
- ``make signoff-run-icp_tile`` on that build with the deck of 888a4dd
  (19:11 to 19:58 UTC, beside the top's ECO):

  .. code-block:: text

     PASS  drc          4 of 4 items passed, 2629 s
           note: the deck ran on 36 of the die's 152 windows; --seed draws others
           note: 25111 markers lie in 13 rules that stock blocks break too, and are not judged
     PASS  lvs 7 of 7, routing 6 of 6, slack 36 of 36, electrical 13 of 13, gatesim 22 of 22,
           mutants 2 of 2, record 16 of 16
     figures: setup_slack_ns=0.013584 hold_slack_ns=0.007548 cell_area_um2=4204.3
       wire_length_um=2.0733e+05 power_mw=61.729
     SIGNOFF PASS icp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Power and the slack of paths through the banks rest on the abstract
  SRAM views: estimates.
- ``make top-route``: detailed routing from grt.odb, 4,869 s, 0
  violations; setup +1.2 ps, hold -9.5 ps on the global routes'
  estimate, before the ECO's hold repair.
- ``make top-gds`` (ECO, second ECO, finish, GDS) was started at 19:11
  UTC and had not ended when these records were written.

Figures in runs/runs.csv, rows of 888a4dd.

5 What was not run
==================

- The top's ECO, second ECO, finish and GDS, its sign-off run, flat
  timing, the own deck on the top's final GDS, ``make handoff`` and
  ``make signoff`` from an empty build. So no top GDS with the narrowed
  pads exists yet, and the top's sign-off of record stays release 1.2's.
- The kit's deck on every window of either level. Sign-off's drc cuts
  the die into 10 um windows (152 in the tile, 945 in the top) and runs
  the deck flat on a draw of them (36 in the tile); in the tile's run of
  6111d14 one window took about 10 minutes beside the other checks, so
  every window of the top would take about 11 h on 14 cores. The deck as
  the flow runs it (deep, 8 threads) on the whole tile GDS of 6111d14
  had reached line 186 of the deck after 33 minutes at 9.3 GB and was
  stopped, since beside the top's route and the tile's route the machine
  had 3 GB left. Nothing was measured by it.
