.. ===========================================================================
.. design_review.rst : design review findings and their fixes
.. ===========================================================================

===============================================
Chacora-ICP registration engine: design review
===============================================

1 Method
========

The plan was reviewed by reviewers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it
step by step, recomputed its budgets and reported only faults that they
could show with a failing case. The plan as fixed was then reviewed again
in the same way.

Sections are cited below as "function 5.1" or "interface 2.2", meaning the
function document and the interface document of this engine. Bench runs
are named by their ``+test`` argument.

2 First review
==============

The following table gives every finding of the first review.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The SRAM models of the kit OR each write into the old word and start
       as unknown. Map node 5 written as (3, 0, -1) reads back with unknown
       bits, and a second scan load reads (3, 0, 0) where (1, 0, 0) was
       written.
     - The project has its own behavioural models of both SRAMs, which
       overwrite the word and keep the pins and timing of the macros.
     - reload run: two maps and scans loaded back to back, every
       correspondence of the second checked
   * - R2
     - high
     - The accumulator summed untransformed points while the solver
       composed its update with the old pose, so a 5 degree yaw was applied
       twice in the second iteration and the pose oscillated.
     - ``accumulate`` reads p by tag, and the solver maps the sums through
       the current pose before Horn's step and then composes (function 6
       and 7).
     - converge run: three iterations reach a known pose, bit-exact with
       the model
   * - R3
     - high
     - The four 16.72 x 84 um scan RAMs did not fit north and south of the
       spine in a 46 um west strip, and the pin channels had no room for
       2 x 267 pins and their hold buffers.
     - The west strip is 62 um wide, with the RAMs in two facing columns
       (y 15 to 183), ``scan_store`` and ``stream_in`` in the 24 um channel
       between them, and the west-edge pins on M6.
     - floorplan stage (legal macro placement) and the floorplan rule
       script
   * - R4
     - medium
     - The drain ended when the results reached the merge FIFOs, up to four
       results before the last sum update, so the pair count and the sums
       came from different cycles.
     - The drain ends when the pairs summed equal the queries issued, and
       the result latency is counted to the merge FIFO write (function 1,
       interface 6.4).
     - burst run: all four tiles return their last results in one cycle;
       the bus plan's register count
   * - R5
     - medium
     - A solve budget of 3,000 cycles allowed about two Jacobi sweeps with
       a one-bit iterative divider and root (about 190 cycles a rotation),
       where a 4x4 matrix needs four or five.
     - A fixed sweep count, a fast divider and reciprocal square root,
       and a solve of at most 4,000 cycles taken from the model's cycle
       schedule (function 7). The divider was planned as radix 4 and is
       radix 2 since R24.
     - workload run: ``cycles_per_correspondence`` and the solve cycles
       printed
   * - R6
     - high
     - The tiles never learned the map count. With 1,000 nodes a walker
       read node 1,000, and with 2,048 nodes index 2,048 wrapped to 0 in
       11 bits.
     - The configuration word carries a 12-bit map count, and a child is
       visited or pushed only when its index is below it (function 4).
       R16 widens the child index.
     - maps run: map counts 1, 2, 1,000, 2,047 and 2,048
   * - R7
     - high
     - A registered ready output (TREADY, AWREADY, WREADY, ARREADY) stayed
       high for up to one clock after the reset asserted, so a beat or a
       write was accepted and lost.
     - Each ready output is its register ANDed with the inverse of its
       domain's reset, taken from the timed reset flop of R20
       (interface 2.2).
     - reset run: ``rst_n`` asserted in mid-traffic at several phases; the
       four-state simulation
   * - R8
     - high
     - Clock-gated groups (walkers, solver, accumulator) whose enable was
       low saw no clock edge during reset and left it in a random state.
     - Every clock gate is forced on while its domain's reset is asserted.
     - reset run from a random start state; the gate-level runs of
       sign-off
   * - R9
     - medium
     - The solver ran on degenerate sets. No pair gives 0/0, one pair a
       zero matrix, and two or collinear pairs an arbitrary rotation about
       their line.
     - The solve is skipped below 3 pairs or when the two largest
       eigenvalues lie within ``EIGEN_GAP``. The pose is kept and
       ``STATUS.DEGENERATE`` is set, which can raise the interrupt.
     - degenerate run: 0, 1, 2 and collinear pairs
   * - R10
     - medium
     - With ``scan_en`` held at 1 the flow's timer saw no clock through the
       ASAP7 clock gates, so the shortest scan hops got no hold repair and
       failed at FF.
     - The flow uses one SDC with ``scan_en`` and ``scan_mode`` free, and
       sign-off applies each mode's case analysis.
     - sign-off timing of mode shift at FF; the scan shift simulation
       through every chain
   * - R11
     - high
     - A static IR split of 1.0% in the tile and 1.5% at the top left the
       top too little. The SRAMs alone draw about 150 mW, over 2 W/mm2,
       which gives 1.7 to 3.6% at a 50 um bump pitch.
     - The split is 0.5% in the tile and 2.0% at the top, with bumps at
       most 40 um apart, each a pad-width source on the M9 straps.
     - sign-off IR analysis at both levels
   * - R12
     - high
     - About 660 wires crossed the tile's middle against 541 M4 tracks in
       a 26 um walker band.
     - Read data is pre-muxed in each half of the bank row, the walkers sit
       around the middle, the band is about 33 um, and the floorplan stage
       reports the cut.
     - tile global-route congestion report and the cut count in its run
       record
   * - R13
     - medium
     - The spine between the tiles was left mostly empty, 36.8 um wide in
       the neck, wider than the 12 um allowed for a plain channel.
     - The top's units are spread along the data flow, with
       ``result_merge``, ``accumulate`` and ``solver`` between the pairs
       and in the neck.
     - channel-width script: widest empty span between tiles
   * - R14
     - high
     - The distance stage (three 17-bit differences, three 17x17 squares
       and a 36-bit sum) is 1.2 to 1.4 ns deep at SS against 1.078 ns, and
       a fifth visit cycle would give about 13 cycles per correspondence.
     - The differences are registered at the end of the read cycle, the
       squares are kept in carry-save form, and the final add and the
       compare move into the fourth cycle (function 5.2).
     - placed timing of the tile at SS (walker paths); workload run
   * - R15
     - low
     - With a 20 m radius (radius squared 25,000,000) a match at 17 m
       saturates to all ones, reads as no point and is dropped.
     - ``RADIUS_SQ`` is clamped to at most 2^24 - 2 when written
       (interface 5.4).
     - limits run: a radius above the limit written, read back and its
       pairs checked; the model self-check's clamp cases

