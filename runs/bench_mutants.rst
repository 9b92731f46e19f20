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
meet on banks, and a group that leaves a stack cut short on every tile's
third walker and then ends a registration on each of them. The burst run
gained a step in which twelve long searches end together over full tile
queues, so that every tile's result credits run out, and the same burst in
two more phases of the query issue and the merge, in which every tile
holds a result back for want of a credit. The reset run gained a scan load
cut by reset while the stream source holds back the beat after an even
one, resets in each cycle of ``LOAD_DONE``'s crossing to ``clk_lite``,
resets at random cycles of a load or a registration, and six resets of
the burst while the result credits are out.

Each mutant was made by hand in a scratch copy of the RTL and the whole
bench was run on it (Verilator, ``+verilator+seed+1
+verilator+rand+reset+1``, as the mutant runs of sign-off start). A
mutant that sign-off placed in one tile or walker was placed there alone
through the tile number, and the three mutants below were also placed in
each other tile (and walker) alone, with the same results.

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
   result credits not reset, tile 1               killed        reset, no ``irq`` after the
                                                                resets of the burst
   walker stack clear inverted, tile 2 walker 2   killed        search, 2 mismatches
   walker stack, bit 15 of plane entry 11         survived      none (equivalent)
   =============================================  ============  =============================

The mismatches of the crossbar mutants read as follows:

.. code-block:: text

   MISMATCH at 73095.6 ns: timed registration 14: 372 cycles for 304 search cycles, expected 376
   MISMATCH at 74184.4 ns: timed registration 15: 374 cycles for 304 search cycles, expected 372

that of the write pairing mutant, after the cut scan load:

.. code-block:: text

   MISMATCH at 58008.8 ns: RESIDUAL_LO (0x030) read 0x005fe5a5, expected 0x005fd865

that of the credit mutant, in the whole registration after the six resets:

.. code-block:: text

   BENCH FAIL: no irq for registration after 8640 clk_lite cycles

and those of the stack-clear mutant, the second in the third-walker group:

.. code-block:: text

   MISMATCH at 106507.8 ns: timed registration 52: 198 cycles for 129 search cycles, expected 218
   MISMATCH at 109703.1 ns: timed registration 56: 372 cycles for 96 search cycles, expected 164

With no mutant, all eleven runs pass on the same build, from all ones and
from zeros, and the three changed runs also from random starts (seeds 2
and 3).

Two survivors are equivalent, and no input can show them (Test plan,
sections 4.4 and 4.6). A walker pushes only at a node whose two children
exist, so its stack holds at most 10 entries and entry 11 is never valid.
``SOLVE_CYCLES`` never passes 3,450, so bit 13 of the count is always 0.

The stack-clear mutant had survived because a third walker takes a query
only while three searches of its tile overlap. In the contention group
every search on walker 2 of tile 2 was itself cut short by the visit
limit, which never reaches the stale entries below its own, except one
whole search, and that registration was the first of its tile, parity and
kind of last result, so its time set the reference and was not checked.
The new group cuts a search short on every third walker and then ends a
registration on each of them with a search that finds no point, checked
against a reference taken earlier in the run. A stale stack adds 208
cycles there.

The credit mutant starts at 15 credits from all ones and keeps every
credit lost in a reset. The six resets of the burst each fall while
results are out, so its count reaches zero, tile 1 stops sending, and the
registration after them never drains. The clean count returns to eight at
each reset.

The write pointer mutant needs a push into a result queue that is still
holding a result for want of a credit. The phased bursts now hold a result
back in every tile for 1 to 5 cycles, but the held result is always the
last of three that the tile's walkers return in consecutive cycles, and
the next comes more than 20 cycles later. Over 800 variants of the burst
in a scratch run (phases, and short searches of 24 to 30 cycles) gave no
push during a wait, so this mutant stays as a miss of the bench. It is not
argued equivalent.

5 Scores
========

``signoff run --only mutants`` was run again at both levels on the bench
of section 4 (commit ccc73e5, RTL unchanged), each level in a run of its
own:

.. table:: Mutants caught on the bench of section 4

   ========  ================  =================  ===========================
   Level     all               control            survivors
   ========  ================  =================  ===========================
   icp_tile  27 of 30          19 of 20           walker 0 clock gate
                                                  ``force_on`` inverted; result
                                                  queue write pointer compare;
                                                  walker 2 plane compare bit
                                                  21 (control: walker 2 clock
                                                  gate ``force_on`` stuck at 0)
   icp_top   28 of 30          20 of 20           ``SOLVE_CYCLES`` read decode
                                                  bit 13; walker stack bit 279
                                                  of the plane entries (bit 15
                                                  of entry 11)
   ========  ================  =================  ===========================

