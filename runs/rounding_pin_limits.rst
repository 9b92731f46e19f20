.. ===========================================================================
.. rounding_pin_limits.rst : solver rounding mend, block pin limits, their runs
.. ===========================================================================

====================
Releases 1.1 and 1.2
====================

1 What changed
==============

Two faults of release 1.0 were mended at their cause, and both levels
were laid out again from their sources.

Horn's matrix was rounded with a fixed 2^29 instead of 2^(s_N - 1)
(Function, section 7.4). The head word of each Horn write chain (ROM
words 29 and 39) carried SHIFT_30, and the datapath takes a word's
rounding constant from that word's own shift, while the chain's last word
shifts by s_N. So N' was sat((N + 2^29) >> s_N): a zero covariance gave
2^29 in every entry and a saturated pose that is not a rotation, and a
small one turned the pose. The program generator now gives the head of
every rounded chain the shift of the word that ends it, and its chain
check refuses a program in which the two differ (commit 7c9c836). The
cycle counts are unchanged.

Nothing judged slew or load at the tile's pins. write_timing_model gives
a view no pin limits, so the top's repair and its electrical check saw
neither the slew that the top delivers to the 4 x 74 read tile inputs
nor the load on the 4 x 89 tile outputs, and icp_top's own views had the
same gap. Each view session now writes its ports' nets and cell pins,
and flow/handoff/view_limits.py puts on each read input the tightest
max_transition of the cell pins that it drives inside, and on each
output its driver's max_capacitance less the wire and pin load inside
(commit fd708e9). On the tile:

.. code-block:: text

   view_limits: 17 unread inputs without a limit
   view_limits: max_transition on 74 pins, 320.00 to 320.00
   view_limits: max_capacitance on 89 pins, 91.72 to 184.21

Every input that the tile reads drives a cell pin with ASAP7's 320 ps
limit, so all 74 limits are 320 ps. The 17 unread inputs (bits of the
broadcast bus that the tile ignores) carry none. view_limits.py fails on
a cell pin missing from the Liberty, on a port net missing from the SPEF
and on a port without a pin group in the view. Each was seen on a bad
input made from the tile's final files (a master renamed in the port
table, a renamed D_NET, a renamed pin group):

.. code-block:: text

   view_limits: FAIL no Liberty pin NOCELL_X/Y
   view_limits: FAIL bad4.spef: no parasitics for 1 port nets, such as scan_out_net_2
   view_limits: FAIL bad3.lib: 1 ports without a pin group, such as res_out[83]

The ECO stage's detailed routing can stop with DRT-1231 on a pin that
the ECO did not touch (runs/top_closure.rst, section 30). A session that
meets it now writes the named pins to eco_no_access.txt and stops, and
make runs up to three sessions, each of which mirrors those cells on
their sites before it routes (commit fd708e9).

2 Tests that fail before the mends
==================================

The bench's new run ``exact`` states its expected words from the Function
specification, not from the model. With the ROM of commit a6dbf91 in a
scratch copy of the RTL it failed:

.. code-block:: text

   MISMATCH at 4380.8 ns: step 0 POSE_R00 to POSE_T2 read 9362f9cc f1bfb239 7fffffff 7fffffff
     971f8c3f 12622209 0e404dc7 7fffffff b779c38a fee23e4d 00f1916a 00d9b0c1, expected 40000000
     00000000 ... 00000000
   MISMATCH at 9413.7 ns: STATUS after registration (0x004) read 0x00000004, expected 0x00000024
   MISMATCH at 9458.1 ns: SOLVE_CYCLES (0x038) read 0x00000d7a, expected 0x00000cd0
   MISMATCH at 14748.7 ns: step 2 POSE_R00 to POSE_T2 read 3ffffffe ffff14bf 00009b84 ...
   BENCH FAIL: 5 mismatches in test exact

On the mended ROM every run of the top's bench passes (16 of 16 items).
The eleven older case files take the mended model's poses. Two of them,
maps and burst, had expected the faulty pose of a one-point map, so the
bench had been holding the design to the fault.

The model's self-check now holds model.solver against an integer solve
written directly from sections 7.3 to 7.9 (805 checks). With the
generator's rounding mend undone in a scratch script it failed 467 of
them, for example:

.. code-block:: text

   FAIL  solver, every pair on one point (M = 0): case 0, 556 pairs, gap 0, s_N 0: ...
         word 0 model -1822230068 reference 1073741824, word 1 model -239095239 reference 0
   FAIL  solver, random sets and poses                    200 checks   134 failed
   FAIL  solver, 3 to 8 exact pairs, s_M = 0              360 checks   180 failed