3 Second review
===============

The following table gives the cases of the second review, which was made
on the plan with the fixes of section 2.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R16
     - high
     - With a full map of 2,048 points, a query beyond the map's low corner
       descends the left edge to node 2047. Its child index 4096 wraps to
       0 in 12 bits and passes the test against the map count, so the
       root is pushed and searched again, and the 12-entry stack can
       overflow.
     - The child index is computed in 13 bits, without wrapping
       (function 4 and 5.1).
     - maps run; model self-check (full map, left edge), which fails with
       the index wrapped at 12 bits
   * - R17
     - high
     - ``CTRL.LOAD_MAP`` written during a registration started a stream
       load whose bank writes met the walkers' reads, and a write to
       ``MAP_COUNT`` in mid-search changed the count the walkers test
       against.
     - ``icp_control`` alone changes between idle, loading and
       registering. A command or configuration write that does not fit the
       state is ignored and sets ``STATUS.CMD_REJECTED`` (interface 5.2).
     - registers run
   * - R18
     - medium
     - ``pose_transform`` raised an out-of-range flag that nothing used.
       A point transformed beyond 32,767 was searched at the clamped value
       and paired with a map point on the boundary, which pulled the solve.
     - A point out of range is not issued, not counted in
       ``QUERY_COUNT`` and forms no pair (function 3).
     - limits run; model self-check (transform at each coordinate limit)
   * - R19
     - medium
     - Paths between ``clk`` and ``clk_lite`` were timed with ideal port
       clocks. With 20 ps of skew between the ports on the chip, a hold
       repair that leaves 5 ps of slack misses by 15 ps.
     - The port skew is limited to 20 ps in the integration notes and is
       added to the setup and hold uncertainty of every path between the
       two clocks (interface 2.1).
     - flat timing across both levels
   * - R20
     - high
     - The synchronizer's asynchronous assertion reached the ready outputs
       and the clock-gate overrides directly and untimed, so an assertion
       close to a clock edge could cut a ready or a gated clock pulse
       short.
     - An ordinary flop after each synchronizer drives the domain's
       resets, gate overrides and ready gates, so assertion and release
       are both timed (interface 2.2).
     - reset run; the four-state simulation

