.. ===========================================================================
.. kit_deck_windows.rst : the kit's DRC deck over every window of a level
.. ===========================================================================

==============================
Kit deck on the whole layout
==============================

1 The run
=========

Sign-off's drc check runs the platform's KLayout deck (asap7.lydrc in the
platform's drc folder) on 36 sample windows of 10 um, so most of a large
die is never read by it. ``make kit-deck-icp_tile`` and ``make
kit-deck-icp_top`` run the same deck over the whole of
``build/LEVEL/final.gds`` (top cell LEVEL), flat, in windows that tile the
die. flow/kit_deck.py cuts each window with its margin into a GDS of its
own, holding every shape that touches it, whole and flat. A pool of
workers runs the deck on the windows, one single-threaded KLayout each, and
one more KLayout runs the rules of long reach flat on the whole die at the
same time. The whole run is at ``nice 10``.

The run-time copy of the deck differs from the kit's in three ways. The
mode lines (``tiles``, ``tile_borders``, ``deep``, ``threads``) are
removed, ``source($in_gds)`` names the top cell, and a last line prints
``DECK FINISHED`` so that a run which stops early is seen. The settings
are given in the following table.

============================= ======== ===================================
Make variable                 Default  Use
============================= ======== ===================================
``KIT_DECK_WINDOW_UM``        10       window size
``KIT_DECK_MARGIN_UM``        1        margin around each window, at least 1
``KIT_DECK_WORKERS``          6        KLayout processes on the windows
``KIT_DECK_WHOLE_DIE_RULES``  5 rules  rules run on the whole die only
``KIT_DECK_WINDOW_TIMEOUT_S`` 1800     limit of one window run
``KIT_DECK_WHOLE_TIMEOUT_S``  14400    limit of the whole-die run
============================= ======== ===================================

A window can judge a rule only when the rule reaches no further than the
margin. The rules in the following table reach further, so they are left
out of the window deck and taken from the whole-die run alone.

============== ======= =============================================
Rule           Reach   Check
============== ======= =============================================
ACTIVE.LUP.1   30 um   device active to a tap of the same well
GATE.AUX.2     1 mm    gate grown vertically, then its holes counted
ACTIVE.AUX.3   1 mm    vertical notch in active
M8.W.5         2 um    M8 shrunk twice by 1 um
M9.W.5         2 um    M9 shrunk twice by 1 um
============== ======= =============================================

A window's marker counts only when its centre lies in the window proper,
so a fault in the overlap of two windows counts once. Each rule is classed
as stock when the platform's stock blocks also break it, else as beyond
stock. ``summary.txt`` and ``summary.json`` in
``CHECKS_DIR/kit_deck/LEVEL`` give the count of every rule, its source and
class, its first five marker boxes in um, the windows run,
the times and every failure. The exit codes are given in the following
table.

==== ================================================================
Exit Meaning
==== ================================================================
0    markers in stock rules only
1    markers in at least one rule beyond stock
2    no verdict: missing GDS or top cell, a KLayout run that crashed,
     failed, timed out or stopped before ``DECK FINISHED``, a missing or
     unreadable report, a marker without a shape, or a rule of the deck
     absent from its report
==== ================================================================

After the first failure the pending windows are not started and the
running ones are stopped, and the summary counts the windows that ran.

2 The tile
==========

The run was made on the tile's final GDS (181.44 x 78.32 um, sha256
3c19f595) from 09:34 to 09:49 UTC, beside the tile's sign-off and the
top's ECO, with four workers::

   make kit-deck-icp_tile KIT_DECK_WORKERS=4 \
        CHECKS_DIR=/var/cache/chacora/own/kitdeck/checks

Its figures are given in the following table.

=================== ===========================================
Item                Value
=================== ===========================================
Windows             152 of 152 (19 x 8), 10 um, margin 1 um
Window runs         4 to 53 s, 57.7 min in all
Whole-die run       9.4 min, 5 rules
Wall time           14.6 min
Largest process     2.7 GB resident
Result              exit 0, stock rules only
=================== ===========================================

The script ended with these lines:

.. code-block:: text

   kit_deck: 152 of 152 windows, 0 rule(s) beyond stock, 14 stock rule(s) with markers, 14.6 min
   kit_deck: PASS (stock rules only)

The rules with markers are given in the following table. The other 244
rules of the deck have none, the five whole-die rules among them.

