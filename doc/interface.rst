.. ===========================================================================
.. interface.rst : ports, buses and registers of icp_top
.. ===========================================================================

=============================================
Chacora-ICP registration engine: interface
=============================================

1 Overview
==========

The engine registers a scan of up to 2,048 points against a local map of up
to 2,048 points by iterative closest point. The host loads the map and the
scan through an AXI4-Stream port, programs the search and the starting pose
through AXI4-Lite registers, starts a registration and waits for the
interrupt. It then reads the new pose, the pair count, the fit residual and
the sums of the last iteration.

Every coordinate is a signed 16-bit integer in units of 4 mm. Every point is
three coordinates (x, y, z).

2 Clocks and reset
==================

2.1 Clocks
----------

The block has two clock inputs. Both are timed as one synchronous system.

.. table:: Clock inputs

   ==========  =========  ==================================================
   Port        Frequency  Use
   ==========  =========  ==================================================
   clk         900 MHz    core: stream port, search, accumulation, solver
   clk_lite    450 MHz    AXI4-Lite slave, register file and irq
   ==========  =========  ==================================================

``clk_lite`` must be ``clk`` divided by two outside the block, with rising
edges aligned. The skew between the two clock ports, measured at the block
boundary, must stay within 20 ps in either direction. The implementation
adds this skew to the setup and hold uncertainty of every path between the
two clocks. In scan shift both ports carry the 100 MHz shift clock.

2.2 Reset
---------

``rst_n`` is active low. Its assertion is asynchronous and its release is
synchronized separately for each clock by a two-flop synchronizer. Each
synchronizer is followed by one ordinary flop on the same clock, and that
flop drives every reset, clock-gate override and ready gate of its domain.
Assertion and release are therefore both timed.

There is one reset input. Both clock domains and all four tiles reset
together, and no domain can be reset alone.

The minimum assertion length of ``rst_n`` is 8 ``clk_lite`` cycles
(16 ``clk`` cycles, 17.8 ns). That covers the synchronizer, the following
flop, the registered reset to the tiles, the tile's own reset register, and
two further edges for every synchronous-reset flop and every gated register
group.

The reset reaches each domain at the first edge of its clock after
``rst_n`` falls, when the flop after the synchronizer asserts. From then
on, and until the release reaches the domain:

* ``s_axis_tready``, ``s_axil_awready``, ``s_axil_wready`` and
  ``s_axil_arready`` are low, so no transfer is accepted.
* ``s_axil_bvalid``, ``s_axil_rvalid`` and ``irq`` are low from the next
  ``clk_lite`` edge, one edge after the ready outputs, because they are
  registers with a synchronous reset and not gated by the reset.
* Every clock gate is forced on, so gated register groups see clock edges
  and take their reset values.

A transfer in flight on the AXI4-Lite port when the reset asserts is
dropped, without a response. The host must reset its master as well. A
transfer may be presented at any time. The first after release is accepted
at the fifth ``clk_lite`` edge that samples ``rst_n`` high, at the earliest.

Memory contents (map and scan) are not cleared by reset.

3 Ports
=======

The following table lists every port of ``icp_top``. All ports are on the
west edge.

.. table:: Ports of icp_top

   ====================  =====  =========  ====================================
   Port                  Width  Direction  Function
   ====================  =====  =========  ====================================
   clk                   1      in         core clock
   clk_lite              1      in         AXI4-Lite clock, clk / 2
   rst_n                 1      in         reset, active low
   s_axis_tdata          64     in         one point per beat
   s_axis_tvalid         1      in         stream valid
   s_axis_tlast          1      in         last beat of a load
   s_axis_tready         1      out        stream ready
   s_axil_awaddr         9      in         write address (byte)
   s_axil_awvalid        1      in
   s_axil_awready        1      out
   s_axil_wdata          32     in
   s_axil_wstrb          4      in         byte strobes
   s_axil_wvalid         1      in
   s_axil_wready         1      out
   s_axil_bresp          2      out        OKAY or SLVERR
   s_axil_bvalid         1      out
   s_axil_bready         1      in
   s_axil_araddr         9      in         read address (byte)
   s_axil_arvalid        1      in
   s_axil_arready        1      out
   s_axil_rdata          32     out
   s_axil_rresp          2      out        OKAY or SLVERR
   s_axil_rvalid         1      out
   s_axil_rready         1      in
   irq                   1      out        interrupt, active high, level
   scan_en               1      in         scan shift enable
   scan_mode             1      in         test mode (bypasses reset sync)
   scan_in               20     in         scan chain inputs
   scan_out              20     out        scan chain outputs
   ====================  =====  =========  ====================================