4 Findings of the reference model
=================================

Writing the reference model exposed the following gaps in the documents.

.. list-table:: Model findings
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R21
     - low
     - The function document did not say whether a degenerate solve ends
       the registration, so ``ITER_DONE``, the cycle count and the
       expected poses had two readings.
     - The remaining iterations still run, and ``ITER_DONE`` equals
       ``ITERATIONS`` at the end (function 1).
     - degenerate run; model registration loop
   * - R22
     - low
     - The clamp rule takes bits above a field as part of the value, but
       ``ITERATIONS`` has no upper clamp. A write of 256 would leave 0 in
       the 8-bit field, against the rule that 0 reads 1.
     - Values above 255 read 255, as in the model's register clamps. The
       clamp table of interface 5.4 carries this rule.
     - registers run; model self-check (clamp cases)
   * - R23
     - low
     - The register map of the interface document puts ``SUM_PQ22_HI`` at
       0x178, where the rule 0x100 + 8k places ``SUM_PQ22_LO`` (the high
       word is at 0x17C). Its load section refers to section 5 of the
       function document for the map order, which is in section 4.
     - Both are corrected in the interface document. The model and the
       bench follow the rule 0x100 + 8k and function 4.
     - registers run
   * - R24
     - high
     - At the top's first placement the solver missed 900 MHz by up to
       1,024 ps, and after a first pipelining by up to 427 ps. The radix-4
       divider step (three 34-bit trial subtractions and a select), the
       64-bit accumulator add and the operand selection ahead of the
       divider's magnitude logic each took more than one cycle once ABC
       had mapped their carries as ripple chains.
     - The divider takes its operands into registers at start and forms
       the magnitudes a cycle later, retires one quotient bit a cycle
       (radix 2, 35 cycles a divide), and the accumulator add is split
       over two cycles. The full solve grows from 2,309 to 3,438 cycles,
       still within the 4,000 of R5, and the workload's
       ``cycles_per_correspondence`` from 10.5 to 11.0 (function 7.10).
     - solver unit test; workload run; the top's placed timing
   * - R25
     - high
     - Global routing of the placed top overflowed by about 248,000
       gcell-track units, almost all of it horizontal in the spine, where
       about 2,000 tracks are usable. The nets at the overflow points were
       the spine buses, led by the 1,024 bits of the sums, which ran from
       ``accumulate`` in the middle of the spine both east to the solver
       and west to ``regfile``, only to serve reads of the SUM registers.
     - ``regfile`` sends a 4-bit sum index, registered from the read
       address in every ``clk_lite`` cycle, and ``accumulate`` returns the
       selected 64-bit sum through a 16:1 mux of its hold registers, so 68
       wires run west in place of 1,024. A read is taken one cycle after
       ARVALID is seen, with the address held since, so the index is in
       place for the whole cycle and the read latency and values are
       unchanged. The hold registers change only at the copy, as before,
       and no timing exception is added.
     - registers and converge runs (every SUM word read against the
       model); the top's global route
   * - R26
     - high
     - With the sums port in place, global routing still overflowed by
       about 137,000 units. At the cut x = 150 um 2,252 nets cross the
       spine, and 768 of them are the pose (384 bits from the POSE
       registers in ``pose_transform`` at the west end to the solver's
       operand mux) and the new pose (384 bits back), although the solver
       reads one word at a time and returns the pose once an iteration.
     - The solver keeps a copy of the pose, written by the same host
       strobes and data as the POSE registers, and returns the new pose
       one word a cycle from a registered 37-bit port, raising ``done``
       with the last word (function 7.9). About 81 wires cross in place
       of 768. The solve grows by 12 cycles to 3,450; no timing exception
       is added. The register file, the control and the transform move
       to the west strip between the RAM columns, out of the spine at the
       west tiles' pins (plan 5.3).
     - solver unit test (pose loaded by host writes, the copy read back,
       the twelve words in order with done on the last, a reset during
       the return); every run's SOLVE_CYCLES and pose against the model;
       the top's global route

5 Review of the reshaped outline
================================

The outline at RTL freeze (plan 5.4) turns the tile from 168.048 x
84.240 um into 181.440 x 78.300 um and the die from 412.128 x 216.000 um
into 438.912 x 200.880 um, with the spine at y 80.46 to 120.42 um and the
notch from x 351.108 um. It was reviewed in the same way on the tile's
floorplan and placement stages of the new outline, on the top's floorplan
with a placeholder tile abstract, and on the top's placement stage run up
to its legalization. Figures of the old outline come from its recorded
runs. Every figure taken before routing is an estimate, and so is every
bank read figure, because the bank model has no output drive.