With the mend, the top's mutant run left a new survivor: the divider's
overflow flag held at 0 after start (solver_divider.sv, line 80). The
faulty rounding had saturated translations in several cases, and no case
of the mended bench overflowed the divider. A fourth step of the exact
run (commit 6b659d8, after the run of section 3) shifts the pose 32,767
units east so that (SQ - SP) / n is 33,500 units, which saturates to
0x7FFFFFFF. The top's ``signoff run --only mutants`` on that bench caught
28 of 30 and 20 of 20, the survivors being the two argued equivalent in
runs/bench_mutants.rst, and its bench passed 16 of 16.

3 The run
=========

Commit 7c9c836 was cloned into an empty folder on this machine (15
cores, 47 GB) and ``make tile-gds`` built the tile to its GDS. The clone
was then brought to commit fd708e9 and ``make signoff`` was run there
with no variable set. The tile's stages from synthesis to GDS have the
same inputs at both commits, so make kept them and started with the
tile's views. Thread counts are the ones that the scripts pin.

.. code-block:: text

   level     stage                     s      min
   icp_tile  synthesis                21      0.4   at 7c9c836
   icp_tile  placement               526      8.8   at 7c9c836
   icp_tile  routing               2,786     46.4   at 7c9c836
   icp_tile  views, SS/TT/FF          76      1.3   with pin limits
   icp_top   synthesis                73      1.2
   icp_top   placement             1,543     25.7
   icp_top   clock trees             391      6.5
   icp_top   global routing          429      7.2   overflow 0, setup -0.8 ps, hold -0.6 ps
   icp_top   detailed routing      3,977     66.3   0 violations after iteration 9
   icp_top   ECO                   5,198     86.6   two sessions, see below
   icp_top   final database          268      4.5
   step      top-gds              12,106    201.8   PASS

Detailed routing went 39,292, 13,552, 12,178, 1,026, 235, 35, 6, 5, 5
and 0. The ECO's first session stopped 15 minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_solver/s\[24\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_solver/sending_reg/SE does not have access point
   eco: pins without access point: 2 (written to .../eco_no_access.txt for the next session)

The second mirrored both registers and routed the 1,018 changed nets to
zero after iteration 7 (11,704, 1,220, 866, 66, 20, 19, 19, 0), with
setup +11.0 ps and hold -2.2 ps by the flow's own two-corner estimate.

4 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS icp_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL icp_top (not signed off): 27 passed; failed: slack, clocks, record;
     not applicable: lock, frozen, antenna, faults
   figures: synth_cells=49716 cell_area_um2=8650.4 wire_length_um=6.259e+05 power_mw=290.01
     setup_slack_ns=0.010967 hold_slack_ns=-0.000824
   11 passed, 3 failed   (make signoff: the top's run, flat timing and the clock balance)

   FAIL  slack  40 of 42 items passed
     fail hold/func/FF: -0.000824 ns (at least 0), u_accumulate/residual_q[30]_reg/QN to
       u_accumulate/residual[30]_reg/D; 1 of 18595 endpoints miss, by 0.000824 ns in all
     fail hold/shift/FF: the same path
   FAIL  clocks  14 of 16 items passed
     fail slew/func/TT: 71.048 ps (at most 60), u_accumulate/residual[1]_reg/CLK; 13 of 8935 pins over
     fail slew/shift/TT: the same pins
   FAIL  record  16 of 17 items passed
     fail wire_length_um: 6.259e+05, recorded as 6.4055e+05 (within 1.28e+04)

The tile's figures are those of release 1.0 (setup +1.3 ps, hold +7.7
ps, 61.7 mW, IR 0.41%), as its layout is the same. At the top the
electrical check, which now reads the tile pins' limits, passed at every
corner and mode (13 of 13 items), and so did routing, DRC, LVS, IR drop,
power (290.0 mW, an estimate), bench, coverage, gate-level simulation
and mutants (27 of 30 and 20 of 20, before the bench step of section 2).
The record check fails because the wire length moved 2.3% from release
1.0's, and runs/signoff.csv was not renewed for a run that does not pass.
The run started at 23:10 and ended at 03:41 UTC.

The project's own checks on the same build:

.. code-block:: text

   SCAN PASS (both levels), SLVT PASS, PORT BUDGETS PASS, bus report, rules of both levels,
   bus latency and the elaborated four-state reset run: pass
   func   fast   hold        -0.8 ps      FLAT FAIL: 2 problems
   slow   u_tile_nw reg   mean - top clk mean   -35.3 ps, bound 33 ps: FAIL
   slow   u_tile_sw reg   mean - top clk mean   -37.3 ps, bound 33 ps: FAIL

5 Causes
========

