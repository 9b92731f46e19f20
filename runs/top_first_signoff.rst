=============================================
icp_top: first pass to GDS and whole sign-off
=============================================

The first pass of the top from placement to GDS, run known to be dirty,
and the first whole ``signoff run signoff/icp_top.toml`` on it. Figures
that rest on the abstract scan RAM models (timing, power and drop) are
estimates.

1 Build
=======

Built by make from the flow of commit 6148547 (the GDS step from the
following commit, which makes the tile's layout path absolute), with two
settings of a dirty pass on the command line:

- ``TOP_GRT_OVERFLOW_LIMIT=20``: the global routing stage let through the
  15 units that the router's table counted after repair;
- ``TOP_DRT_END_ITER=0``: detailed routing stopped after its first
  iteration. A run of the same database to the end had fallen from 71,314
  to 39,218 violations in three iterations (runs/top_global_route.rst,
  section 9) and could not end in the session.

.. table:: Stage records (runs/runs.csv, commit 6148547)

   =====  ========  ========  =======  ========  ==========  ===========
   Stage  WNS (ps)  TNS (ps)  hold     overflow  violations  cells (um2)
   =====  ========  ========  =======  ========  ==========  ===========
   place  -48.6     -48.6     8.8                            8,940.3
   cts    16.1      0.0       -7.0                           9,800.2
   grt    -1.9      -2.0      -13.3    15                    9,856.8
   route  (grt)     (grt)     (grt)              47,379      9,856.8
   eco    -50.4     -178.5    -5.7               47,379      9,856.8
   final  -50.4     -178.5    -5.7               47,379      9,856.8
   =====  ========  ========  =======  ========  ==========  ===========

The router counted 71,314 violations at the end of iteration 0; its
report file lists 47,379. The ECO stage repairs only a clean route, so
the database passed through it unchanged, with the timing above read on
the extracted parasitics. The GDS step wrote 314 cells; its first attempt
stopped on its own check, since the tile's cell came out empty (KLayout
looks for a relative layout path from the DEF's folder and skips a
missing one silently).

The layout picture is runs/icp_top_final.png (make top-layout-picture).

2 Sign-off
==========

``signoff run signoff/icp_top.toml -j 11``, signoff 1.6d, on that build,
33 minutes. Verdict SIGNOFF FAIL: 20 checks passed; failed rtl,
structure, routing, ir, drc, lvs, slack, clocks, electrical, levels and
record; frozen, antenna and faults not applicable. Earlier the same
session, the run's pre-layout groups alone (lock, design, bench,
coverage, mutants, size) passed: bench 15 of 15 (11.043 cycles per
correspondence, 3,450 solve cycles), mutants 26 of 30 and 18 of 20.

.. table:: Checks that failed

   ==========  ================================================================
   Check       Figure
   ==========  ================================================================
   structure   4 unread inputs: s_axil_araddr[1:0], s_axil_awaddr[1:0]
   routing     corner spacing, cut shorts and spacing on M1 to M7 (47 items)
   drc         spacing, width and bend rules on M2 to M5, most at the result
               merge; gds/wires: 10 M2 wires missing from the GDS
   lvs         1,325 shorts; gds/wires as under drc
   slack       setup -50.4 ps (func, SS), hold -8.5 ps (SS), -5.1 ps (FF)
   electrical  slew to 0.49 ns on 88 pins at SS (result merge); 33.3 fF on one
   clocks      clock slew 87.0 ps at TT on 214 of 8,999 solver clock pins
   ir          2.59% on VDD, 4.17% on VSS, beside the notch (x 326 um)
   rtl         82 of 8,993 solver registers differ from the RTL
   levels      the tile's passing report predates the top RTL change R26
   record      no top row in runs/signoff.csv
   ==========  ================================================================

Passed: lock, rebuilt, size, placement, grid, crossings, design, equiv,
bench, coverage, parasitics, corners, constrained, exceptions, sdc,
macros, power (290.9 mW), gatesim (22 of 22), mutants, goals.

The structure miss is the register file's byte-address bits, which the
interface ignores (Interface, section 5.1 Access); they are now listed
under [[allow]] with that reason, after this run. Each other miss has a
row in signoff/pending with its figure and cause. The tile's whole run
was repeated on the current RTL for the levels check (section 4).

3 Own checks on the top's extracted parasitics
==============================================

make check-flat-timing (both netlists, each level's SPEF) read the same
figures as sign-off: setup -50.4 ps and TNS -178.5 ps (func, slow),
hold -8.5 ps (slow) and -5.1 ps (fast) in both modes, 2,858 unloaded
pins; it failed, as it should on those figures. make check-clocks passed:
clk_lite's registers 15.3 ps (slow) and 26.1 ps (fast) before clk's mean,
against 30 ps; the tiles' registers within 20.5 ps of the top's, against
33 ps; the top's clk registers spread over 104.5 ps at the slow corner.
make check-slvt passed: SLVT 1.9% at the top and 0.7% in the tile, against 25%.

4 The tile's whole run on the current RTL
=========================================

The top's levels check found the tile's passing report older than the
top RTL change of design review R26. The tile's whole run was repeated
on the same tile build at commit 5dc5228 (``signoff run
signoff/icp_tile.toml -j 14``, 16 minutes): SIGNOFF PASS, 28 checks
passed (frozen, antenna, rebuilt, levels, goals and faults not
applicable), setup +20.0 ps, hold +8.4 ps, 61.7 mW, and its figures
within 2% of the tile's rows in runs/signoff.csv. The top's levels check
reads this report at its next run.