.. list-table:: Review of the reshaped outline
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R27
     - high
     - The pin channels grew from 8.0 to 11.4 um, and the rows beside the
       banks, almost all in the channels, come to 1,614 um2 (21% of the
       tile's rows). Global placement is blocked there, and 104 um2 of
       cells stand in them. The walker band is 34.1 um tall and places
       at 64.1% (3,957 um2 of cells in 6,173 um2 of rows) against about
       59% on the old outline, while the tile reads 52.2%. At
       placement 990 nets cross the tile's middle against 711 M4 and 756
       M2 tracks (67% of both, 139% of M4), where the old outline had 862
       nets on 1,723 tracks (50%). The placement stage's global route ends
       with 317 units of overflow (M2 131, M4 165) against none before. In a
       repeat of that route (315 units) all 273 congested gcells lie at
       x 73 to 119 um, most at 81 to 90 um, over the whole height of the
       band. The trial cut of the floorplan stage (869 nets, 59%) passed
       the plan's limit of 70%.
     - Two causes show in the placement. The crossbar's west half-row
       multiplexer stands east of the middle (x 123 to 145 um), so 191
       bits of raw read data from banks 0 to 3 cross it, and each walker
       spreads over about 100 um of the band (walker 0 from x 42 to
       158 um), so 480 walker nets cross it. Each half-row multiplexer
       must be held beside its own half and each walker in its own third
       of the band by placement regions, or the band must get rows back
       (the lower rows of the pin channels, or a lower utilization). The
       floorplan's cut must be judged against M4 and a usable share of
       M2, not against all M2 tracks.
     - the tile's placement stage of the reshaped outline (global routing
       overflow 0, as on the old outline) and the cut in its record; the
       tile's routing stage
   * - R28
     - medium
     - The longest read runs from bank 0 (data pins at x 17.7 um) to
       walker 0, whose difference registers stand at x 139 to 161 um. At
       placement it is 167 um long through the crossbar (126 um to the
       multiplexer, then 34 um to the walker) against 133 um on the old
       outline. At placement parasitics (SS, 5% OCV, 10% on the banks,
       ideal clocks) the data reach the walker at 348 ps with +45.5 ps of
       slack, and bank 1 to walker 0 (365 ps, +28.7 ps) is the tile's
       worst path. On the old outline the same paths read 338 and 358 ps
       at placement and lost 19 and 50 ps of slack once routed, where
       bank 0's read wire took 164 um with 51 um on M3 and 80 ps. The same
       loss here leaves about +10 to -5 ps before the clock tree. For
       comparison, 126 um of M4 alone (20 ohm/um, 0.19 fF/um) is 31 ps
       from an ideal driver.
     - None in the floorplan. The read part (about 350 to 400 ps) stays
       within the plan's 475 ps, and the path's margin is set by the
       walker's 17-bit difference (about 600 ps). The regions of R27 must
       keep walker 0 and its multiplexer within the old outline's reach
       of the west banks (about 130 um). If routed timing misses, the
       banks' early clock (167 ps against a register mean of 237 ps on
       the old tree) is the lever.
     - the tile's routing stage and sign-off setup (func, SS) on the paths
       from banks 0 and 1 to walker 0; an estimate until the banks have a
       view with output drive
   * - R29
     - medium
     - The stations are not placed beside their pins. The west fence
       (x 62.21 to 76.46 um) holds ``u_result_nw`` and ``u_result_sw``
       with ``query_issue`` and ``u_bcast_west``, and covers 26 of the 80
       broadcast pins of each west tile and none of its result pins
       (x 110.3 to 150.2 um). Each result bit runs west to its station and
       back east to its FIFO in the middle fence, so the 172 result and
       credit wires of the west pair cross x 76 to 110 um twice, where the
       old top's detailed routing left 19,000 of its 33,138 violations.
       The east stations float in the solver's 150 um fence: their
       registers spread over x 202 to 289 um (broadcast) and 202 to
       334 um (results). At global placement a station register stands a
       median of 32 to 108 um and at most 156 um from its tile pin, where
       the tile's port budget counts on at most 30 um of spine wire.
     - Each station is placed by the floorplan beside its own pins, as
       the bus plan (section 2) states: ``u_bcast_west`` over x 64 to
       103 um, the west result stations over x 110 to 151 um, and the east
       stations over x 257 to 296 um and 303 to 344 um, each in its own
       fence or as fixed registers across the spine's height.
     - the floorplan rule script (each station against its tile's pin
       span); the top's global route of the reshaped outline (nets across
       x = 100 um); flat timing of the tile ports
   * - R30
     - high
     - The spine keeps its area (11,545 um2 against 11,556 um2) and its
       fences their fill (50.8%, 51.4% and 51.6% at floorplan), but it is
       39.96 um tall in place of 43.20 um, so each cut across it has 7.5%
       fewer horizontal tracks (M4 832 from 900, M6 624 from 675). The old
       top already ended at its limit (15 units of overflow after repair,
       39,218 violations after three iterations of detailed routing). The
       bus plan (section 3) counts 271 bus wires into the neck against
       1,440 tracks of a 39.6 um spine and leaves out the top's own nets.
       The solver holds 90% of the east fence's cells and the east fence
       reaches the notch, so 63% of the solver's cell area stands in the
       neck. At global placement 1,000 nets cross x = 255.3 um (717 of
       them the solver's, 182 to tile pins) and 802 to 857 cross the neck
       further east, against 1,456 M4 and M6 tracks, or 1,186 with the
       router's held-back share. At x = 100 um 1,265 nets cross.
     - The bus plan's neck table is counted again on the reshaped outline
       with the solver's nets, and the figures of the spine (plan 4, bus
       plan 3) are stated for its new height. If the neck overflows, the
       solver's nets to the middle fence (719 cross x = 200.88 um) must be
       shortened by ordering the east fence, since the neck cannot lose
       the solver's area.
     - the top's global route of the reshaped outline (overflow by gcell in
       the neck and at x = 100 um); the bus plan's count
   * - R31
     - high
     - The top's placement stage on the reshaped outline stops in
       legalization (DPL-0036), and it does so again when repeated. The
       repair buffer ``u_solver/wire16315`` on ``eigen_gap[2]``, which runs
       from the register file at (38, 160) um to the solver, was dropped at
       (66.9, 154.5) um over ``u_tile_nw``, 34 um above the spine. There
       are no rows over a tile or a scan RAM, and the legalizer reaches
       500 sites and 100 rows (27 um) while the tile's half-height is
       39.2 um. The strip fence spans the RAM columns' full
       height (y 10.4 to 190.4 um), so the register file's cells stand up
       to 51 um north of the spine and its nets to the solver are drawn
       across the tile's corner.
     - The register file and the control are held near the spine's height
       in the strip (their 309 um2 of cells fit y 80 to 140 um at 23%), so
       that their nets leave through the gap between the RAMs, and the
       legalizer's reach covers a tile's half-height (at least 150 rows),
       or long-wire buffers are kept off the tiles and RAMs.
     - the top's placement stage of the reshaped outline, which must write
       its database

