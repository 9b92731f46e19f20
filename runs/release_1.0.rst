.. ===========================================================================
.. release_1.0.rst : release 1.0 of Chacora-ICP, the run that made it
.. ===========================================================================

===========
Release 1.0
===========

1 Commit and run
================

Release 1.0 is commit 3dc4e27 (tag ``release-1.0``). At that commit the
repository was cloned into an empty folder on this machine (15 cores,
47 GB, no swap) and ``make signoff`` was run there with no variable set:
no global-route overflow limit, no end iteration for detailed routing,
the build folder empty. Thread counts are the ones the scripts pin:
eight for every OpenROAD stage, twelve for the top's detailed routing,
eight jobs for each whole ``signoff run``.

``make signoff`` runs in three phases (the Makefile, section "Sign-off
of both levels"): the tile's flow to its views; then the top's flow to
GDS with the tile's sign-off run and the tile and RTL checks beside it;
then the top's sign-off run with the project's own checks on the top
beside it. The tile's whole run thus precedes the top's.

Run: started 00:02 and ended 04:46 UTC on 2026-12-27, **17,045 s (4 h
44 min)** in all, exit status 0, last line ``14 passed, 0 failed``.
Beside it on the same machine ran ``make ci`` from a fresh clone of the
same commit (00:15 to 00:38, during the tile's placement and detailed
routing) and two ``signoff run --release`` on the development build
(section 6): the tile's from 00:38 to 01:06 at six jobs, beside the
tile's routing and the top's synthesis, and the top's from 02:57 to
04:14 at four jobs, beside the top's ECO. The wall times below include
that load.

2 Stage wall times
==================

Each flow stage's wall time, from its ``.seconds`` file in the build
folder (the same figures are the rows of runs/runs.csv for commit
3dc4e27):

.. code-block:: text

   level     stage                     s      min
   icp_tile  synthesis                33      0.6
   icp_tile  floorplan                20      0.3
   icp_tile  power grid               30      0.5
   icp_tile  placement               552      9.2
   icp_tile  clock trees              95      1.6
   icp_tile  routing               2,631     43.9   global and detailed, 8 threads
   icp_tile  final database           70      1.2
   icp_tile  GDS                       3      0.1
   icp_tile  Liberty, SS/TT/FF        58      1.0   one corner a session
   icp_top   synthesis                72      1.2
   icp_top   floorplan                15      0.2
   icp_top   power grid               96      1.6
   icp_top   placement             1,534     25.6
   icp_top   clock trees             341      5.7
   icp_top   global routing          458      7.6
   icp_top   detailed routing      4,263     71.0   12 threads, 0 violations after iteration 9
   icp_top   extraction               32      0.5
   icp_top   ECO                   4,007     66.8   1,071 nets routed again, 0 violations after iteration 7
   icp_top   ECO markers              22      0.4   no marker, database passed through
   icp_top   final database          248      4.1
   icp_top   GDS                      11      0.2
   sum of the flow stages         14,591    243.2   (4.05 h)

The steps of ``make signoff`` (``step:`` lines of its log):

.. code-block:: text

   phase  lane    step                         verdict       s
   1      tile    tile-handoff                 PASS      3,492
   2      top     top-gds                      PASS     11,099
   2      side    signoff-run-icp_tile         PASS      1,388
   2      side    check-rules-icp_tile         PASS          1
   2      side    check-bus-latency            PASS         28
   2      side    check-xprop-elaborated       PASS          6
   3      last    signoff-run-icp_top          PASS      2,454
   3      check   check-rules-icp_top          PASS         14
   3      check   check-scan-shift             PASS        247
   3      check   check-flat-timing            PASS        145
   3      check   check-clocks                 PASS        116
   3      check   check-slvt                   PASS          1
   3      check   check-port-budgets           PASS        101
   3      check   bus-report                   PASS         13

The critical path is the tile's flow (58 minutes), the top's flow (3 h
5 min) and the top's sign-off run (41 minutes); the tile's sign-off run
and the own checks ran beside the flows and took no time of their own.
Run one after the other, the same steps would have taken about 5 h 20
min.

3 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS icp_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS icp_top: 30 passed; not applicable: lock, frozen, antenna, faults
   14 passed, 0 failed

Both levels were judged in the modes func and shift at SS, TT and FF.
The lock check is not applicable in a clean checkout: the locked limits
are compared with the project's copies only where the locked folder
stands beside the repository, and a fresh clone has none beside it (its
report says that nothing was compared). The copies in signoff/ are the
ones the development tree's runs compare, and there lock passed (2 of 2
items at each level in the runs of section 6). Frozen, antenna, faults
and, at the tile, rebuilt and levels have nothing to judge (no frozen
netlist, no antenna rules in the kit, no fault listed, no hardened block
below the tile).

The project's own checks, on the same build: floorplan and scan rules
of both levels, the spine buses' register count on the RTL, the
four-state reset simulation on the RTL as elaborated by Yosys (74
samples, 0 failures), scan shift through the tile's four chains and the
top's twenty, flat timing of both levels with their SPEF (FLAT PASS),
clock balance (CLOCKS PASS), SLVT share (SLVT PASS), the tile's port
budgets on the routed top (PORT BUDGETS PASS, 1,072 figures) and the bus
report (29 bus groups, 0 problems).

4 Figures
=========

