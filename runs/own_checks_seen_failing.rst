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

7 Tile port budgets and the bus report
======================================

``make check-port-budgets`` was developed on the reference run's routed
top (the previous outline, dirty route): its final netlist, sign-off's SS
SPEF and the tile's slow view. There it judged 1,056 figures in two sta
sessions of about 2.5 minutes and passed. Its bad inputs were a tightened
budget, a tile SDC with a command that the budget reader does not know,
and a missing file.

A copy of the tile SDC with ``outside_share`` cut from 0.5 to 0.2 (a
222.2 ps budget in place of 555.5 ps) failed on 32 pins::

   problem: func: u_tile_nw/res_out[40] outside 227.8 ps over its limit 222.2 ps
   problem: func: u_tile_se/bcast_in[0] arrival 225.2 ps over its limit 222.2 ps
   PORT BUDGETS FAIL: 32 problems

The following table gives the worst figure of each failing group on
``u_tile_ne``, before and after the cut.

.. table:: Budget cut, u_tile_ne, func, SS

   ==========  =======  =====  ===========  ===========
   Pins        Figure   ps     Margin, 0.5  Margin, 0.2
   ==========  =======  =====  ===========  ===========
   bcast_in    arrival  244.5  311.0        -22.3
   res_credit  arrival  228.5  327.0        -6.3
   res_out     outside  249.8  305.7        -27.6
   ==========  =======  =====  ===========  ===========

A tile SDC with ``set_max_transition 320 [current_design]`` appended
stopped both sessions before the design was read::

   problem: func: Error: check_port_budgets.tcl, 95 invalid command name "current_design"
   problem: func: the session did not reach its end

A missing SPEF ended ``PORT BUDGETS FAIL: missing input`` before any
session started.

The first version held ``scan_en`` at 1 in mode shift, as the top's shift
constraints do. It failed on all 32 tile scan pins (``has no arrival``,
``reaches no timed register``): the port delays count from a register
behind a clock gate, and OpenSTA passes no clock edge through a gate whose
test enable is held at 1. The check now leaves ``scan_en`` free in shift,
as flat timing does.

``make bus-report`` is a report, not a check, but it stops on what it
cannot read. Given a missing database it ended ``bus_report: FAIL: no
database``, and given the tile's database, which holds no tile instance,
``bus_report: FAIL: the database does not hold four instances of
icp_tile``; both exited with 1.

Not run: either script on the final run of the current outline, which was
not made yet. A session time-out was not provoked.

8 Hand-off views
================

``make handoff`` builds the hand-off views of both levels in
``build/handoff`` and reads each back. It was run on the reference copies
of the previous finished databases (the top there is an older outline
with a dirty route), with the make variables ``HANDOFF_TILE``,
``HANDOFF_TOP``, ``HANDOFF_DIR`` and the two ``HANDOFF_*_REPORT`` pointed
at them. On those inputs every check of both levels passed, the top's
Liberty check in a separate run with the same arguments after the
corrections below. Every Liberty arc of both levels agreed with the
routed block within 0.001 ps, and the sign-off slack came back exactly at
every mode and corner of both levels, for example::

   timing: func   slow     setup     -50.378      -50.378   -0.000 ok
   timing: func   fast     hold       -5.067       -5.067   -0.000 ok
   timing: shift  fast     setup     761.078      761.078   +0.000 ok
   TIMING PASS: icp_top

Each check then read a bad input and failed, as the table below lists.

===================  ===========================================  ==============================================
Check                Bad input                                    Result
===================  ===========================================  ==============================================
check_lef.py         top LEF without the notch on V3              ``LEF FAIL: icp_top: 2 problems``
check_lef.py         top LEF with ``irq`` moved to the east edge  ``LEF FAIL: icp_top: 3 problems``
check_lef.py         top LEF cut off after 2 MB                   ``unparsed in port: VIA``, could not be read
check_lef.py         LEF file missing                             ``LEF FAIL: icp_top: could not be read``
check_liberty.py     tile's slow view copied as its fast view     ``LIBERTY FAIL: icp_tile: fast (458 problems)``
check_timing.py      tile SPEF without net ``u_xbar/_1343_``      ``TIMING FAIL: icp_tile: 3 problems``
check_timing.py      one top SDC a mode, from all three corners   func FF setup 1.437 ps off sign-off, FAIL
clock_gate_liberty   a Liberty file with no ICG cell              0 conditions, expected 10, exit 1
===================  ===========================================  ==============================================

The slow view read as the fast one is the fault that one session for
several corners gives. The check saw it both in the library's voltage and
in every arc::

   liberty: fast     clock_to_output   178 arcs, largest difference +185.148 ps at scan_out[3] clk clock_to_output rise
   problem: fast: icp_tile_fast.lib is at 0.63 V, the fast corner at 0.77 V

The SPEF without one net on the tile's worst setup path moved that slack
by 1.6 ps and left a loaded driver without parasitics::

   timing: func   slow     setup      21.567       19.981   +1.586 FAIL
   problem: func slow: unannotated_loaded u_xbar\/_3796_/Y

The three-corner SDC was the first design of the SDC writer, not a
prepared fault. With all corners in one session the SDC helper took one
reference register a clock for all corners, and sign-off takes the one
nearest the mean at each corner. The top's reset bound counts from that
register, so its slack moved with the register's latency. The writer now
runs once a mode and corner:

======================  ===============  =====================
Top, func mode          One SDC a mode   One a mode and corner
======================  ===============  =====================
SS setup, ps            -50.378          -50.378
TT setup, ps            197.642          197.046
FF setup, ps            242.845          241.408
Sign-off FF setup, ps   241.408          241.408
======================  ===============  =====================

On its first run the top's Liberty check failed on faults of its own: an
input on ``clk`` that reaches a register on ``clk_lite`` read one period
long, and ``set_max_delay`` paths from ``rst_n`` were left out although
the view makes setup arcs of them. Both were corrected in the check. A
second run crashed (signal 11, which the check reported as a failure)
because the path ends of one search were read after the next search had
freed them.

Not provoked: a session time-out, and a sign-off report for another
database than the one handed off (the timing check compares the report's
digest of ``final.odb`` and of the tile's views with the files read).

9 Register count on the netlists
================================

``make check-bus-latency-final`` now follows every route from its tile
pin (bus plan, section 5.1). It was run on the reference run's final
netlists of both levels (previous outline, dirty route), with
``BUS_LATENCY_NETLISTS`` and ``BUS_LATENCY_BUILD`` pointed at them and at
a scratch folder. All 18 paths passed at the planned counts, and the run
took about 40 seconds. Before the change the same run failed all 18
paths with ``no register named``.

Two copies of the top's netlist were then made, each with one register
replaced by an inverter from its D net to its QN net, which bypasses it,
and the script was run directly on each with the tile's netlist. With the
west station's ``u_bcast_west/bcast_out[5]_reg`` bypassed, the
check failed the broadcast and the map write::

   broadcast           256    1    2     2      3  FAIL
   map write          1984    3    4     4      5  FAIL
     broadcast: bit nw 5: route passes u_query_issue, not u_bcast_west > u_query_issue
   bus_latency: FAIL (2 of 18 paths failed)

With the issue register ``u_query_issue/bcast[5]_reg`` bypassed instead,
the broadcast still counted 2 cycles, because the station then reaches the
issue unit's control registers in one step. The station rule caught it::

   broadcast           348    2    2     2      3  FAIL
     broadcast: bit nw 5: station u_bcast_west/bcast_out[5]_reg has 24 registers of the route ahead of it, not 1
   bus_latency: FAIL (2 of 18 paths failed)

Both runs exited with 1. The following table gives the broadcast and map
write rows of the three runs.

=========================  ================  =======  ================  =======
Top netlist                Broadcast cycles  Verdict  Map write cycles  Verdict
=========================  ================  =======  ================  =======
As built                   2 to 2            pass     4 to 4            pass
Station bit 5 bypassed     1 to 2            fail     3 to 4            fail
Issue bit 5 bypassed       2 to 2            fail     3 to 4            fail
=========================  ================  =======  ================  =======

A missing netlist ended ``bus_latency: FAIL (design could not be read)``
with exit 1, and so did the top's netlist given without the tile's, which
stops the netlist read on the undefined tile module. The script on the
RTL, run directly with its default RTL folder, printed the same lines
before and after the change.

Not provoked: a tied or missing tile pin, a tile output pin driven by
two registers and a cell without a Liberty view, which the check also
fails on. The netlists of the current outline were not built yet.

10 Outline rules
================

The floorplan rule check (``flow/check_rules.py``) judges the top's outline
against the specification: a die between 2.15:1 and 2.25:1, and a notch
in the middle of the east edge a fifth of the width deep and a fifth of
the height tall (0.195 to 0.205 of each, centred within 1 um). Both rules
were run on a good and on a bad database.

.. table:: Outline rules on good and bad databases

   ==========================================  ======  ==============================================
   Database                                    Rule    Result
   ==========================================  ======  ==============================================
   2.18:1 floorplan (pdn stage)                aspect  PASS, 438.912 x 200.880 um, 2.185:1
   2.18:1 floorplan (pdn stage)                notch   PASS, 87.804 x 39.960 um, 0.200 and 0.199
   first routed top (1.91:1)                   aspect  FAIL, 412.128 x 216.000 um, 1.908:1
   2.18:1 floorplan, notch widened by 20 um    notch   FAIL, 107.804 x 39.960 um, 0.246 of the width
   ==========================================  ======  ==============================================

The widened notch was made by a scratch script that replaced the notch's
placement blockage on a copy of the database.

11 Spine empty span on the taller spine
=======================================

On the top outline for routing (Implementation, section 5.5) the notch
is shorter than the spine, and the rows of the spine run on above and
below it. The rule that no band of the spine is left empty over more
than a plain channel (12 um) had ended the spine only at a blockage that
spans its whole height; it then failed on the 1.89 um rows beside the
notch, which hold no cells. It now ends the spine at the blockage that
stands in the spine's middle. It was run on two placed databases of the
taller spine:

.. table:: Spine empty span on two placements

   ================================================  ==============================================
   Database                                          Result
   ================================================  ==============================================
   three spine fences, merge and accumulator in one  PASS, widest empty span 2.16 um
   four spine fences, the merge's fence 1.4 times    FAIL, widest empty span 44.28 um at x 83 um:
   its share (a trial, not kept)                     the placer left x 79 to 100 um empty
   ================================================  ==============================================
