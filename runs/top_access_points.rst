.. ===========================================================================
.. top_access_points.rst : the top's ECO routed on stable pin access, and
..                         the top built again on the mended tile
.. ===========================================================================

==============================================================
The top's ECO on stable pin access, and the top on its new tile
==============================================================

1 Pins without access point in the ECO
======================================

From a clean checkout of 70bc362, the ECO's detailed routing stopped on
a pin without access point (DRT-1231) in each of its three sessions:
``u_result_merge/entry_q[815]_reg/SE``, then
``u_solver/register_file[5][14]_reg/SE``, then
``u_accumulate/product_carry_q[26]_reg/D``. None of the three cells had
been touched by the ECO, and each session mirrored the cell that the one
before it had named, so whether the top finished rested on how many such
pins a route left.

The router raises DRT-1231 while it sets up a routing window: for each
pin that a kept wire reaches inside the window it takes the access points
of the pin's class, and with none of them inside the window it stops.
The router computes the pin access again in every session, and one
representative instance stands for each class of instances with the same
master, orientation and placed corner modulo the preferred track pitches
near the master's pin layers (the router's UniqueInsts). The
representative is the class's first instance in the database, and each
access point is checked against the shapes within five track pitches of
it. An ECO that resizes, moves or removes a class's first instance, or
puts an earlier instance into the class, hands the class to another
representative in other surroundings, and an edited cell beside the
representative's pins changes its surroundings. The class's access points
can then move off the places where the untouched members' wires were
routed to.

2 The mend
==========

flow/top/access_points.tcl forms the classes as the router does, takes a
snapshot of them before the ECO's first edit, and compares it with the
classes just before detailed routing. A class is routed again when its
first instance changed, or when an edited cell with shapes on a
representative's pin layer (or above) lies within 0.25 um of that pin.
Every untouched member of such a class loses the wires on its pins, and
those nets are routed with the nets that the ECO changed. eco.tcl and
eco2.tcl both do this, and a pin without access point now stops the
stage: the sessions that mirrored such cells are gone from the flow (they
are in flow/top/eco.tcl, flow/top/eco2.tcl and flow/top.mk at 70bc362).

Two checks were made on the routed tile of this build (scratch sessions,
not committed):

.. code-block:: text

   check                                                  result
   classes formed by access_points.tcl                    364, as the router reports ("#unique instances = 364")
   fresh pin_access on route.odb, against the stored       157,044 pins, 0 differ in access point or
   preferred access points of the route stage             pin access index

So a class that keeps its representative and its surroundings keeps its
access points from one session to the next. A trial on the routed tile
(78 cells resized and 427 moved by one site, their 1,637 nets taken off)
routed without DRT-1231 both with and without the mend, so the tile does
not show the fault, and the top's ECO is the test that counts.

3 The top on the mended tile
============================