The stream port is timed against ``clk``, the AXI4-Lite port and ``irq``
against ``clk_lite``. In functional mode ``scan_en`` and ``scan_mode`` must
be held low.

4 Stream port
=============

4.1 Beat format
---------------

Each beat carries one point. Bits 63 to 48 are ignored.

.. table:: Stream beat

   =======  =====  ===================
   Bits     Field  Format
   =======  =====  ===================
   15:0     x      signed, 4 mm units
   31:16    y      signed, 4 mm units
   47:32    z      signed, 4 mm units
   63:48    --     ignored
   =======  =====  ===================

4.2 Loads
---------

A load starts when the host writes ``CTRL.LOAD_MAP`` or ``CTRL.LOAD_SCAN``.
The number of points is ``MAP_COUNT`` or ``SCAN_COUNT``. ``s_axis_tready``
is high only while a load is active, and a beat is accepted in each cycle
in which TVALID and TREADY are both high. Beat k (counted from 0) writes
map node k or scan point k. The map must already be ordered as the
implicit kd-tree of section 4 of the function specification.

The load ends with the beat that carries TLAST:

* TLAST on beat ``count - 1``: a normal load.
* TLAST early, on beat k < ``count - 1``: the load ends after beat k.
  Points k + 1 and above keep their old contents. ``STATUS.LOAD_ERR`` is
  set.
* TLAST late: beats ``count`` and above are accepted and discarded until
  the beat with TLAST. ``STATUS.LOAD_ERR`` is set.

A load with a count of 0 ends at once. No beat is accepted, TREADY stays
low and ``STATUS.LOAD_DONE`` is set without ``STATUS.LOAD_ERR``.

The scan memory holds two points per word. A scan load that ends on an
even point k (an odd count, or TLAST early on an even beat) reads the word
of points k and k + 1 and writes it back, so point k + 1 keeps its old
contents.

TREADY rises at the second ``clk`` edge after the command's write is
accepted and stays high until the beat with TLAST. The port holds no more
than one beat, so back-pressure from the host (TVALID low) only delays the
load.

TREADY falls in the cycle after the beat with TLAST, and
``STATUS.LOAD_DONE`` is set at most 6 ``clk`` cycles after that beat. A map
node reaches the banks of all four tiles within 5 ``clk`` cycles of the
stream input register, so a registration may start as soon as
``LOAD_DONE`` is seen.

5 Registers
===========

5.1 Access
----------

The registers are 32 bits wide at word addresses, and address bits 1:0
are ignored. Writes honour ``s_axil_wstrb``. A read or write at an address
that is not listed returns SLVERR, and the write is ignored. A write to a
listed read-only register is ignored and returns OKAY. A read returns the
value before any write accepted in the same cycle. A read and a write may
be accepted in the same cycle, in either order of arrival.

The slave accepts a write when the address and the data are both valid
and no write response is waiting. ``s_axil_awready`` and ``s_axil_wready``
rise together for one cycle, in the ``clk_lite`` cycle after both valids
are seen. The slave accepts a read when no read data is waiting, with
``s_axil_arready`` high for one cycle in the ``clk_lite`` cycle after
``s_axil_arvalid`` is seen. A read and a write presented in the same cycle
are therefore accepted in the same cycle. The slave holds at most one
write and one read. A response counts as waiting in the cycle in which it
is taken, so the next write (read) is accepted at the second ``clk_lite``
edge after that handshake, at the earliest.

