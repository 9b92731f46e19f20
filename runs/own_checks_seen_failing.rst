.. ===========================================================================
.. own_checks_seen_failing.rst : flat checks of both levels on bad inputs
.. ===========================================================================

==========================================
icp_top: flat checks on bad inputs
==========================================

The routed top did not exist when these checks were written, so they were
run on the routed tile (``final.v``, ``final.spef``) and the placed top.
The top's netlist was written from its placed database, and its SPEF from
placement estimates (``estimate_parasitics -placement -spef_file``). The
placed top has no clock tree, so its clocks reach about 8,400 flops through
one unbuffered net. That input is bad by itself, and each check fails on it.

1 Flat timing
=============

``make check-flat-timing`` with the inputs pointed at those files ran four
sta sessions in about three minutes and failed::

   mode   corner check     WNS ps       TNS ps  unloaded
   func   slow   setup   -21054.4  -45497356.0      1964
   func   slow   hold    -21949.4  -60455748.0      1964
   func   fast   hold     -9775.9  -37342372.0      1964
   shift  slow   setup     3502.4          0.0      1964
   shift  slow   hold     -5326.8   -8263112.5      1964
   shift  fast   hold     -4143.6   -6043214.5      1964
   FLAT FAIL: 5 problems

The 1,964 drivers without parasitics have no load: 1,304 clock tree dummy
loads in the tiles, 640 reserved SRAM read bits and 20 unused port bits.

A session on a copy of the tile SPEF with its first net (``_0000_``)
deleted found the driver of that net in every tile::

   problem: func_fast: unannotated loaded u_tile_nw/_6651_/Y
   problem: func_fast: 4 loaded drivers without parasitics, 0 partly annotated

With the top's SPEF read after the tiles' instead of before, 516 drivers
on nets across the tile edges were partly annotated, since the top's
networks replaced the tiles' parts. The session reads the top's SPEF
first, and then none are. A missing input (``build/icp_top/final.spef``)
ends ``FLAT FAIL: missing input`` before any session starts.

2 Clock balance
===============

``make check-clocks`` on the same inputs failed both balances at both
corners. Some of the slow-corner lines follow::

   slow   top clk reg              8370   2191.5  19023.1  10253.4  16831.6
   slow   top clk_lite reg          199    273.0    571.7    532.6    298.7
   slow   u_tile_nw reg            3234   5554.2   5579.6   5567.6     25.3
   slow   top clk_lite reg       mean - top clk mean  -9720.8 ps, bound 30 ps: FAIL
   slow   u_tile_nw reg          mean - top clk mean  -4685.8 ps, bound 33 ps: FAIL
   CLOCKS FAIL: 10 problems

The tiles' own trees spread by 25 ps at slow and 17 ps at fast.

3 SLVT share
============

``flow/check_slvt.py`` on a copy of the tile netlist with every third LVT
logic cell renamed to its SLVT twin failed::

   icp_tile     27383    18135     9245      3    33.8% FAIL
   SLVT FAIL: icp_tile

The unchanged tile netlist has 0.7% SLVT and the placed top 1.1%.

4 Untimed registers in shift mode
==================================

Flat timing now counts unclocked registers and unconstrained endpoints
(``check_setup -no_clock -unconstrained_endpoints``) and fails on any. On
the development inputs, with ``scan_en`` held at 1 by the shift mode's
case analysis, it failed in both shift sessions::

   problem: shift_slow: unchecked Warning: There are 21017 unconstrained endpoints.
   problem: shift_slow: unchecked scan_out[0]

OpenSTA passes no edge through a clock gate whose test enable is held at
1, so every gated register went untimed. Flat timing now leaves
``scan_en`` free in shift mode, which times scan and functional paths on
the shift clock. The same inputs then gave no unchecked pin in any
session, and the functional sessions had none before.

5 Stage checks of the top's flow
================================

The global routing stage's verdict (flow/top/grt.tcl, route_overflow)
stopped with an error on router output that holds no final congestion
table, returned at least 1 on a log that holds the router's warning
GRT-0115, and returned 15, 0, 61 and 0 on four logged routes whose tables
read so (runs/top_global_route.rst, section 8). In the stage it stopped
two builds, at 15 units after repair and at 48 before it.

The GDS step (flow/top/gds.py) stopped on its check that the tile's cell
has layout, when KLayout had skipped the tile's GDS given by a relative
path (runs/top_first_signoff.rst).

6 Not checked
=============

Flat timing and the clock check have now run on the routed top: flat
timing failed on the dirty route's slack, and the clock and SLVT checks
passed (runs/top_first_signoff.rst); no run of flat timing has passed at
the top yet. A failure to parse a report line and a session time-out
were not provoked.