.. code-block:: text

   icp_tile  181.440 x 78.300 um, 23,840 cells at synthesis, 27,448 placed
             setup +1.3 ps (SS, func), hold +20.7 ps (SS), +7.7 ps (FF)
             clock slew 36.0 ps, clock skew 27.4 ps, port skew 15.9 ps
             IR drop 0.41%, power 61.7 mW (estimate), DRC 0, router 0
             coverage 99.2% lines, 97.8% branches; mutants 96.7%, control 95.0%
   icp_top   442.584 x 203.040 um (2.18:1), 49,793 cells at synthesis, 54,098 placed
             setup +11.4 ps (SS, func), +481.9 ps (SS, shift)
             hold +13.7 ps (SS), +4.4 ps (FF), both modes
             clock slew 52.1 ps at TT (limit 60), port skew 38.6 ps (limit 55.55)
             worst slew u_pose_transform/_12700_/A 0.3092 ns (SS), 0.3178 ns (FF),
             limit 0.32 ns; worst load 19.33 fF (FF), limit 23.04 fF
             IR drop 1.57% on VDD (limit 2.0%), power 290.3 mW (estimate)
             wire 640,553 um, DRC 0, router 0
             coverage 99.6% lines, 98.8% branches; mutants 93.3%, control 100%
   flat      setup +1.3 ps (SS, func, inside the tiles), +487.7 ps (SS, shift)
             hold +13.7 ps (SS) and +4.4 ps (FF) in func and shift
   clocks    clk_lite's registers 16.5 ps (SS) and 24.5 ps (FF) before clk's mean,
             bound 30 ps; the tiles' registers -14.8 to -3.3 ps (SS) and
             +8.1 to +28.4 ps (FF) from it, bound 33 ps
   SLVT      tile 0.6%, top 4.9% of cells

Power, IR drop and every path through an SRAM rest on the abstract SRAM
models and their estimated power, so those figures are estimates.

5 The same build as the one of record
=====================================

The release build is the development build of record file for file. In
the build folders, cmp found these equal: the tile's final.gds, final.v,
icp_tile.lef and its Liberty views at SS and FF; the top's route.odb,
eco.odb, final.def, final.v and final.gds. The top's final.spef differs
only in its ``*DATE`` line. The figures above are therefore the ones of
the runs in runs/top_closure.rst, section 27 (top) and runs/signoff.csv
(tile), and the record check of each level found the run's main
figures within 2% of runs/signoff.csv.

The top's route stopped by itself at zero violations after iteration 9
with the default setting, as the route of record did under
``TOP_DRT_END_ITER=9``; its counts per iteration were the same (39,975,
14,369, 12,389, 1,002, 186, 13, 6, 6, 3, 0).

6 Release bars
==============

``signoff run --release`` (the release bars, where nothing may be open
and an extra bench does not count) on the development build, which
section 5 shows equal to the release build:

.. code-block:: text

   SIGNOFF PASS icp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS icp_top: 31 passed; not applicable: frozen, antenna, faults

Both reports say ``release: true``. Without its extra bench the tile's
figures were 93.3% of mutants (28 of 30) and 95.0% in control logic (19
of 20), 99.2% of lines and 97.1% of branches, against bars of 26 of 30,
14 of 20 and 90%; the top's were as in section 4. These runs were on the
development tree, where the locked folder stands beside it, so lock was
judged there and passed.

7 Hand-off views
================

``make handoff`` in the same checkout after ``make signoff`` (04:46 to
05:08, 22 minutes, exit status 0) built into build/handoff, for each
level: GDS, LEF abstract, Liberty at SS, TT and FF, the final Verilog
netlist, SPEF per corner and SDC per mode and corner, and read them back:

.. code-block:: text

   LEF PASS: icp_tile          LEF PASS: icp_top
   LIBERTY PASS: icp_tile      LIBERTY PASS: icp_top
   TIMING PASS: icp_tile       TIMING PASS: icp_top

   timing: mode   corner   check      sta ps  sign-off ps  diff ps   (icp_top)
   timing: func   slow     setup      11.445       11.445   +0.000 ok
   timing: func   fast     hold        4.417        4.417   +0.000 ok
   timing: shift  slow     setup     481.928      481.928   +0.000 ok
   timing: shift  fast     hold        4.417        4.417   +0.000 ok
   (12 of 12 rows ok at each level; the tile's func slow setup 1.308 ps
   and fast hold 7.671 ps on both sides)

The SDC read back in OpenSTA against each level's final netlist and
SPEF gave the sign-off slack of this run to within 0.001 ps at every
corner and mode.

8 What was not run, and what stays open
=======================================

Open, as a row of signoff/pending:

- ``xprop``: Icarus 13 does not compile the RTL (unpacked array
  parameters, variable indices on outer packed dimensions, enum
  constants assigned by a conditional, then a crash). The four-state
  reset simulation of record runs the same bench on the RTL as
  elaborated by Yosys (``make check-xprop-elaborated``), which passed in
  this run. ``make check-xprop``, which runs Icarus on the source and
  fails by listing those constructs, was not run.

The ``top_layout`` row, which held that this run had not been made, is
closed by it: 4 h 44 min from a clean checkout with the default
settings, inside the five hours aimed at, with ``make ci`` and two
sign-off runs sharing the machine for part of it.

Not run at this release:

- ``signoff run --release`` on the release build itself; it ran on the
  development build, which section 5 shows equal to it file for file.
- A second run of the release build to show that it repeats; the
  development build of the same flow, made earlier at the same thread
  counts, is the other run that it equals.

Weaknesses that no check of the project judges, as the README lists
them: the tile clock's trunk runs about 200 um in one segment from its
root buffer to the spine's repeater and reads 282 ps of slew at the
repeater's input at the slow corner (224 ps at the west delay buffer;
scratch session on the final database and SPEF, not committed), and
some inner clk nets read 100 to 190 ps at the next buffer's input; the
margins are thin (tile setup +1.3 ps, top hold +4.4 ps at FF, the worst
slew pin 2.2 ps under its limit at FF); the ECO's port-register trace
and its 70 ps margin were set on one run's figures.