5.2 Ownership
-------------

The engine is either idle, loading or registering. ``icp_control`` decides
every change between these states. A command takes effect at the
``clk_lite`` edge that accepts it. Writes and reads accepted at later edges
see the new state.

* ``CTRL.LOAD_MAP``, ``CTRL.LOAD_SCAN`` or ``CTRL.START`` written while the
  engine is not idle is ignored and sets ``STATUS.CMD_REJECTED``. A load
  therefore never overlaps a registration, and TREADY stays low.
* A write to any configuration or pose register (``MAP_COUNT`` to
  ``EIGEN_GAP``, ``POSE_R00`` to ``POSE_T2``) while the engine is
  registering is ignored and sets ``STATUS.CMD_REJECTED``. The registers
  are read by the engine during the whole registration, so they must not
  change.
* Writes to ``MAP_COUNT`` and ``SCAN_COUNT`` during a load are ignored and
  set ``STATUS.CMD_REJECTED``.
* ``STATUS`` and ``IRQ_ENABLE`` may be written at any time.
* A write that is ignored under these rules returns OKAY.
* If a write to ``CTRL`` sets more than one command bit, ``START`` is
  taken and the others are ignored. If both load bits are set without
  ``START``, ``LOAD_MAP`` is taken.

5.3 Register map
----------------

The following table lists every register. Reset values apply after
``rst_n``.

.. table:: Register map

   ======  ============  ======  ==========  ===================================
   Offset  Name          Access  Reset       Contents
   ======  ============  ======  ==========  ===================================
   0x000   CTRL          W       --          commands, reads as 0
   0x004   STATUS        R/W1C   0x00000000  state and sticky events
   0x008   IRQ_ENABLE    R/W     0x00000000  enable per sticky event
   0x00C   MAP_COUNT     R/W     0x00000000  map points, 0 to 2,048
   0x010   SCAN_COUNT    R/W     0x00000000  scan points, 0 to 2,048
   0x014   RADIUS_SQ     R/W     0x00000000  radius squared, 4 mm units squared
   0x018   VISIT_LIMIT   R/W     0x00000020  node visits per query, 1 to 64
   0x01C   ITERATIONS    R/W     0x00000001  iterations per start, 1 to 255
   0x020   EIGEN_GAP     R/W     0x00000000  degeneracy threshold
   0x024   ITER_DONE     R       0x00000000  iterations run by the last start
   0x028   QUERY_COUNT   R       0x00000000  queries issued, last iteration
   0x030   RESIDUAL_LO   R       0x00000000  sum of squared distances, 31:0
   0x034   RESIDUAL_HI   R       0x00000000  sum of squared distances, 63:32
   0x038   SOLVE_CYCLES  R       0x00000000  clk cycles of the last solve
   0x040   POSE_R00      R/W     0x40000000  rotation, row 0 column 0, Q2.30
   0x044   POSE_R01      R/W     0x00000000  rotation, Q2.30
   0x048   POSE_R02      R/W     0x00000000
   0x04C   POSE_R10      R/W     0x00000000
   0x050   POSE_R11      R/W     0x40000000
   0x054   POSE_R12      R/W     0x00000000
   0x058   POSE_R20      R/W     0x00000000
   0x05C   POSE_R21      R/W     0x00000000
   0x060   POSE_R22      R/W     0x40000000
   0x064   POSE_T0       R/W     0x00000000  translation x, Q16.16, 4 mm units
   0x068   POSE_T1       R/W     0x00000000  translation y
   0x06C   POSE_T2       R/W     0x00000000  translation z
   0x100   SUM_N_LO      R       0x00000000  sums of the last iteration, 64 bits
   0x104   SUM_N_HI      R       0x00000000  each, low word first
   0x108   SUM_P0_LO     R                   sum of p x (scan, untransformed)
   ...     ...                               see 5.5
   0x17C   SUM_PQ22_HI   R
   ======  ============  ======  ==========  ===================================