The following cases were worked and found within the rules. The channel
between the west and east tiles is 11.664 um, below 12 um by 0.336 um,
and the tile origin is snapped down to keep it so. Every tile pin lies
within 88 um of the tile's west end, so the last pin of the east tiles
stands 7.8 um west of the notch. The west strip holds its fence at 40.3%,
and the 12 um gap between the RAMs of each column is centred on the spine
(y 94.4 to 106.4 um). Each pin channel holds 116 driven bank inputs, and
five hold buffers for each take 42 um2 of its 401 um2 of rows. Each bank
still gets three M5 straps with one rail on a single strap, as on the old
outline. The die reads 2.185:1 and the notch 0.200 of the width and 0.199
of the height.

The runs that cover these findings gave the following (runs/top_closure.rst).
R27: the tile's global route did not converge with a quarter of its tracks
held back and ended at 0 with 15%; detailed routing ended with no
violation, and the tile signed off at +4.6 ps setup. The regions for the
multiplexers and walkers were not added. R28: the tile's sign-off setup
(func, SS) passed at +4.6 ps. R29: the west result stations moved to the
middle fence, over their tiles' result pins; the east stations were not
moved, and the rule script does not yet judge station distance. R30: the
top's global route ended with no overflow, but detailed routing did not
converge and its markers crowd the result merge and the solver's span of
the spine; the neck table of the bus plan was not recounted. R31:
legalization now searches 54 um and the placement stage completes; the
register file and control were not moved.
