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

4 Not finished when this record was last written
=================================================

The second ECO, finish, GDS, sign-off, flat timing and hand-off of the top.