5.4 Fields
----------

CTRL (write only, self-clearing):

.. table:: CTRL

   ===  =========  =================================================
   Bit  Name       Function
   ===  =========  =================================================
   0    START      start a registration of ITERATIONS iterations
   1    LOAD_MAP   start a map load of MAP_COUNT points
   2    LOAD_SCAN  start a scan load of SCAN_COUNT points
   ===  =========  =================================================

STATUS:

.. table:: STATUS

   ===  ============  ======  =============================================
   Bit  Name          Access  Function
   ===  ============  ======  =============================================
   0    BUSY          R       a registration is running
   1    LOADING       R       a load is active
   2    DONE          W1C     a registration ended
   3    LOAD_DONE     W1C     a load ended
   4    LOAD_ERR      W1C     a load ended with TLAST early or late
   5    DEGENERATE    W1C     a solve was skipped (pose kept)
   6    CMD_REJECTED  W1C     a command or register write was ignored
   ===  ============  ======  =============================================

A sticky bit is set by its event and cleared by writing 1. If an event and
a clearing write meet in the same ``clk_lite`` cycle, the event wins and
the bit stays set. CMD_REJECTED is set at the ``clk_lite`` edge that
accepts a refused register write, and one ``clk_lite`` edge later for a
refused command. BUSY and LOADING clear one ``clk_lite`` cycle before DONE
and LOAD_DONE are set. The end of a registration or load is therefore
marked by DONE or LOAD_DONE. ``irq`` is high while any sticky bit of
STATUS (bits 2 to 6) is set together with its bit in ``IRQ_ENABLE``.
``irq`` comes from a ``clk_lite`` register, one cycle after the condition.
``IRQ_ENABLE`` holds bits 6 to 2 only, and its other bits read as 0.

``ITER_DONE`` counts the iterations completed since the last ``START``.
``QUERY_COUNT`` is copied with the sums at the end of each drain.
``SOLVE_CYCLES`` counts ``clk`` cycles from the cycle in which the solver
is started to the cycle in which it reports done, counts in bits 15:0 and
stops at 0xFFFF. While a solve runs it reads the cycles counted so far.

Value registers are clamped when written, and read back as clamped:

.. table:: Clamping

   ===========  ======  =========================================
   Register     Bits    Clamp
   ===========  ======  =========================================
   MAP_COUNT    11:0    above 2,048 reads 2,048
   SCAN_COUNT   11:0    above 2,048 reads 2,048
   RADIUS_SQ    23:0    above 16,777,214 (2^24 - 2) reads 2^24 - 2
   VISIT_LIMIT  6:0     0 reads 1, above 64 reads 64
   ITERATIONS   7:0     0 reads 1, above 255 reads 255
   EIGEN_GAP    31:0    none
   ===========  ======  =========================================

The clamp is applied to the written word after byte strobes are merged,
with bits above the field taken as part of the value (so 0x01000000
written to RADIUS_SQ reads 0x00FFFFFE).

5.5 Sums
--------

After each iteration the accumulator's sums are copied to the SUM
registers, 64-bit two's complement, low word at the lower address. Offsets
are 0x100 + 8k for sum k. Every SUM register resets to 0.

.. table:: Sum registers

   ===  ===========  ====================================
   k    Name         Sum over accepted pairs
   ===  ===========  ====================================
   0    SUM_N        pair count
   1    SUM_P0       p x
   2    SUM_P1       p y
   3    SUM_P2       p z
   4    SUM_Q0       q x
   5    SUM_Q1       q y
   6    SUM_Q2       q z
   7    SUM_PQ00     p x times q x
   8    SUM_PQ01     p x times q y
   9    SUM_PQ02     p x times q z
   10   SUM_PQ10     p y times q x
   11   SUM_PQ11
   12   SUM_PQ12
   13   SUM_PQ20
   14   SUM_PQ21
   15   SUM_PQ22     p z times q z
   ===  ===========  ====================================

