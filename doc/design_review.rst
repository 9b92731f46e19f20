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
