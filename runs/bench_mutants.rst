.. ===========================================================================
.. bench_mutants.rst : mutant scores of the bench and the survivors left
.. ===========================================================================

=====================================
Bench: mutants and their survivors
=====================================

1 Runs
======

``signoff run --only mutants`` was run at both levels on the bench of
commit f8cca2f, and again by ``make ci`` at commit 70d1ec9 (PASS at both
levels). The first runs, on the bench as first written, missed the bar
of 26 caught mutants out of 30.

.. table:: Mutants caught

   ========  ================  ================  =================
   Level     all, before       all, after        control, after
   ========  ================  ================  =================
   icp_tile  23 of 30          26 of 30          19 of 20
   icp_top   21 of 30          26 of 30          18 of 20
   ========  ================  ================  =================

2 Fixes
=======

The survivors of the first runs sat in the walkers' distance and plane
compares, the stack and the crossbar. The searches of the bench had used
small coordinates, so the high bits of every compare never decided a
result. The maps and limits runs now search 2,048-point clouds at six
scales, from 8 to 16,000 units, both cut short and to completion, and a
cloud with many tied distances. The degenerate and reload runs add
registrations of one to five queries whose cycle counts are checked
against the model's visits and rejected pops, which shows a walker that
takes an extra or a wrong step without changing its result.

3 Survivors left
================

The following survivors of the last run were weaknesses of the bench.
Section 4 gives the tests that answer them.

.. table:: Survivors

   =============================================  ===========================================
   Mutant                                         Why no run catches it
   =============================================  ===========================================
   SOLVE_CYCLES read decode, bit 13               a solve never reaches 8,192 cycles
   walker stack, high bit of entry 11             no search holds more than 10 entries
   result queue credit reset, write pointer       the accumulator drains results faster than
                                                  the transform issues queries, so a tile's
                                                  result credits never run out
   crossbar round-robin mask                      changes only the order of grants, and only
                                                  lone walkers are timed
   walker stack clear on a new query              a stale entry costs cycles on a walker that
                                                  is not timed alone
   scan store write pairing, index bit 0          needs a scan load cut by reset right after
                                                  an even beat, which the stream source of the
                                                  bench cannot hold back
   =============================================  ===========================================

4 Tests for the survivors
=========================

Three runs gained steps, and no run was added, so the bench still has
eleven runs (Test plan, section 4). The search run gained a group of timed
registrations checked against a cycle model of the tile's walkers and bank
arbiters (``model/tile_timing.py``), in which three walkers of one tile
meet on banks. The burst run gained a step in which twelve long searches
end together over full tile queues, so that every tile's result credits
run out. The reset run gained a scan load cut by reset while the stream
source holds back the beat after an even one, resets in each cycle of
``LOAD_DONE``'s crossing to ``clk_lite``, and resets at random cycles of a
load or a registration.

Each mutant was made by hand in a scratch copy of the RTL and the whole
bench was run on it (Verilator, ``+verilator+seed+1
+verilator+rand+reset+1``, as the mutant runs of sign-off start). A
mutant that sign-off placed in one tile or walker was placed there alone
through the tile number.

.. table:: Survivors against the new bench

   =============================================  ============  =============================
   Mutant                                         Result        Run that fails
   =============================================  ============  =============================
   crossbar mask bit 2 of bank 1 stuck at 0       killed        search, 7 mismatches
   crossbar mask update constant inverted, tile   killed        search, 1 mismatch
   3 bank 2
   scan store write pairing, index bit 0 stuck    killed        reset, 20 mismatches (sums,
   at 1                                                         residual, pose)
   result queue write pointer compare stuck at 1  survived      none
   result credits not reset, tile 1               survived      none
   walker stack clear inverted, tile 2 walker 2   survived      none
   walker stack, bit 15 of plane entry 11         survived      none (equivalent)
   =============================================  ============  =============================

The mismatches of the crossbar mutants read as follows:

.. code-block:: text

   MISMATCH at 73095.6 ns: timed registration 14: 372 cycles for 304 search cycles, expected 376
   MISMATCH at 74184.4 ns: timed registration 15: 374 cycles for 304 search cycles, expected 372

and that of the write pairing mutant, after the cut scan load:

.. code-block:: text

   MISMATCH at 58008.8 ns: RESIDUAL_LO (0x030) read 0x005fe5a5, expected 0x005fd865

With no mutant, all eleven runs pass on the same build, also from all
ones and from random starts (seeds 2 and 3) for the three changed runs.

Two survivors are equivalent, and no input can show them (Test plan,
sections 4.4 and 4.6). A walker pushes only at a node whose two children
exist, so its stack holds at most 10 entries and entry 11 is never valid.
``SOLVE_CYCLES`` never passes 3,450, so bit 13 of the count is always 0.

The burst step brings every tile's credits to zero (20, 15, 20 and 21
cycles for tiles 0 to 3, counted by a probe in a scratch build), but no
result is ever held back in a result queue for want of a credit, which
both result queue mutants need. A tile has at most 11 results ready, a
short search on a map deep enough for 64 visits takes at least 26 cycles,
and the accumulator serves each busy tile once in 16 cycles, so no input
found takes the backlog past eight. The stack-clear mutant survives
although the tile model predicts that a stale stack on walker 2 moves a
last result in each tile, and the cause was not found. With the clear
inverted in every walker of every tile, the search run fails (14
mismatches, registrations after searches cut short) and so does the
reload run (6), so the group sees stale entries on walker 0 but not yet
on walker 2 alone. These three stay
as misses of the bench.

5 Scores
========

``signoff run --only mutants`` was not repeated on the new bench, so the
scores of section 1 still stand for the last recorded run.