p is the scan point as loaded (untransformed) and q the matched map point.
RESIDUAL is the sum of the squared distances of the accepted pairs.

6 Internal buses
================

6.1 Broadcast bus
-----------------

One 80-bit bus runs from the top's issue register through one station to
the input register of every tile.

.. table:: Broadcast word

   ======  =======  ==========================================
   Bits    Field    Contents
   ======  =======  ==========================================
   79      valid
   78:77   kind     0 map node, 1 configuration, 2 query, 3 unused
   76:75   tile     target tile of a query
   74:64   index    map node index, or scan tag of a query
   63:0    payload  see below
   ======  =======  ==========================================

Payload of a map node or a query: ``{16'b0, z, y, x}``. Payload of a
configuration word: radius squared in bits 23:0, visit limit in bits 30:24,
map count in bits 43:32, zero elsewhere.

Map nodes and configuration words go to every tile. A query goes only to
the tile whose ID matches its tile field.

6.2 Result bus
--------------

Each tile returns an 84-bit result bus through one station to its merge
FIFO.

.. table:: Result word

   ======  ========  ============================================
   Bits    Field     Contents
   ======  ========  ============================================
   83      valid
   82:72   tag       scan tag of the query
   71:24   point     matched map point ``{z, y, x}``, 0 if none
   23:0    distance  squared distance, 0xFFFFFF if none
   ======  ========  ============================================

6.3 Credits
-----------

``qry_credit`` pulses once for each query slot that a tile frees, and the
top keeps one query credit counter per tile, starting at the query queue
depth (8). ``res_credit`` pulses once for each result that the top's merge
FIFO releases, and the tile keeps one result credit counter, starting at
the merge FIFO depth (8). Credit wires cross the spine through one station
each, as the data does.

6.4 Latencies
-------------

.. table:: Fixed bus latencies

   =========  ==============================================  ======  =====
   Path       Registers                                       Cycles  Bound
   =========  ==============================================  ======  =====
   Broadcast  issue, station, tile input                      2       3
   Result     tile output, station, merge FIFO write          2       3
   Map write  stream input, issue, station, tile input, bank  4       5
   =========  ==============================================  ======  =====

7 Tile port list
================

.. table:: Ports of icp_tile

   ==========  =====  =========  ==============================================
   Port        Width  Direction  Function
   ==========  =====  =========  ==============================================
   clk         1      in         core clock
   rst_n       1      in         reset, active low, synchronous to clk,
                                 held low for at least 16 clk cycles
   tile_id     2      in         tile number, tied at the top
   bcast_in    80     in         broadcast bus
   qry_credit  1      out        one pulse per freed query slot
   res_out     84     out        result bus
   res_credit  1      in         one pulse per released merge FIFO entry
   scan_en     1      in         scan shift enable
   scan_mode   1      in         test mode
   scan_in     4      in         scan chain inputs
   scan_out    4      out        scan chain outputs
   ==========  =====  =========  ==============================================

8 Shared resources
==================

Where two requests can meet on one resource, the outcome is fixed as
follows.

.. table:: Outcomes of meeting requests

   ==========================================  ==================================================
   Requests                                    Outcome
   ==========================================  ==================================================
   Two or more walkers on one bank             round-robin per bank, the others wait a cycle;
                                               results do not depend on the order
   Map write and a walker read on one bank     cannot meet: loads are refused while a
                                               registration runs, and walkers are idle otherwise;
                                               a bank write has priority in any case
   Accumulate and issue on one scan RAM        accumulate has priority, issue retries next cycle
   Register write and a status event           the event wins (5.4)
   Load or register write during an iteration  ignored, CMD_REJECTED set (5.2)
   START during a load                         ignored, CMD_REJECTED set (5.2)
   TLAST early or late                         4.2
   Four results in one cycle                   each tile has its own merge FIFO; round-robin
                                               into the accumulator; the order is free, the sums
                                               do not depend on it
   ==========================================  ==================================================
