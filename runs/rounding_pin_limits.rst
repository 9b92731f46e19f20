.. ===========================================================================
.. release_1.1.rst : solver rounding mend, block pin limits, the run of record
.. ===========================================================================

===========
Release 1.1
===========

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