The tile was built from a clean checkout (``make tile-handoff``, 41 min),
and gave route 0 violations, setup +13.6 ps and hold +6.7 ps extracted,
as at 2f9cd67. The top's stages then ran from its synthesis on the
tile's views. Their figures, from each stage's record (setup at SS and
hold at FF in ps, by the stage's own timing):

.. code-block:: text

   stage       setup    hold   violations   wall
   place       -16.4    +4.5                1,459 s
   cts         +16.4    +7.1                  274 s
   grt          +1.2    -9.5   overflow 0     292 s
   route        +1.2    -9.5   0            4,178 s
   eco          +7.6    -7.8   2            4,646 s

The first ECO, at bb88c08 with the class rule alone, stopped in its first
iteration on the same pin as at 70bc362::

   [ERROR DRT-1231] Pin u_result_merge/entry_q\[815\]_reg/SE does not have access point

The cell's class had kept its representative (reset_reg, untouched).
A scratch session that ran the ECO up to detailed routing read the
cause: the SE pin of SDFHx1 has an M2 bar from x 99.733 to 100.751 um,
and the kept wire of its net (net24726) runs onto the bar's west end and
ends at x 99.741 um. The pin's access point lies at x 100.737 um. Routing
windows are blocks of whole gcells (0.57 um), and the ECO's first
iteration uses windows with an edge at x 99.750 um, so the window west of
it holds the wire's end on the pin and none of its access points. The
route stage's own windows for that wire held both.

So the ECO also routes again every kept net with a wire end or via on a
pin in a gcell that holds neither the pin's preferred access point nor a
via on the pin (commit c0b56f3, ``eco_offpoint_nets``). From a clean
checkout of that commit the ECO routed to the end::

   access points: 41 of 481 instance classes to renew (22 with an edited cell beside the representative), 1350 untouched cells in them, 2826 nets routed again
   access points: 50027 routed nets read, 2012 with a wire that ends on a pin away from its access points (2505 pins)
   eco: setup 7.6 ps, TNS 0.0 ps, hold -7.8 ps, 5897 nets routed again, 2 violations

Its detailed routing took ten iterations (36,987 violations after the
first, 72 after the fifth, 2 after the tenth). Routing 5,897 nets again
made the stage about 35 minutes longer than the ECOs of earlier runs.

4 eco2, finish and the checks on the build of c0b56f3
=====================================================

eco2 mended the ECO's two markers, split 13 slow nets and repaired hold
on the ECO's extraction (-7.8 ps, then +5.1 ps by estimate); its class
and wire-end rules took 2,389 and 2,195 more nets, and it routed 4,610
nets in all to 0 violations (3,117 s) with no pin without access point.
The final stage then read setup +7.1 ps and hold +5.1 ps extracted. The
own checks of ``make signoff`` on this layout:

.. code-block:: text

   check                   result
   check-rules-icp_top     PASS, 2.180:1, channel 11.664 um
   check-scan-shift        PASS, 20 chains, 21,867 flops
   check-flat-timing       PASS, setup +7.1 ps at SS, hold +20.8 ps at SS, +3.2 ps at FF (both modes)
   check-clocks            PASS, tiles -10.0 to +10.3 ps (SS) and +2.9 to +29.9 ps (FF) from clk's mean, bound 33
   check-slvt              PASS, tile 0.6%, top 4.5%
   check-port-budgets      PASS
   bus-report              PASS

The top's sign-off run on it (``make signoff-run-icp_top``, 2,512 s with
eight checks at a time) gave ``SIGNOFF FAIL icp_top (not signed off): 29
passed; failed: slack, electrical``, drc (0 violations in its windows beside
248,795 markers of the rules that stock blocks break, and the own deck
on the whole GDS with no marker), lvs, ir (1.57%,
estimate), power (290.1 mW, estimate), coverage and mutants among the
checks that pass. The two failures::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/FF: 1 pins over; worst u_pose_transform/eco2_split_11_29677/A 0.3434 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.000963 ns (at least 0), scan_in[17] to u_pose_transform/pose[78]_reg/SI

The slow pin is the input of a BUFx24 that eco2's split put at one far
load of a long net: eco2 takes the driver's kind for its split buffers
and does not judge their input nets again. The hold endpoint lies on a
scan input port path, where sign-off read hold about 6 ps worse than the
flow's own timing. ``make handoff`` also failed in this run, because
make signoff ran it beside the top's sign-off run, whose report its
timing check reads; make signoff now runs it after that run. Run again after the top's
sign-off run, on the same views, it passes: LEF, Liberty and timing for
both levels, the top's timing equal to sign-off's in every mode and
corner (hold at FF -0.963 ps on both sides).

5 A last repair round, eco3
===========================

flow/top/eco3.tcl repairs slew and load (304 ps limit, 5% of load in
hand) and hold (10 ps in hand) on eco2's extraction (extract_eco2.tcl,
in a session of its own), and routes the changed nets with the same
access point rules; the final stage reads its database.

On the build of c0b56f3 it read, by estimate::

   eco3: slew and load violations 1, then 9; hold 5.1 ps, then 10.0 ps; setup 7.1 ps, then 7.1 ps (by estimate)
   eco3: 95 cells added or resized
   access points: 8 of 481 instance classes to renew (8 with an edited cell beside the representative), 1716 untouched cells in them, 4599 nets routed again
   access points: 49221 routed nets read, 2098 with a wire that ends on a pin away from its access points (2763 pins)

The first count is against the SDC's limits and the second against the
304 ps limit that the round sets, so whether it mends the slow pin was
not read. Its detailed routing (about 7,000 nets) was stopped in its
second iteration, after 18,871 violations in the first and no pin
without access point, since it and the top's sign-off after it could not
end within the working session. No layout has run eco3 to the end, and
the layout of record stays the build of c0b56f3.

6 What was not run or not read
==============================

- eco3 to the end, and a finish, sign-off and kit deck on its layout.
- The kit's deck on the top of c0b56f3: all 945 windows ran, but the
  whole-die run of the rules of long reach had not ended after two
  hours, so no result was read.
- One ``make signoff`` from an empty build, end to end, at one commit.
  This build ran as one ``make signoff`` at c0b56f3 (the tile's flow,
  the tile's sign-off and checks, the top's flow to GDS and the top's
  checks) with the top's sign-off run and ``make handoff`` run again
  by hand afterwards; the stages' inputs are the same at c0b56f3 and at
  the commits that followed until eco3.
- The class rule's reach (0.25 um from a representative's pins) rests on
  the router's check window of five track pitches, read in its source;
  no run showed a stop that only the class rule prevents.