Both of the top's survivors are the equivalent ones of section 4.

6 Survivors of the tile's sign-off run
======================================

The tile's mutant run on the bench above left three survivors, one of
them in two variants. Each was placed by hand in a scratch copy of the
RTL, in the instance that sign-off named and inside ``u_tile_nw`` (the
tile instance of the tile's sign-off bench). The plane compare mutant was
then placed in each other tile alone, and the other two in every tile
(and every walker) at once. Runs started as before (Verilator, ``+verilator+seed+1
+verilator+rand+reset+1``). The search run gained one timed group, and
no run was added.

.. table:: Tile survivors against the new bench

   =============================================  ============  =============================
   Mutant                                         Result        Run that fails
   =============================================  ============  =============================
   walker 0 clock gate, ``force_on`` inverted     survived      none (equivalent)
   walker 2 clock gate, ``force_on`` stuck at 0   survived      none (equivalent)
   result queue write pointer compare stuck at 1  killed        none in this bench; the tile
                                                                bench, runs at 3% release
   walker 2 plane compare, bit 21 of ``x | y``    killed        search, 1 mismatch in every
   stuck at 0                                                   tile
   =============================================  ============  =============================

The plane compare mutant adds a push or a visit wherever a split plane
lies from best to best + 2^22 - 1 with the carry of bit 21 deciding the
compare. A third walker had met that case only in untimed registrations.
Four registrations now give each tile's third walker a query 2,100 to
3,900 units off the cloud, picked with the tile model carrying the
walker's carry-save compare bit for bit, and the fault moves the last
result by 15 to 17 cycles. The mismatch with the mutant in ``u_tile_nw``
reads:

.. code-block:: text

   MISMATCH at 112469.5 ns: timed registration 59: 392 cycles for 305 search cycles, expected 376

The mutant in tiles 1, 2 and 3 fails registrations 59, 59 and 58, since
the earlier registrations move which tile takes each turn.

Both clock gate mutants are equivalent for any reset of the specified
length (Test plan, section 4.7). The walker's state register is its only
register with a reset, and a walker that is not searching is idle or
holds a result, which the result queue takes within four reset cycles,
so the state reaches idle through ``result_take`` instead of the
override. With the mutants in every walker of every tile, the reset,
reload and degenerate runs pass from all ones, zeros and random starts.
Only a tile reset shorter than four cycles can show them. An earlier form
of the tile bench, which resets the tile for one cycle, did so at one
seed. Its nine sign-off runs below do not, and with either mutant in
every walker they all pass from zeros, all ones and a random start.

The write pointer mutant stays a miss of the top bench. A further 247
variants of the credit burst never pushed a result while another waited,
because a tile's query supply runs out after four or five waves of three
results, while six are needed to bring its credits to 1 (Test plan,
section 4.2). The tile bench, whose merge FIFO model returns credits at a
set rate, fails it at once, so it is now an extra bench of the tile's
sign-off configuration (``[[extra_bench]]`` in ``signoff/icp_tile.toml``).
For that it was changed as follows:

* It ends every run with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog
  stops a run after 250,000 cycles, and a drain that times out ends it.
* It reads its commands with ``$readmemh`` from committed files,
  ``tests/cases/tile/tile0.hex`` to ``tile3.hex``, which
  ``tests/tile/tile_cases.py`` writes from the model under a header that
  names it. It writes no file.
* It instantiates ``icp_tile`` once, as ``dut``, with no parameter, and
  no longer reaches into it. Its count of bank conflicts through
  ``dut.request`` and ``dut.grant`` was dropped, because conflicts are not
  visible at the tile's ports.
* Credit releases and word gaps come from its own generator seeded by
  ``+seed`` instead of ``$urandom``, so a run repeats exactly from any
  start state. The clock follows ``+period_ns``.

The nine runs keep the three traffic mixes of the earlier script (release
100%, 3%, and 50% with 40% gaps) on the tile IDs that it used with three,
four and five walkers. All of them now run at the RTL's three walkers, and
``tests/tile/run_tile_tests.py`` builds copies with four and five walkers
for its own runs. The following table gives the runs on the clean RTL and
with the mutant made by hand in a scratch copy (line 68 of
``result_queue.sv``, the pointer compare replaced by 1), built with
``verilator --binary --timing`` and run with ``+verilator+seed+1`` from
zeros and from all ones, with the same results from both.

.. table:: Tile bench against the write pointer mutant

   =====================================  ============  =========================
   Run                                    Clean RTL     Mutant, first error
   =====================================  ============  =========================
   tile=0 release=100 gap=0 seed=1        BENCH PASS    BENCH PASS
   tile=1 release=100 gap=0 seed=2        BENCH PASS    BENCH PASS
   tile=3 release=100 gap=0 seed=3        BENCH PASS    BENCH PASS
   tile=0 release=3 gap=0 seed=4          BENCH PASS    BENCH FAIL, cycle 571
   tile=1 release=3 gap=0 seed=5          BENCH PASS    BENCH FAIL, cycle 136
   tile=2 release=3 gap=0 seed=6          BENCH PASS    BENCH FAIL, cycle 44
   tile=1 release=50 gap=40 seed=7        BENCH PASS    BENCH FAIL, cycle 40,910
   tile=2 release=50 gap=40 seed=8        BENCH PASS    BENCH PASS
   tile=3 release=50 gap=40 seed=9        BENCH PASS    BENCH PASS
   wall time of all nine                  1.9 to 3.1 s  1.2 to 2.5 s
   =====================================  ============  =========================

The run of tile 0 at 3% ends:

.. code-block:: text

   ERROR cycle 571: result for tag 20 not expected: 814017bff500125000000
   ERROR cycle 20098: segment 1: 1 results missing, 8 query credits
   BENCH FAIL: tile 0, 2 errors by cycle 20098

Built with line coverage the nine runs take 2.2 to 3.7 s, and with
``--coverage``, which adds toggles, 20 to 27 s, almost all of it in the
RTL's toggle points (25 s with the bench's own coverage turned off), at
a load average of about 12. ``signoff validate`` accepts the
configuration. ``[[extra_bench]]`` has no data key, and the case files lie
in ``tests/cases``, which the design's bench already names as data. The tile's
``signoff run --only bench`` passes its 14 items, all of them the top
bench's (the bench check does not run an extra bench), and its
coverage check has not been run with the extra bench.