================ ============ =======
Rule             Class        Markers
================ ============ =======
GATE.ACTIVE.S.4  stock             21
LIG.LISD.S.7     stock            512
LIG.S.4-5        stock           2104
M1.S.2           stock           2476
M1.S.4-5         stock              2
M1.S.6           stock            332
M4.S.3           stock             11
M4.S.4           stock              5
M4.S.5           stock           2716
M5.W.2           stock             34
V0.S.1           stock            131
V1.S.4           stock            506
V2.M3.AUX.2      stock          32948
V4.M5.AUX.2      stock          32962
================ ============ =======

Every count equals that of an earlier scratch run over the same windows,
which counted a marker once where it touched two windows. For the first
135 rules of the deck they also equal the flat counts that KLayout's log
gave in the deep runs of section 3. That scratch run took 27 min with
three to five windows at once, and counted 48 latch-up markers at the
window edges, where taps had been cut away. They are gone now that the
latch-up rule runs on the whole die only.

3 Why windows
=============

The deck as written sets ``tiles(1000.um)``, ``tile_borders(1.um)``,
``deep`` and ``threads(8)``. ``deep`` clears the tile size, so the deck
runs hierarchically on about one core (CPU time within 10% of wall time).
The deep runs on the tile are given in the following table.

================================= ========== ============================
Deep run                          Time       Reached
================================= ========== ============================
as written, threads 4             45.1 min   first latch-up line, 15.7 GB
without the latch-up lines        74 min     deck line 321 of 543
beside the flat latch-up run      56.8 min   deck line 289 of 541
================================= ========== ============================

All three were stopped by hand. The first latch-up line's
``not_interacting`` alone took 36.7 min, and at the pace of the other
two runs the deep deck needs at least 2 h on the tile. Flat, a 10 um window with a 1 um
margin takes 4 to 64 s, and the latch-up rule on the whole die takes 9 to
12 min and under 3 GB.

4 The check's own test
======================

``make check-kit-deck`` (tests/decks/run_kit_deck.py) builds a layout of
kit cells in 16 rows, every second one mirrored, 70 um wide with a lone
inverter at its east end, which gives 8 windows. It plants these faults:

- an M2 wire 10 nm wide (M2.W.1), and a second one across the border of
  the first two windows, which must count once;
- two M3 wires 5 nm apart (M3.S.1), 40 nm wide, because the deck drops
  every M3 gap that touches an edge under 36 nm;
- an M4 strap 16 nm wide (M4.W.1) in a cell of its own, placed three
  times, once mirrored;
- the lone inverter (ACTIVE.LUP.1), 64 um from the rows so that its 30 um
  halo does not merge with theirs;
- an M5 plate 600 nm wide (M5.W.2, a stock rule).

Each fault must be found once, at its place and in its class, and the
latch-up markers must come from the whole-die run. The same layout
without the faults must pass. The script must exit with code 2 and name
the cause for a missing GDS, a missing top cell, a whole-die rule that
the deck does not write, and for decks that raise an error, exit early,
hang in a window or on the whole die, crash, write no report, write a
report that cannot be read, write a marker without a shape, or skip a
rule. The test passed in 87 s:

.. code-block:: text

   kit_deck test: M2.W.1   2 marker(s), beyond stock, [[1.5, 1.0, 2.5, 1.01], [9.4, 1.0, 10.4, 1.01]]
   kit_deck test: ACTIVE.LUP.1 2 marker(s), whole die, [[70.046, 0.027, 70.116, 0.108], ...]
   kit_deck test: clean layout, exit code 0, beyond stock [], stock ['LIG.S.4-5', 'V1.S.4']
   kit_deck test: deck that hangs on the whole die: exit code 2, whole die: timed out after 20 s
   kit_deck test: deck that writes a shapeless marker: exit code 2, ... unparsed marker of M2.W.1
   kit_deck test: PASS

5 The top
=========

``make kit-deck-icp_top KIT_DECK_WORKERS=5`` was run on the top's final
GDS of the build of c0b56f3 (442.58 x 203.04 um, 945 windows of 45 x
21), beside the top's sign-off run and a repair round. All 945 windows
ran in 65.5 min. The whole-die run of the five rules of long reach had
not ended after two hours, when the working session had to close, so
the run wrote no summary and the top has no result from the deck.

6 What was not run
==================

- The deck on the top to its end, as section 5 states.
- The deck as written, deep, to its end on either level (section 3).
- The bank macros are empty cells in the GDS (the kit has no layout for
  fakeram_256x64), so the deck reads only the wiring over and around them.