The hold miss lies inside the top, between two gated branches of the
accumulator's clock. The launch register is clocked from the ring
clock's leaf at 280.1 ps at FF, the capture register from the hold
clock's leaf at 343.9 ps, and the data path takes 51.2 ps. The ECO's
hold repair ended at +5.1 ps on its estimate. Its clock rule had moved
15 of the accumulator's port registers onto the hold clock's branch net
(clknet_3_2__leaf, now 21 loads and 35.4 fF), and once that net was
routed again the leaves below it, which clock the capture register,
came out later than the repair saw them. The same 15 registers now hang
on that branch net's routed wire, and 13 of them read 71.0 ps of clock
slew at TT against 60 ps. Both misses thus come from the clock rule's
move: hold repair judged the changed branch net on an estimate that came
out short of its routed wire, and nothing in the ECO judges that net's
clock slew before routing.

The clock balance: the clock tree stage ended with the tiles' registers
17.2 ps ahead of the top's at its estimate, inside its window of 8 +- 10
ps, so it added no stage. Extracted, the gap at SS is 27.0 to 37.3 ps,
the west tiles furthest ahead; at FF it is -13.5 to +6.7 ps. Release 1.0
read -14.8 to -3.3 ps at SS.

6 What was not run, and what stays open
=======================================

- No hold ECO on the routed database was run for the 0.8 ps, and the
  tree stage was not run again for the balance. Both need a run of the
  top's flow from the ECO or from the clock trees, and the top's
  sign-off after it.
- The top's sign-off run of this build did not reach SIGNOFF PASS, so
  release 1.0 stays the signed-off design, with the rounding fault.
- The accuracy, throughput and interface figures of the documents were
  measured on the RTL and the model, not on this layout.
- ``make handoff`` was not run on this build, so icp_top's views with
  pin limits were not built or read back.
- The top's electrical check was not seen to fail on a layout with a slow
  tile pin. A first scratch layout swapped the BUFx6f that drives
  u_tile_se/res_credit for an INVxp33 with its wires kept (494 ps at the
  pin by OpenSTA on the flow's SPEF), but sign-off's own extraction lost
  the driver, whose pin no longer met the wire (the net's ``*CONN`` held
  only the tile pin), so the check passed with and without the limits
  and judged nothing. A second moved that buffer 280 um west and routed
  its two nets again, but the router's iterations on the whole top took
  about 20 minutes each, and the run was stopped for time after
  iteration 0 (239 violations). Neither scratch layout is in the
  repository.

7 The ECO's clock rules mended (commit 3577f77)
===============================================

The run of sections 3 to 5 was read again on its routed database
(route.odb and route.spef of the clean checkout of fd708e9), in scratch
sessions that loaded one corner each.

Why the ECO moved 15 accumulator registers: its trace of port registers
walks from each port through buffers and inverters on nets of at most 16
loads, and counted any register pin that it reached but CLK. The leaves
of the scan-enable tree have 16 loads or fewer, so the registers on one
of them (net28601, reached at SE) counted as port registers of an input.
The trace held 117 registers of clk; sign-off's clocks check counts 58,
and holds scan_en constant in both modes. From an input the trace now
counts a register only at its data pin D: 52 registers of clk, the
latest 46.0 ps after their mean (u_result_merge/entry_q[986]_reg, which
sign-off puts 32.1 ps late), so the lift rule, whose limit is 70 ps,
moves none.

The clock balance: with the route's extraction loaded at the slow corner
alone, the west tiles' pins plus the slow view's clock tree path stood
38.8 and 40.5 ps ahead of the top's clk register mean, the east ones 31.9
and 31.4 ps; at the fast corner alone 0.4 and 2.2 ps ahead and 17.8 and
18.4 ps behind. make check-clocks had read -35.3, -37.3, -27.6 and -27.0
ps at SS and -11.6, -13.5, +6.1 and +6.7 ps at FF on the final layout.
The slow corner thus agrees within 4 ps once the 5% late derate is taken
out; the fast one is 12 ps off, and the ECO session, which loads both
corners, reads only the latest and the earliest arrivals, so the fast
corner is not judged there. A new rule of the ECO
(eco_balance_tile_pairs) judges each pair at the slow corner and aims at
12 ps ahead, since the tiles come out 24 to 34 ps later against the core
at FF than at SS. The west pair's buffer is driven by the tree stage's
two BUFx4 delay stages beside it, so a third goes on that short net; the
east pair's buffer is driven by the long repeater net, where a stage
would drop the net's extracted wire from the judgement, so that pair is
only reported. A first version also judged the fast corner by the
earliest arrivals; it read the west pair 20.1 ps behind there and kept
no stage, against the 11.6 to 13.5 ps ahead that the check reads, and
was stopped in its first session.

8 The run from the route (commits 3577f77 and e13f9a2)
======================================================

The stages up to detailed routing have the same inputs at 3577f77 as at
fd708e9, so make kept the clean-checkout build of fd708e9 (copied into
the working build folder) and started at the ECO. Thread counts are the
ones that the scripts pin.

.. code-block:: text

   stage                       s      min
   ECO, two sessions       4,812     80.2   3577f77
   eco2 (passed through)      37      0.6   3577f77
   final database            309      5.2   3577f77
   eco2, split               2,171     36.2   e13f9a2
   final database            317      5.3   e13f9a2

The ECO's first session stopped on the same two SE pins as in section 3
(u_solver/s[24]_reg and sending_reg, DRT-1231); the second mirrored them
and routed 1,008 nets to zero violations after iteration 7 (11,383, 1,240,
829, 84, 18, 15, 15, 0). Its rules:

.. code-block:: text

   eco: routed and extracted, setup -16.8 ps, TNS -57.1 ps, hold 2.5 ps
   eco: tiles u_tile_ne,u_tile_se behind tile_clock_east: 30.1 ps ahead of the registers at the slow corner, aim 12.0
   eco: tile_clock_east is not driven by a delay stage beside it; its tiles are not moved
   eco: tiles u_tile_nw,u_tile_sw behind tile_clock_west: 37.8 ps ahead of the registers at the slow corner, aim 12.0
   eco: delay stage tile_clock_west_eco_delay_029173 behind tile_clock_west: 15.1 ps ahead
   eco: 1 delay stages ahead of tile pairs, 0 port registers clocked one level up, 1 clock buffers moved or sized,
     7 port buffers made BUFx12f, 15 repeaters on long wires
   eco: setup 9.2 ps, TNS 0.0 ps, hold 4.9 ps, 1008 nets routed again, 0 violations

A sign-off run of that layout (signoff run signoff/icp_top.toml -j 8
--record, whose figures were not kept) passed slack, clocks (clock slew
44.5 ps at TT, port skew 32.1 ps), DRC, LVS, bench, gate-level
simulation and mutants, and failed electrical on one pin:

.. code-block:: text

   fail slew/func/FF: 1 pins over; worst gain24938/A 0.3207 ns (at most 0.32)
   pass slew/func/SS: 0 pins over; worst gain24938/A 0.3136 ns (at most 0.32)

gain24938 is one of eight BUFx24 loads of net24940 in the scan-enable
tree, behind a BUFx24 at x = 135.6 um with loads from x = 32 to 285 um.
The ECO's long-wire rule had changed that net, and the ECO judged it on
the placement estimate. The second round (eco2) now repairs slew and
load on the ECO's own extraction with 5% in hand (commits 251bee7 and
e13f9a2). repair_design found that pin and changed nothing: the driver
has no larger size and repair put no buffer on the net. eco2 therefore
splits a net that repair leaves over 304 ps at its far loads:

.. code-block:: text

   max slew (eco2_slew.rpt, 304 ps, the ECO's extraction)
   gain24938/A                           304.00  313.56   -9.56 (VIOLATED)
   gain24941/A                           304.00  307.40   -3.40 (VIOLATED)
   eco2: slow pin gain24938/A on net24940; eco2_split_0_ (BUFx24_ASAP7_75t_L) at (52.6, 114.1) um takes its 3 far loads
   eco2: slow pin gain24941/A on eco2_split_0_net29524; eco2_split_1_ (BUFx24_ASAP7_75t_L) at (51.6, 105.2) um takes its 1 far loads
   eco2: 3 nets routed again, 0 violations   (109, 29, 26, 3, 1, 1, 0 by iteration)

The list of slow pins is read once, before the splits, so the second
split took gain24941, which the first had already moved behind
eco2_split_0_: one BUFx24 more than needed on a scan-enable leaf.

9 Verdicts of the layout of e13f9a2
===================================

The top's sign-off run was made once more with the pending rows of the
misses of section 4 taken out (commit 6e847bc), since a row under
which nothing fails is itself a failure. The tile's run is the one made
on the same build at commit 3577f77; the tile's layout and every file
that its run reads are those of fd708e9.

.. code-block:: text

   signoff run signoff/icp_tile.toml -j 8                     (3577f77, 2,387 s)
   SIGNOFF PASS icp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/icp_top.toml -j 8 --record             (6e847bc)
   SIGNOFF PASS icp_top: 30 passed; not applicable: frozen, antenna, faults, record
     (record: 15 figures written to runs/signoff.csv, not compared)
   figures: synth_cells=49716 cell_area_um2=8651 wire_length_um=6.2592e+05 power_mw=290.01
     setup_slack_ns=0.008963 hold_slack_ns=0.005275
   clocks: clock slew 44.5 ps at TT (at most 60), port skew 32.2 ps (at most 55.55)
   electrical: 13 of 13; worst slew u_bcast_west/bcast_out[10]_reg/SE 283 ps at SS (at most 320)
   ir: VDD 1.57%, VSS 1.49% (at most 2%; estimates)
   the run took 3,300 s or so (08:52 to 09:48 UTC)

The project's own checks on the same build (make run-steps, the lanes of
make signoff's second and third phases):

.. code-block:: text

   check-rules-icp_tile, check-bus-latency, check-xprop-elaborated: PASS (3577f77)
   check-rules-icp_top, check-scan-shift, check-flat-timing, check-clocks,
   check-slvt, check-port-budgets, bus-report: PASS (e13f9a2)
   mode   corner check     WNS ps
   func   slow   setup        1.3      (inside the tiles)
   func   slow   hold         3.1
   func   fast   hold         5.3
   slow   u_tile_nw reg   mean - top clk mean   -10.5 ps   (u_tile_sw -12.5, ne -26.5, se -25.9), bound 33 ps
   fast   u_tile_nw reg   mean - top clk mean    +3.1 ps   (u_tile_sw +1.3, ne +7.1, se +7.7)

`make ci` from a fresh clone of e13f9a2 (.ci/run, no HOME) passed 12 of
12 steps.

10 The electrical check on a slow tile pin
==========================================

``flow/top/slow_tile_pin.tcl`` was run on the ECO's database of 3577f77
(before eco2's split) with SLOW_PIN_DRT_ITER = 0. It chose wire29215, the
BUFx6f before u_tile_se/res_credit, made it a BUFx2 and moved it 286.3 um
west of the pin; detailed routing stopped after iteration 0 with 235
violations, which the electrical check does not read (it takes the nets'
extracted wires). Three attempts were stopped by a watchdog to keep the
sign-off runs beside them in memory; the fourth wrote its database.

Sign-off's electrical check was then run on that database twice, each in
a scratch project that held the release build with the top's final.odb
replaced by it (``signoff run signoff/icp_top.toml --only electrical``,
each with its own --out): once with the tile's views as built, and once
with every max_transition and max_capacitance line taken out of the
three tile views, as the views were before commit fd708e9.

.. code-block:: text

   views with pin limits                     FAIL  electrical   7 of 13 items passed, 201 s
     fail slew/func/SS: 4 pins over; worst u_tile_se/res_credit 0.674 ns (at most 0.32),
       wire29215/A 0.4213 ns (at most 0.32)
     fail slew/func/TT: 1 pins over; worst u_tile_se/res_credit 0.6121 ns (at most 0.32)
     fail slew/func/FF: 2 pins over; worst u_tile_se/res_credit 0.5818 ns (at most 0.32),
       gain24938/A 0.3207 ns (at most 0.32)
     (shift mode: the same pins)

   views without pin limits                  FAIL  electrical
     fail slew/func/SS: 3 pins over; worst wire29215/A 0.4213 ns (at most 0.32),
       u_result_se/_093_/Y 0.3948 ns (at most 0.32)
     fail slew/func/FF: 1 pins over; worst gain24938/A 0.3207 ns (at most 0.32)
     (TT passes; shift mode: the same pins)

With the limits, the check names the tile pin at 674 ps against 320 at
every corner. Without them it does not judge the tile pin at all, and
fails only on pins of the top's own cells: the moved buffer's input
(421 ps) and the output of u_result_se/_093_, the INVx1 that drives it
(395 ps), whose net now runs the 286 um west to the buffer, and
gain24938/A, which is over at FF on the ECO's database before
eco2 split its net (section 8). On the layout of record (e13f9a2) the
same check passed with the limits in the views: 13 of 13 items, worst
slew 283 ps (section 9).

11 Hand-off views of release 1.1
================================

``make handoff`` was run on the build of e13f9a2 in the development
checkout. The first attempt stopped at icp_top's SS view:

.. code-block:: text

   view_limits: FAIL output s_axil_bresp[0]: no max_capacitance on TIELOx1_ASAP7_75t_L
   Error: views.tcl, 54 views: no pin limits for the slow view

``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are held at 0 by tie cells,
which have no timing arc and no max_capacitance in the library. The
views had never been built with limits at the top before. view_limits.py
now lists such outputs by name as constants without a limit (commit
d3e0891); a port table with the tie cell replaced by a cell that has a
function of its input and no max_capacitance still fails
(``view_limits: FAIL output s_axil_bresp[0]: no max_capacitance on
FAKEDRV``), and the tile's three views come out byte for byte as before.

That attempt had also started the ECO again on the unchanged layout: in
the fresh checkout the scripts were newer than the kept build, so make
extracted route.spef again, and the new ``*DATE`` line alone changed the
ECO's content stamp. The ECO was stopped within three minutes, before it
wrote a database; its recipe had already removed the kept build's ECO
session logs and no-access list of section 8. The stamps now leave a
SPEF's ``*DATE`` line out of the digest (commit 693a65f). The kept
build's ECO stamp was written again in the new form; its route.spef
equals the one of the clean checkout of fd708e9 but for that line.

The second attempt, with the view_limits.py of commit d3e0891, ended at
15:59 UTC with exit status 0, the tile's views built again first:

.. code-block:: text

   view_limits: 20 unread inputs without a limit                     (icp_top, each corner)
   view_limits: 2 constant outputs without a limit (tie cells): s_axil_bresp[0] (TIELOx1_ASAP7_75t_L),
     s_axil_rresp[0] (TIELOx1_ASAP7_75t_L)
   view_limits: max_transition on 130 pins, 320.00 to 320.00
   view_limits: max_capacitance on 61 pins, 89.09 to 91.93

   LEF PASS: icp_tile          LEF PASS: icp_top
   LIBERTY PASS: icp_tile      LIBERTY PASS: icp_top
   TIMING PASS: icp_tile       TIMING PASS: icp_top

   timing: mode   corner   check      sta ps  sign-off ps  diff ps   (icp_top)
   timing: func   slow     setup       8.963        8.963   -0.000 ok
   timing: func   fast     hold        5.275        5.275   +0.000 ok
   timing: shift  slow     setup     502.172      502.172   +0.000 ok
   timing: shift  fast     hold        5.275        5.275   +0.000 ok
   (12 of 12 rows ok at each level; the tile's func slow setup 1.308 ps
   and fast hold 7.671 ps on both sides)

12 make signoff from a clean checkout of 8a3d295
================================================

A fresh clone of commit 8a3d295 (the release's design and flow; the
commits after e13f9a2 change only records and the README) with an empty
build/ on this machine (15 cores, 47 GB), ``make signoff`` with no
variable set, started at 15:05 UTC. Thread counts are the ones that the
scripts pin. Stage wall times:

.. code-block:: text

   level     stage                     s      min
   icp_tile  synthesis                23      0.4
   icp_tile  placement               585      9.8
   icp_tile  clock tree               78      1.3
   icp_tile  routing               2,787     46.5
   icp_tile  final database           93      1.6
   icp_tile  views, SS/TT/FF          78      1.3
   icp_top   synthesis                47      0.8
   icp_top   placement             1,451     24.2
   icp_top   clock trees             310      5.2
   icp_top   global routing          324      5.4   overflow 0, setup +1.1 ps, hold -5.0 ps
   icp_top   detailed routing      4,860     81.0   0 violations after iteration 12
   icp_top   ECO                   6,372    106.2   three sessions, see below

The tile came out byte for byte as in the release build (the three
Liberty views and the GDS compared), and so did the top's placed
database. The top's clock-tree database did not: two cells'
orientations differ (u_pose_transform/_09267_ R0 for MY,
u_result_merge/entry_q[745]_reg MY for R0), from the same inputs and
content stamps as the release build's, and from there the top's layout
is a new one. Global routing ended with hold -5.0 ps by the flow's
estimate (-0.6 ps in the release build), and detailed routing went
37,904, 13,064, 11,833, 1,078, 161, 38, 32, 31, 31, 4, 3, 3 and 0.

The ECO's first session stopped on DRT-1231 at
u_result_merge/entry_q[2571]_reg/SE and entry_q[1732]_reg/SE, its second,
with those two mirrored, at u_accumulate/sp_ring_q[62]_reg/SI, and its
third, the last that make allows, routed the 1,050 changed nets to zero
after iteration 8 (11,002, 1,157, 743, 78, 31, 25, 14, 14, 0). Its rules
on this layout:

.. code-block:: text

   eco: routed and extracted, setup -28.5 ps, TNS -261.6 ps, hold -1.3 ps
   eco: tiles u_tile_ne,u_tile_se behind tile_clock_east: 48.5 ps ahead of the registers at the slow corner, aim 12.0
   eco: tile_clock_east is not driven by a delay stage beside it; its tiles are not moved
   eco: tiles u_tile_nw,u_tile_sw behind tile_clock_west: 55.2 ps ahead of the registers at the slow corner, aim 12.0
   eco: delay stage tile_clock_west_eco_delay_029021 behind tile_clock_west: 32.6 ps ahead
   eco: delay stage tile_clock_west_eco_delay_129022 behind tile_clock_west: 8.5 ps ahead
   eco: setup 16.5 ps, TNS 0.0 ps, hold 5.1 ps, 1050 nets routed again, 0 violations

The east tile pair stands 48.5 ps ahead of the top's registers at the
slow corner by the ECO's measure, against 30.1 ps on the release build,
and the ECO's tile balance rule cannot move it (no delay stage ahead of
tile_clock_east). eco2 found no slew or load violation on the ECO's
extraction and rerouted 2 nets (2,187 s); the final database took 165 s.
Step wall times: tile-handoff 3,703 s, top-gds 15,882 s, the tile's
sign-off run 2,080 s beside it, the top's 2,935 s. The run ended at
21:27 UTC, 6 h 22 min after it started, with exit status 2:

.. code-block:: text

   SIGNOFF PASS icp_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL icp_top (not signed off): 29 passed; failed: slack; not applicable: lock, frozen,
     antenna, faults
   figures: cell_area_um2=8637.1 wire_length_um=6.2455e+05 power_mw=290.01
     setup_slack_ns=0.016515 hold_slack_ns=-0.000341
   FAIL  slack  40 of 42 items passed
     fail hold/func/SS: -0.000341 ns (at least 0), u_tile_se/res_out[29] to
       u_result_se/result_out[29]_reg/D; 1 of 18595 endpoints miss
     fail hold/shift/SS: the same path
   check-flat-timing   FLAT FAIL: 2 problems
     func and shift, slow, hold -4.3 ps (TNS -35.1 ps), u_tile_ne/res_out[2]_reg to
       u_result_ne/result_out[2]_reg, then ne and se result bits
     setup +1.3 ps at SS, hold +1.3 ps at FF
   check-clocks        CLOCKS FAIL: 2 problems
     slow   u_tile_ne reg   mean - top clk mean   -45.8 ps, bound 33 ps: FAIL
     slow   u_tile_se reg   mean - top clk mean   -44.9 ps, bound 33 ps: FAIL
     (nw -3.0, sw -3.1; at FF -9.7 to +2.6 ps; clk_lite -1.4 ps at SS, -17.6 ps at FF)
   check-rules of both levels, check-bus-latency, check-xprop-elaborated, check-scan-shift,
     check-slvt, check-port-budgets, bus-report: PASS
   11 passed, 3 failed

All three misses have one cause: the east tiles' registers are clocked
about 45 ps before the top's at SS, so the tiles' result outputs reach
the top's result registers early. On the release build the same pair
stood 26 ps ahead, inside the 33 ps bound. The clock-tree stage builds
delay stages on the west leg of the tile trunk only ("tile trunk with 2
west, 0 east and 0 root delay stages" in both runs), and the ECO's
balance rule adds delay only where a delay stage already drives the pair
buffer, so nothing in the flow can retard the east pair once routing
lands it early. The mend is in the flow: let the ECO put a first delay
stage ahead of a pair buffer that has none, or give the tree's east leg
its own stage. Neither has been written or run yet.

So ``make signoff`` from a clean checkout does not yet give SIGNOFF PASS
at the top: the release's sign-off stands on the build of e13f9a2
(sections 8 and 9), whose clock tree differs from this run's in two
cells' orientation.

13 The ECO's balance rule for a pair with no delay stage (commit 8cfe720)
=======================================================================

The ECO's tile balance rule (flow/top/eco_rules.tcl) now also retards a
pair whose buffer is driven from the halfway repeater over a long wire.
Its first stage goes just ahead of the pair buffer, on the buffer's end
of the wire. The timer then holds that wire without its extraction, so
the stage is judged by what it adds between the wire's end and the tile
pins, and the wire's delay as extracted before it stays in the gap for
any later stage. Pairs whose buffer already sits behind a delay stage are
judged as before.

The run: a copy of the clean checkout of 8a3d295 (section 12) with its
build, moved to commit 8cfe720 (git checkout), and ``make signoff`` with
no variable set, started at 22:05 UTC. make's content stamps redid only
the tile's three views (their stamps read the tile's SPEF, whose digest
leaves out the ``*DATE`` line since 693a65f; the views came out equal,
so no top stage before the ECO ran again) and, from the ECO on, every
stage of the top. Everything up to the top's routed database is thus that
of the clean checkout of section 12.

.. code-block:: text

   eco: tiles u_tile_ne,u_tile_se behind tile_clock_east: 48.5 ps ahead of the registers at the slow corner, aim 12.0
   eco: delay stage tile_clock_east_eco_delay_029021 splits the wire to tile_clock_east: 26.7 ps from the wire's end to the tiles
   eco: delay stage tile_clock_east_eco_delay_029021 behind tile_clock_east: 23.1 ps ahead
   eco: a delay stage behind tile_clock_east would leave -1.1 ps; not kept
   eco: tiles u_tile_nw,u_tile_sw behind tile_clock_west: 55.2 ps ahead of the registers at the slow corner, aim 12.0
   eco: delay stage tile_clock_west_eco_delay_029023 behind tile_clock_west: 32.6 ps ahead
   eco: delay stage tile_clock_west_eco_delay_129024 behind tile_clock_west: 8.5 ps ahead
   eco: setup 15.9 ps, TNS 0.0 ps, hold 5.2 ps, 1008 nets routed again, 0 violations

The ECO's sessions stopped as in section 12: the first on DRT-1231 at
u_result_merge/entry_q[2571]_reg/SE and entry_q[1732]_reg/SE, the second,
in its third iteration, at u_accumulate/sp_ring_q[62]_reg/SI; the third
routed to zero after iteration 7 (10,688, 1,142, 758, 81, 30, 17, 17, 0).
eco2 repaired 4 slew and load pins of the ECO's extraction and routed 2
nets (110, 33, 33, 3, 3, 0). Wall times: ECO 5,681 s (three sessions),
eco2 1,950 s, final 184 s; top-gds 7,826 s, the tile's sign-off run
1,939 s beside it, the top's 2,657 s. The run ended at 01:01 UTC, 2 h
56 min after it started, with exit status 0:

.. code-block:: text

   SIGNOFF PASS icp_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS icp_top: 30 passed; not applicable: lock, frozen, antenna, faults
   figures: cell_area_um2=8634.9 wire_length_um=6.2436e+05 power_mw=290.01
     setup_slack_ns=0.015935 hold_slack_ns=0.002158
   slack        setup +15.9 ps at SS; hold +15.6 ps at SS (u_tile_se/res_out[8] to
                u_result_se/result_out[8]_reg/D), +14.2 at TT, +2.2 at FF
   electrical   worst slew 290.6 ps at FF (gain24938/A) against 320; 0 pins over
   clocks       clock slew 44.5 ps at TT against 60; port skew 32.6 ps against 55.6
   ir           1.57% VDD, 1.49% VSS (estimate: abstract SRAM power)
   check-flat-timing   FLAT PASS: setup +1.3 ps at SS; hold +8.7 ps at SS, +2.2 ps at FF
   check-clocks        CLOCKS PASS: tiles' register means from the top's clk mean
     slow  nw -3.0, sw -3.2, ne -22.3, se -21.3 ps; fast  nw +2.5, sw +2.4, ne +2.8, se +3.7 ps
     (bound 33 ps); clk_lite -1.2 ps at SS, -17.5 ps at FF (bound 30 ps)
   check-rules of both levels, check-bus-latency, check-xprop-elaborated, check-scan-shift,
     check-slvt, check-port-budgets, bus-report: PASS
   14 passed, 0 failed

The east tiles moved from -45.8 and -44.9 ps to -22.3 and -21.3 ps at
SS, and the top's hold miss on the east result paths (-0.3 ps) became
+15.6 ps. The figures that rest on fakeram's abstract views (slack on
SRAM paths, power, IR drop) are estimates. The layout's picture is
runs/icp_top_final.png (make top-layout-picture on this build;
release 1.1's picture is in that file's history at e1eb233).

