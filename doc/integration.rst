.. ===========================================================================
.. integration.rst : integration notes for icp_top
.. ===========================================================================

=====================================================
Chacora-ICP registration engine: integration notes
=====================================================

1 Design
========

``icp_top`` is the scan-to-map registration engine of the localization
SoC. The host loads a map and a scan of up to 2,048 points each through an
AXI4-Stream port, programs the search and the starting pose through
AXI4-Lite registers, starts a registration and waits for the interrupt.
The block is a hard macro in ASAP7 holding four instances of one hardened
tile, ``icp_tile``, and the top logic between them. All of its pins are on
the west edge.

The ports, registers and bus formats are given in the interface document,
and the function in the function document. These notes give what the chip
around the block must provide to place it, power it and time it.

Figures measured on a layout name their run. The current outline is
routed with no violation and passes sign-off at both levels (flow of
commit 434580f, the top's run record, section 27); the drop, the power
and the port budgets below come from that run. Figures that name the
reference run come from the previous outline (die 412.128 x 216.000 um,
tile 168.048 x 84.240 um), routed as a dirty first pass with detailed
routing stopped after its first iteration (the run record of the top's
first sign-off); they show the order of magnitude only. Figures that rest on the abstract SRAM models (SRAM
timing, power and IR drop) are estimates.

2 Outline
=========

The block is a rectangle with a notch in the middle of its east edge. The
notch holds the safety island's lockstep core, which the chip places
there. The following table gives the top's outline for routing
(Implementation, section 5.5). Coordinates are in um from the block's
south-west corner.

.. table:: Outline

   ======================  ====================================================
   Item                    Figure
   ======================  ====================================================
   Die                     442.584 x 203.040 um, 2.18:1
   Notch                   x 354.078 to 442.584, y 81.27 to 121.77
   Spine                   y 79.38 to 123.66, from x 66.960 to the die's east
                           edge, the notch in its middle
   Tile                    181.440 x 78.300 um, four instances
   u_tile_nw               R0 at (66.960, 123.66)
   u_tile_sw               MX at (66.960, 1.08)
   u_tile_ne               R0 at (260.064, 123.66)
   u_tile_se               MX at (260.064, 1.08)
   West strip              x 0 to 66.960, the four scan RAMs and the port logic
   ======================  ====================================================

The block has no cell, wire or via in the notch and no pin on its edges,
and its bump plan keeps every pad off it (section 4.1). Inside the block
the notch is a hard blockage on every layer, M1 to M9. Everywhere else
the block uses every layer: signals on M1 to M7, and its power mesh on M8
and M9. No chip signal may cross the block. The abstract (section 10) is
a rectangle of the die's size that obstructs every layer over the block,
with the notch drawn as an obstruction on every layer as well, so a chip
floorplan that places the lockstep core in the notch must cut the notch
out of the block's outline.

3 Pins
======

Every signal pin is on the west edge, on M6, in one column centred on the
spine. Pins stand on every second M6 track (0.128 um) with 0.512 um
between groups, each pin 0.512 um deep and 0.032 um wide. There are no
pins on the north, south or east edges or on the notch. The following
table gives the groups from south to north. The span on the current
outline follows from the floorplan stage's rule for the outline above;
the placed pins are those of the abstract. The span of the reference run
was measured on its routed database (``make bus-report``).

.. table:: Pins by group, west edge, M6

   ====================================  =====  ===================  ===================
   Pins                                  Count  y on this outline    y, reference run
                                                (um)                 (um)
   ====================================  =====  ===================  ===================
   s_axis_tdata[0:63], tvalid, tlast,    67     86.992 to 95.440     93.46 to 101.90
   tready
   clk                                   1      95.952               102.42
   clk_lite                              1      96.464               102.93
   rst_n                                 1      96.976               103.44
   s_axil_* (AXI4-Lite order), irq       101    97.488 to 110.288    103.95 to 116.75
   scan_en, scan_mode, scan_in[0:19],    42     110.800 to 116.048   117.26 to 122.51
   scan_out[0:19]
   ====================================  =====  ===================  ===================

The AXI4-Lite group runs in the order awaddr, awvalid, awready, wdata,
wstrb, wvalid, wready, bresp, bvalid, bready, araddr, arvalid, arready,
rdata, rresp, rvalid, rready, irq, each bus from bit 0. The block has 213
signal pins. The abstract's VDD and VSS pins include the M9 straps on
which the bumps land (section 4).

4 Power
=======

4.1 Supplies and bumps
----------------------

The block has one supply, VDD, and its ground VSS. Its corners are SS
at 0.63 V, TT at 0.70 V and FF at 0.77 V. It is fed from a bump grid that
the chip's package must provide over the block. The grid is part of the
block's power plan, because the static drop inside the block is analysed
with a source at each bump.

Bump rows stand 20 um apart and alternate between VDD and VSS, starting
with VDD in the south. Each row is shifted by half a pitch from the one
below, so each rail has a bump every 40 um in x and in y. The lattice is
centred on the die. A bump's pad is 16 um wide and lands on every M9
strap of its rail beneath it. M8 and M9 carry straps 2.0 um wide at a
6.0 um pitch across the whole die. A bump whose pad would overlap the
notch moves out to the notch's nearer edge, 2 um clear of it.

On the outline above this rule gives 10 rows of 11 bumps: 55 for VDD and
55 for VSS. Two VDD bumps move south of the notch (y 70.46) and three VSS
bumps move north of it (y 130.42). The power grid stage prints the count
it placed, and writes the bump positions as the sign-off's source points
(``signoff/icp_top.power.toml``).

4.2 IR drop budget
------------------

The static drop limit of 2.5% of the supply on each rail is shared out
between the levels, because their drops add. The tile takes 0.5% from its
supply straps to its cells, and the top takes 2.0% from the bumps to the
tile's strap pins and to its own cells. The drop from the chip's supply to
the bumps is outside the block's 2.5%. The following table gives the
split and the figures measured so far. All are estimates, because the
SRAM power is estimated at 4 mW per 256x64 bank (32 in the block) and
6 mW per 256x128 scan RAM (4 in the block).

.. table:: Static IR drop per rail

   =====  ======  =======================================================
   Level  Limit   Measured (sign-off's ir check)
   =====  ======  =======================================================
   Tile   0.5%    0.475% on VDD, 0.460% on VSS, tile of the 2.18:1 outline
   Top    2.0%    1.57% on VDD (u_tile_se), 1.49% on VSS (u_tile_ne),
                  final route of the 2.18:1 outline (flow of 434580f)
   Total  2.5%    2.05% on VDD, 1.95% on VSS (the two levels added)
   =====  ======  =======================================================

The first outline's run dropped the bumps over the notch and read 2.59%
on VDD and 4.17% on VSS. The rule of section 4.1 moves those bumps
instead, the M8 straps are phased to the tiles' M5 straps, and the via
stacks from the top's grid into the tiles' straps are held to five rows
(the top's run record, section 20). The block draws 290.3 mW in the
sign-off power figure of the final route (estimate, workload at TT),
most of it in the macros (the four tiles, each with the 61.7 mW of its
own run, and the scan RAMs).

5 Clocks
========

5.1 Requirements
----------------

The block has two clock inputs, timed inside the block as one synchronous
system. The following table gives their requirements at the block's pins.

.. table:: Clock requirements

   ===========  =========  ====================================================
   Clock        Frequency  Requirement at the block's pins
   ===========  =========  ====================================================
   clk          900 MHz    core clock, period 1.111 ns
   clk_lite     450 MHz    ``clk`` divided by 2, rising edges aligned with
                           ``clk``
   both, shift  100 MHz    the same scan shift clock on both ports
   ===========  =========  ====================================================

``clk_lite`` must be produced by a synchronous divider from the source of
``clk``, so that every rising edge of ``clk_lite`` coincides with a rising
edge of ``clk``. Paths between the two clocks have no synchronizer and are
timed at one ``clk`` period. The skew between the two clock pins must stay
within 20 ps in either direction, measured at the block boundary, at
every corner. The block adds these 20 ps to the setup and hold
uncertainty of every path between the two clocks (53 ps setup, 28 ps
hold), so a larger skew on the chip is not covered by the block's
sign-off.

5.2 Insertion delay
-------------------

The ``clk`` tree runs along the spine as a trunk. It balances the tiles'
registers, whose insertion delay behind the tile's clock pin is read from
the tile's timing model, against the top's own registers. The
``clk_lite`` tree serves the register file only and is delayed at its root
until its registers are clocked close to the mean ``clk`` arrival (16.5
ps before it at SS on the final route), against the plan's 30 ps.
The following table gives the mean insertion delay from each clock pin to
its registers and the spread, on the final route (flow of commit
434580f: sign-off's clocks figures and ``make check-clocks``, extracted
parasitics).

.. table:: Clock insertion delay, final route

   ===============================  ======  ======  ======
   Figure                           SS      TT      FF
   ===============================  ======  ======  ======
   clk, mean to the registers (ps)  469.5   351.4   285.0
   clk_lite, mean (ps)              453.1   332.3   260.5
   ===============================  ======  ======  ======

At SS the top's ``clk`` registers spread over 137.6 ps (112.4 ps at FF),
the tiles' registers lie within 14.8 ps of the top's mean (28.4 ps at
FF), and ``clk_lite``'s registers are 16.5 ps before ``clk``'s mean
(24.5 ps at FF), against 30 ps. Inside each tile the registers spread
over 24.5 ps at SS and 27.4 ps at FF (``make check-clocks``, flat). The
registers on the block's port paths lie within 38.6 ps of
the mean. The port budgets of section 7 count from the mean arrival, and
the block's Liberty view carries its clock latencies into the chip's
timing.

6 Reset
=======

``rst_n`` is active low, asserts asynchronously and is released through
one two-flop synchronizer for each clock, each followed by one timed flop
that drives its domain. There is one reset input, so both clock domains
and all four tiles are always reset together.

``rst_n`` must be held low for at least 8 ``clk_lite`` cycles (16 ``clk``
cycles, 17.8 ns), with both clocks running. The synchronous resets inside
the block need clock edges, so a reset applied with stopped clocks is not
complete until these cycles have run. While the reset is applied the
ready outputs are low, so no transfer is accepted. A transfer in flight on
the AXI4-Lite port is dropped without a response, so the host must reset
its master together with the block.

Release reaches the domains in a fixed order. The following table gives
the edge at which each domain's reset register falls, counted from the
first edge that samples ``rst_n`` high at the domain's synchronizer.

.. table:: Reset release order

   ==========================  ===================  ==========================================
   Registers                   Reset falls at       Path
   ==========================  ===================  ==========================================
   top, ``clk`` domain         ``clk`` edge 3       two synchronizer stages, the timed flop
   top, ``clk_lite`` domain    ``clk_lite`` edge 3  two synchronizer stages, the timed flop
   tiles                       ``clk`` edge 6       the control's tile reset register (edge 4),
                                                    the broadcast station (edge 5), the tile's
                                                    own reset register
   ==========================  ===================  ==========================================

The map and scan memories are not cleared by reset. In scan test
(``scan_mode`` high) the synchronizers are bypassed and ``rst_n`` drives
the resets directly.

7 Port timing and budgets
=========================

7.1 Block ports
---------------

Each port is timed against the clock of its interface, counted from the
mean clock arrival at the block's registers. The figures in the following
table are the delays outside the block, which the chip must meet. The
time left inside the block is the period less the external delay and the
33 ps setup uncertainty.

.. table:: Port budgets

   ====================================  ========  =========  ==========  ============
   Ports                                 Clock     Direction  Outside     Inside
   ====================================  ========  =========  ==========  ============
   s_axis_tdata, tvalid, tlast           clk       in         0.500 ns    0.578 ns
   s_axis_tready                         clk       out        0.555 ns    0.523 ns
   s_axil_* inputs                       clk_lite  in         0.900 ns    1.289 ns
   s_axil_* outputs                      clk_lite  out        1.000 ns    1.189 ns
   irq                                   clk_lite  out        1.000 ns    1.189 ns
   scan_in, scan_out, shift              clk or    in, out    0.200 ns    9.767 ns
                                         clk_lite
   ====================================  ========  =========  ==========  ============

Hold assumes no delay outside (minimum 0 ns). Each port is driven by a
BUFx2 and loads 5 fF in the block's analysis. ``s_axis_tready`` comes from
a register, and a beat is taken in each cycle in which TVALID and TREADY
are both high. ``irq`` comes from a ``clk_lite`` register. Scan chains 0
to 18 shift on ``clk`` and chain 19 on ``clk_lite``. ``scan_en`` and
``scan_mode`` must be held low in functional mode, and they are timed
with no outside delay. ``rst_n`` is bounded at one ``clk`` period from
the pin on assertion only.

7.2 Tile budgets
----------------

Each tile pin is the end of a one-cycle path between a top station and a
tile register. The tile's constraints split the period at the pin, half
outside (0.5555 ns in functional mode, 5.0 ns in shift) against the mean
register arrival inside the tile, so each level can be closed alone.
``make check-port-budgets`` holds the routed top to these budgets at SS:
each tile input's arrival from its station, counted from the tile's
register clock arrival, must be within the input budget, and each tile
output must leave within the tile's own share (the period less the
budget and the uncertainty) and reach its station within the output
budget. The tile's reference register lies between the earliest and the
latest register arrival of the tile's timing model, and each figure is
taken against the bound that reads worse. Scan pins are judged in shift,
every other pin in functional mode. In shift ``scan_en`` is left free,
because OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1. The following table gives the worst
pin of each group on the final route of the 2.18:1 outline (flow of
commit 434580f, ``make check-port-budgets``).

.. table:: Tile pins against the tile's budgets, SS, final route

   ============  =====  =========  =====  =====  ===========================
   Pins          Mode   Figure     ps     Limit  Worst pin
   ============  =====  =========  =====  =====  ===========================
   bcast_in      func   arrival    442.5  555.5  ``u_tile_ne/bcast_in[51]``
   rst_n         func   arrival    286.3  555.5  ``u_tile_nw/rst_n``
   res_credit    func   arrival    317.2  555.5  ``u_tile_se/res_credit``
   res_out       func   leaves     281.2  522.5  ``u_tile_se/res_out[30]``
   res_out       func   outside    244.7  555.5  ``u_tile_se/res_out[21]``
   qry_credit    func   leaves     251.7  522.5  ``u_tile_se/qry_credit``
   qry_credit    func   outside    193.4  555.5  ``u_tile_nw/qry_credit``
   scan_in       shift  arrival    547.6  5000   ``u_tile_se/scan_in[2]``
   scan_out      shift  leaves     414.8  4967   ``u_tile_nw/scan_out[3]``
   scan_out      shift  outside    463.0  5000   ``u_tile_se/scan_out[0]``
   ============  =====  =========  =====  =====  ===========================

``tile_id`` is tied and ``scan_en`` and ``scan_mode`` are held in
functional mode, so they have no arrival there. All 1,072 judged figures
of that route meet their budgets; the scan inputs reach the tiles through
the ECO's repeaters (runs/top_closure.rst, sections 26 and 27).

8 Scan
======

The block has full scan with 20 chains. Chains 0 to 15 run through the
tiles, four a tile (``scan_in[4k+3:4k]`` to tile k in the order
``u_tile_nw``, ``u_tile_sw``, ``u_tile_ne``, ``u_tile_se``), straight
from the west-edge pins to the tile's pins and back. Chains 16 to 19 hold
the top's own flops, 16 to 18 on ``clk`` and 19 on ``clk_lite``. No chain
mixes clocks, and every flop is on a chain except the reset
synchronizers. The following table gives the scan ports.

.. table:: Scan ports

   ==============  =====  =============================================
   Port            Width  Use
   ==============  =====  =============================================
   scan_en         1      shift enable, also the clock gates' test enable
   scan_mode       1      test mode, bypasses the reset synchronizers
   scan_in         20     chain inputs
   scan_out        20     chain outputs
   ==============  =====  =============================================

A shift is run with ``scan_mode`` and ``scan_en`` high, ``rst_n`` high,
and both clock ports carrying the same 100 MHz clock. The block's
sign-off times shift (both controls high) and functional operation (both
low). A pattern's capture cycle drops ``scan_en`` with ``scan_mode`` held
high; it is not timed as a mode of its own, and ``rst_n`` then drives the
resets directly. The ASAP7 scan flop has only an inverted output, so each
flop inverts the data that passes it, and the test patterns must account
for it. In the reference run the tile chains held 807 to 809
flops and the top's longest chain 2,932 flops, so one load takes about
2,932 cycles (29.3 us at 100 MHz). ``make check-scan-shift`` flushes every
chain of both levels in simulation.

9 Tile timing model
===================

The top is timed with the tile as a cell of its timing model, one Liberty
file a corner (``icp_tile_slow.lib``, ``_typical``, ``_fast``: SS at
0.63 V and 100 C, TT, FF). The model holds the following for the
tile's clock pin ``clk``:

* a setup and a hold constraint from each input pin to the rising edge of
  ``clk``,
* a delay and slew table from ``clk`` to each output pin, over loads of
  1.44 to 92.16 fF,
* the earliest and latest register clock arrival behind ``clk``
  (min_clock_tree_path and max_clock_tree_path), which the top's tree
  balances against,
* each pin's capacitance and the tile's area,
* a max_transition on each input that the tile reads, the tightest limit
  of the cell pins that it drives inside (320 ps on ASAP7), and a
  max_capacitance on each output, its driver's limit less the wire and
  pin load already inside (91.7 to 184.2 fF).

It does not hold the paths between registers inside the tile, the port
budgets, or power. In the reference run the tile's SS view gave 132.3 ps
and 209.6 ps of register arrival behind the clock pin and 13.0 fF on
``clk``.

Each view is written in a session of its own corner from the tile's final
database and its final SPEF, which the tile's finish stage extracts with
OpenROAD and the platform's extraction rules. ASAP7 has one rule set, so
one SPEF serves every corner. The session reads the tile's flow
constraints (mode func with the scan controls free) without their
driving cell, because a driving cell on ``clk`` would be counted into
every arc. The pin limits let the top's repair and its electrical check
judge the slew that the top delivers to each tile input and the load on
each tile output. Inputs that the tile leaves unread carry no limit.

10 Hand-off views
=================

``make handoff`` builds every view from the final databases of both
levels into build/handoff/icp_top/ and build/handoff/icp_tile/, and reads
them back. The following table lists the views of each level and what
they serve.

.. table:: Hand-off views

   =====================  ============================================================
   View                   Use
   =====================  ============================================================
   GDS                    routed layout for the chip's stream-out, the tiles merged
                          into the top
   LEF                    abstract for chip floorplanning and routing: outline with
                          the notch, pins, blockages on every layer
   Liberty SS, TT, FF     timing model of the block for chip-level timing: setup at
                          SS, hold at SS and FF, with the pin limits of section 9
   Verilog                netlist of the routed block, tiles as instances, for
                          chip netlist assembly, LVS and gate-level simulation
   SPEF per corner        parasitics of the routed block for a flat chip-level run,
                          one for each corner (identical on ASAP7)
   SDC per mode           the block's constraints of modes ``func`` and ``shift``,
                          port delays resolved against the layout's clock arrivals,
                          for checking the chip's budgets against the block's
   =====================  ============================================================

The Liberty, netlist and SPEF views are meant for chip-level timing, in
which the 20 ps clock skew of section 5 and the port budgets of section 7
are the block's assumptions. The tile's views are handed over as well,
for a flat run that reads each tile's netlist and SPEF under its instance.

icp_top's Liberty views carry pin limits made as the tile's are (section
9): a max_transition of 320 ps on each of the 130 inputs that the block
reads, and on each output a max_capacitance of 89.1 to 91.9 fF, its
driver's limit less the wire and pin load inside. Three kinds of pin
carry no limit: the 20 inputs that the block leaves unread
(``s_axis_tdata[63:48]``, ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``),
and ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``, which a tie cell holds at
0 and which have no timing arc.

The views of release 1.1 are those that ``make handoff`` built from the
build of commit e13f9a2 at commit d3e0891 and read back at both levels
(LEF, Liberty and timing read-back pass, the read-back slack equal to
sign-off's at every mode and corner; runs/rounding_pin_limits.rst,
section 11).

11 Host sequence
================

11.1 Load and start
-------------------

A registration is run by the following steps. Every command is a write to
``CTRL``, and each step waits for the event in the third column before the
next step begins.

.. table:: Load and start sequence

   ====  ==========================================================  ============================
   Step  Host action                                                 Wait for
   ====  ==========================================================  ============================
   1     release ``rst_n``                                           5 ``clk_lite`` cycles
   2     write ``MAP_COUNT``, then ``CTRL.LOAD_MAP``                 --
   3     stream ``MAP_COUNT`` beats, TLAST on the last               ``STATUS.LOAD_DONE``
   4     write 1 to ``LOAD_DONE``, check ``LOAD_ERR``                --
   5     write ``SCAN_COUNT``, then ``CTRL.LOAD_SCAN``               --
   6     stream ``SCAN_COUNT`` beats, TLAST on the last              ``STATUS.LOAD_DONE``
   7     write 1 to ``LOAD_DONE``, check ``LOAD_ERR``                --
   8     write ``RADIUS_SQ``, ``VISIT_LIMIT``, ``ITERATIONS``,       --
         ``EIGEN_GAP`` and the POSE registers
   9     write ``CTRL.START``                                        ``STATUS.DONE`` or ``irq``
   10    read the pose, ``STATUS.DEGENERATE``, the counts            --
         and the sums, write 1 to the sticky bits
   ====  ==========================================================  ============================

The engine is idle, loading or registering, and a command is taken only
when it is idle. A command written at any other time, or a write to a
configuration or pose register during a registration, is ignored and sets
``STATUS.CMD_REJECTED``. The host must therefore wait for ``LOAD_DONE``
before the next load or the start, and for ``DONE`` before it changes the
configuration. The map reaches every tile within 5 ``clk`` cycles of its
last beat, so a registration may start as soon as ``LOAD_DONE`` is seen.

A new scan can be loaded against the same map, and a further ``START``
continues from the pose then in the POSE registers. The map and the scan
may be loaded in either order.

11.2 Run time
-------------

With a 2,048-point map and scan and ``VISIT_LIMIT`` 32, an iteration
takes at most 15.6 ``clk`` cycles per scan point for any input, covering
search, drain, solve and compose (section 8 of the function document),
against a target of 16 at three walkers a tile. One iteration on 2,048
points then takes at most 31,861 cycles (35.4 us). The bench's workload
run, a street scene, measured 11.04 cycles. A smaller visit limit shortens
the search and a larger one lengthens it.

12 Map order
============

The host must stream the map as an implicit kd-tree in level order, with
beat k carrying node k. The ordering rule is given in section 4 of the
function document. The module ``model.kdtree`` of this repository builds
exactly that order (``build`` returns the points in node order and
``build_order`` their input positions), and the host's builder must give
the same result for the same input.

The engine does not check the order. A map that breaks it gives pairs that
may not be the nearest, without any error. The scan has no order
requirement, since each scan point is tagged by its position in the load.

Coordinates are signed 16-bit integers in units of 4 mm, so the map and the
scan span about 131 m from the origin on each axis. A scan point that the
pose moves outside this range is skipped for that iteration.

13 Interrupt
============

``irq`` is active high and level sensitive. It is high while any sticky
bit of ``STATUS`` (``DONE``, ``LOAD_DONE``, ``LOAD_ERR``, ``DEGENERATE``,
``CMD_REJECTED``) is set together with its bit in ``IRQ_ENABLE``, and it
follows the condition by one ``clk_lite`` cycle. The host clears it by
writing 1 to the sticky bits. An event in the same cycle as the clearing
write wins, so the bit and ``irq`` stay set and no event is lost.