The unmutated top bench passes all eleven runs from all ones and from
zeros. The plane group adds 4 us of simulated time, which the following table
compares with the bench before it (one Verilator build, ``-O1``, from
all ones, on a loaded machine, so CPU times vary by about 0.5 s).

.. table:: Bench time

   ==========  =====================  =====================
   Runs        Before                 After
   ==========  =====================  =====================
   search      110 us, 2.1 s CPU      114 us, 2.2 s CPU
   all eleven  743 us, 14.6 s CPU     747 us, 13.9 s CPU
   ==========  =====================  =====================

The tile's ``signoff run --only mutants`` on the bench with the plane
group and the extra bench caught 29 of 30 (two more proved equivalent,
two set aside by rule) and 19 of 20 in control logic. The two survivors
are the walker clock gate mutants argued equivalent above. By the
design's own bench alone, which is what binds at a release, the figures
are 93.3% and 95.0%. The top's mutant run was repeated on this bench by
the release runs (section 7).

7 Release runs
==============

The whole sign-off runs of release 1.0 (commit 3dc4e27) ran both levels'
mutants on the benches of sections 4 and 6, unchanged since:

.. table:: Mutants in the release 1.0 run

   ========  ================  =================  ===========================
   Level     all               control            survivors
   ========  ================  =================  ===========================
   icp_tile  29 of 30          19 of 20           walker 0 clock gate
                                                  ``force_on`` inverted
                                                  (control: walker 2 clock
                                                  gate ``force_on`` stuck at
                                                  0); two set aside by rule
   icp_top   28 of 30          20 of 20           ``SOLVE_CYCLES`` read decode
                                                  bit 13; walker stack bit 279
                                                  of the plane entries
   ========  ================  =================  ===========================

Every survivor is one of those argued equivalent in sections 4 and 6. By
the tile's own bench alone, which binds at a release, the tile's figures
were 93.3% and 95.0%.

8 The mended solver
===================

With Horn's matrix rounded at s_N (commit 7c9c836) and the case files
regenerated, the top's ``signoff run --only mutants`` caught 27 of 30 and
20 of 20. The new survivor held the divider's overflow flag at 0 after
start (rtl/top/solver_divider.sv, line 80). Before the mend, the faulty
rounding saturated the translation in several cases, and these had
killed it; after it, no case overflowed the divider. The exact run's
fourth step (commit 6b659d8) gives a new translation of 33,500 units,
which the divider must saturate to 0x7FFFFFFF. On that bench the run
caught 28 of 30 and 20 of 20 (1,055 s), and the survivors are the two
argued equivalent in section 4. The whole sign-off run of commit fd708e9
ran before that step was added, so its mutant figure is the earlier one.