``make handoff`` on the same build afterwards (1,171 s) wrote the views
of both levels, icp_top's three Liberty views each with max_transition on
130 inputs and max_capacitance on 61 outputs; the tile's views came out
byte for byte as release 1.1's. LEF, Liberty and timing read-back: PASS
at both levels (icp_top's view timing equals sign-off's slack at every
mode and corner to 0.001 ps). ``make ci`` from a fresh clone of 8cfe720
(.ci/run, no HOME): 12 of 12 steps passed in 1,603 s.

This build is release 1.2 (commit 8cfe720).

What this run is not: a ``make signoff`` from an empty build. The stages
up to the top's detailed routing come from the clean checkout of
8a3d295, and make ran none of them again at 8cfe720, since their inputs
are the same at both commits. A run of 8cfe720 or later from an empty
build/ would take about 6 h on this machine: 21,330 s by section 12's
step times with this run's ECO, eco2 and top sign-off (tile-handoff
3,703 s, the top's stages to GDS 14,970 s, the top's sign-off run
2,657 s). The ECO's two stopped sessions (DRT-1231) account for 42
minutes of it. It has not been run.

14 Mirroring in a session of its own (after release 1.2)
=======================================================

The top's clock-tree stage was run twice by hand from release 1.2's
placed database (commit 6331e89's flow, outside make). optimize_mirroring
mirrored 19,929 cells in one run and 19,930 in the other, and the two
cts.odb differed; the first equalled release 1.2's, the second neither
that nor release 1.1's. optimize_mirroring on the placed database read
from disk gave the same result in five runs (8 threads and 1).

The stage now writes its database before mirroring, runs the command in
a session of its own (flow/top/mirror.tcl, from flow/top/mirroring.tcl)
and applies the orientations that it returns. Two runs of the stage so
gave byte-identical cts.odb, equal to release 1.2's. The same change in
the placement stage gave two identical databases with the same 18,727
mirrored cells, but not byte for byte release 1.2's place.odb; it was
not kept, so the placement stage still mirrors in place (two runs of it,
the clean checkouts of fd708e9 and 8a3d295, have given the same file).
No run of make signoff contains this change.

15 What was not run
===================

- The tile's sign-off run of the release is that of 3577f77; it was not
  repeated at the release commit, whose tile inputs are the same. The
  runs of sections 12 and 13 signed off the same tile layout (byte for
  byte) at 8a3d295 and 8cfe720.
- ``make signoff`` from an empty build at 8cfe720 or later: not run
  (section 13).
