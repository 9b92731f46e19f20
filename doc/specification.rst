.. ===========================================================================
.. specification.rst : function of the registration engine
.. ===========================================================================

=================================================
Chacora-ICP registration engine: function
=================================================

1 Registration
==============

A registration runs ``ITERATIONS`` iterations from the pose in the POSE
registers. Each iteration has five phases, sequenced by ``icp_control``:

1. Configure: one configuration word (radius squared, visit limit, map
   count) is broadcast to every tile.
2. Search: every scan point j, from 0 to ``SCAN_COUNT - 1``, is transformed
   by the current pose and, unless flagged out of range, issued as a query
   with tag j.
3. Drain: the iteration waits until the number of results summed by the
   accumulator equals the number of queries issued.
4. Solve: the rigid update is computed from the sums (section 6).
5. Compose: the update is composed with the pose, and the POSE registers
   take the new pose.

The sums are cleared at the start of every iteration and copied to the SUM
registers at the end of its drain. A degenerate solve keeps the pose and
sets ``STATUS.DEGENERATE``, and the registration goes on with its remaining
iterations, so ``ITER_DONE`` equals ``ITERATIONS`` when the registration
ends. After the last iteration ``STATUS.DONE`` is set and the engine is
idle. A further ``START`` continues from the pose
then in the POSE registers.

2 Fixed-point formats
=====================

.. table:: Formats

   ==================  ======  =============================================
   Quantity            Format  Meaning
   ==================  ======  =============================================
   Coordinate          s16     integer, 4 mm units
   Rotation entry      Q2.30   signed 32-bit, value = integer / 2^30
   Translation entry   Q16.16  signed 32-bit, value = integer / 2^16, 4 mm
   Squared distance    u24     saturated, 0xFFFFFF means none
   Sum                 s64     two's complement, wraps
   ==================  ======  =============================================

3 Transform
===========

For scan point p = (p0, p1, p2) and pose (R, t), coordinate i of the query
is computed exactly as

.. code-block:: text

   a_i = R_i0 * p0 + R_i1 * p1 + R_i2 * p2 + t_i * 2^14 + 2^29
   v_i = floor(a_i / 2^30)
   q_i = min(max(v_i, -32768), 32767)

in exact integer arithmetic (a_i fits in 51 bits). The point is out of
range when v_i was clamped in any coordinate. An out-of-range point is not
issued, is not counted in ``QUERY_COUNT`` and forms no pair.

4 Map layout
============

The map is an implicit kd-tree in level order. Node n has children
2n + 1 (left) and 2n + 2 (right). Node n lies at level
``floor(log2(n + 1))``, and its split axis is that level modulo 3
(0 x, 1 y, 2 z). Every node in the left subtree of n has a coordinate on
the split axis at most that of n, and every node in the right subtree at
least that. Nodes 0 to ``MAP_COUNT - 1`` hold points. A child index is
computed without wrapping (in 13 bits) and exists only when it is below
``MAP_COUNT``. The engine relies on the ordering for its pruning but does
not check it. A map that breaks it gives pairs that may not be the nearest.

The model's builder (``model/kdtree.py``) orders a point set as the host
must: at each node the points are sorted on the split axis (ties by x, y,
z and then by input position), the median goes to the node, and the left
subtree takes exactly as many points as a complete tree of that size puts
there.

5 Nearest-neighbour search
==========================

5.1 Walker algorithm
--------------------

A walker searches for the map point nearest to query q within the radius.
Its state is the best distance ``best`` (25 bits), the best node, the
visit count and a stack of pairs (node index, plane distance).

.. code-block:: text

   best = RADIUS_SQ + 1; found = none; visits = 0; stack = empty
   node = 0 if MAP_COUNT > 0 else stop
   loop:
       visits = visits + 1
       d = q - point(node)                       (17-bit signed, per axis)
       dist = d0^2 + d1^2 + d2^2                 (36 bits)
       if dist < best: best = dist; found = node
       s = d[axis(node)]
       plane = min(s^2, 2^24 - 1)
       if s < 0: near = 2 node + 1; far = 2 node + 2
       else:     near = 2 node + 2; far = 2 node + 1
       if far < MAP_COUNT and plane < best: push (far, plane)
       if visits == VISIT_LIMIT: stop
       if near < MAP_COUNT: node = near; continue
       pop:
           if stack empty: stop
           (node, plane) = pop
           if plane < best: continue loop
           goto pop
   result: tag, point(found), best    if found
           tag, 0, 0xFFFFFF           otherwise

The radius test is inclusive: a point at distance equal to ``RADIUS_SQ``
is accepted. Among points at equal distance the one visited first is
kept. The comparison with ``best`` in the push uses the value after the
update at the same node. The stack never holds more than 11 entries,
because each entry belongs to a different level of the path from the root
(a 2,048-point tree has 12 levels and the deepest has no children), so the
12-entry stack cannot overflow.

5.2 Timing of a visit
---------------------

A walker visits one node every 4 cycles:

.. table:: Visit cycle

   =====  ===================================================================
   Cycle  Work
   =====  ===================================================================
   1      bank request and arbitration; bank read
   2      read data through the crossbar; coordinate differences registered
   3      squares in carry-save form; sign of the split difference
   4      final add, compare with best, push or pop, next node
   =====  ===================================================================

A walker that loses arbitration repeats cycle 1. A pop whose plane
distance fails the test costs one extra cycle. A walker takes its next
query from the tile's query queue in the cycle after it writes its result.

6 Accumulation
==============

A result is a pair when its distance is not 0xFFFFFF. For each pair the
accumulator reads the scan point p by tag from the scan memory, and adds

.. code-block:: text

   N      += 1
   SP_i   += p_i                 i = 0, 1, 2
   SQ_i   += q_i
   SPQ_ij += p_i * q_j           i, j = 0, 1, 2
   RES    += distance

in 64-bit two's complement. Results that are not pairs are counted for the
drain only.

7 Solver
========

The solver turns the sums of one iteration into a new pose. It uses Horn's
quaternion method: the cross-covariance of the pairs, mapped through the
current pose, gives a symmetric 4x4 matrix whose eigenvector of the largest
eigenvalue is the unit quaternion of the rotation update dR. The eigenvector
is found by cyclic Jacobi rotations in 32-bit fixed point. The update is then
composed with the pose: R' = dR R and t' = dR t + dt.

The solver is a microprogrammed datapath around one pipelined 32x32
multiplier with three accumulators, a radix-2 divider and a table-seeded
reciprocal square root. Every result below is defined in integers, so the
model (``model/solver.py``) reproduces the hardware bit for bit, including
its cycle count.

7.1 Formats and arithmetic
--------------------------

The solver reads only the bits of the sums listed below. Sums that obey the
limits of section 6 (at most 2,048 pairs of 16-bit points) fit these fields.

.. table:: Solver formats

   =====================  ==========================  ===================================
   Quantity               Format                      Note
   =====================  ==========================  ===================================
   n                      s32, SUM_N bits 31:0        the guard reads all 64 bits
   SP_i, SQ_j             s32, bits 31:0              sums of p and q
   SPQ_ij                 s56, bits 55:0              read as hi = bits 55:24 (s32) and
                                                      lo = bits 23:0 (u24)
   R, R', dR, V, q        Q2.30                       value = integer / 2^30
   t, t'                  Q16.16                      4 mm units
   M, Horn sums           s64                         wrap modulo 2^64
   M', N', eigenvalues    s32 integer                 common scale, see 7.3 and 7.4
   D, E, x, y, g, h       Q2.30                       per rotation
   t (tangent), c, s      Q2.30
   EIGEN_GAP              u32                         in the scale of N'
   =====================  ==========================  ===================================

Products are exact signed 64-bit values and sums of products wrap modulo
2^64. A result that is stored in 32 bits is rounded and saturated:

.. code-block:: text

   rnd_k(a) = floor((a + 2^(k-1)) / 2^k)      k > 0, ties go up
   rnd_0(a) = a
   sat(a)   = min(max(a, -2^31), 2^31 - 1)

In what follows, "a <- (sum), k" stands for a = sat(rnd_k(sum)). The one
exception is M' (7.3), which is truncated.

7.2 Mapping through the pose
----------------------------

The pairs were summed with the scan point p untransformed. With the current
pose (R, t) the mapped point is p' = R p + t, so

.. code-block:: text

   sum p'    = R SP + n t
   sum p'q^T = R SPQ + t SQ^T
   H'        = sum p'q^T - (sum p') SQ^T / n = R (SPQ - SP SQ^T / n)

The translation cancels, so the solver forms the covariance of the unmapped
sums exactly and multiplies it by R. For the same reason the composed
translation needs no mapped sum (7.9). The result equals the mapped form,
with fewer rounding steps.

7.3 Covariance
--------------

The covariance is scaled by n^2 instead of divided by n, because the
eigenvector does not depend on scale:

.. code-block:: text

   M_ij = ((n * hi_ij) * 2^24 + n * lo_ij - SP_i * SQ_j) mod 2^64

for i (axis of p) and j (axis of q) from 0 to 2. M is exact for valid sums.

M is brought to 32 bits by block floating point. Let m(a) be a for a >= 0
and -a - 1 for a < 0, let P be the index of the highest set bit of the OR of
m(M_ij) over all nine entries (P = -1 when the OR is zero), and
s_M = max(P - 29, 0). Then

.. code-block:: text

   M'_ij = floor(M_ij / 2^s_M)             (arithmetic shift, -2^30 <= M' < 2^30)

7.4 Horn's matrix
-----------------

With H_ij = sum over k of R_ik M'_kj (i the p axis, j the q axis), each
entry of Horn's matrix is a 64-bit sum of nine or six products R_ik M'_kj:

.. code-block:: text

   N00 =  H00 + H11 + H22     N01 = H12 - H21     N12 = H01 + H10
   N11 =  H00 - H11 - H22     N02 = H20 - H02     N13 = H20 + H02
   N22 = -H00 + H11 - H22     N03 = H01 - H10     N23 = H12 + H21
   N33 = -H00 - H11 + H22

N is symmetric. The ten entries share one scale: with P the highest set bit
of the OR of m(N_ab) over the ten entries and s_N = max(P - 26, 0),

.. code-block:: text

   N'_ab = sat(rnd_sN(N_ab))

so the largest magnitude lies between 2^26 and 2^27 whenever s_N > 0. This
is the scale of the eigenvalues and of EIGEN_GAP. Because every eigenvalue
of N' is within 2^29 in magnitude, every d and e of 7.5 is below 2^30.

7.5 Jacobi rotations
--------------------

The solver runs 5 sweeps of 6 rotations, 30 in all. Each sweep visits the
pairs (p, q) in the order (0,1), (0,2), (0,3), (1,2), (1,3), (2,3). V starts
as the identity (2^30 on the diagonal). One rotation on the current matrix
a = N' computes, in this order:

.. code-block:: text

   d    = a_qq - a_pp                    exact
   e    = 2 a_pq                         exact
   k    = min(max(29 - P, 0), 30)        P: highest set bit of m(d) OR m(e)
   D    = d * 2^k                        E = e * 2^k
   x   <- (D^2 + E^2), 30                x = D^2 + E^2 in Q2.30
   g    = rsqrt(x)                       7.6
   den <- (|D| * 2^30 + x g), 31         (|D| + sqrt(D^2 + E^2)) / 2
   y   <- (2^60 + |D| g), 31             (1 + cos 2phi) / 2
   t    = divide(E * 2^29, den)          7.7, negated when D < 0
   h    = rsqrt(y)
   c   <- (y h), 30                      cos phi
   s   <- (t c), 30                      sin phi

then updates the matrix and the eigenvector columns, with old values on
every right-hand side:

.. code-block:: text

   a_pp <- (a_pp * 2^30 - t a_pq), 30
   a_qq <- (a_qq * 2^30 + t a_pq), 30
   a_pq  = 0
   a_rp <- (c a_rp - s a_rq), 30         for the two r other than p and q
   a_rq <- (s a_rp + c a_rq), 30
   v_rp <- (c v_rp - s v_rq), 30         for r = 0 to 3
   v_rq <- (s v_rp + c v_rq), 30

t is the classical tangent ``sign(tau) / (|tau| + sqrt(1 + tau^2))`` with
tau = d / e, written as ``E / (|D| + sqrt(D^2 + E^2))`` so that it stays
between -1 and 1. D = 0 counts as positive, so a pair with equal diagonal
entries turns by 45 degrees towards the sign of e. c is computed from the
half angle, which equals 1 / sqrt(1 + t^2), so that the second reciprocal
square root runs while the divider works.

When a_pq = 0 the rotation is skipped: c = 2^30 and s = 0 are forced, and
t a_pq is zero, so no entry changes. The cycle count does not change.

7.6 Reciprocal square root
--------------------------

rsqrt(x) takes a seed from a 128-entry table and refines it by two Newton
steps. For x from 2^28 to 2^31 - 1 (0.25 to 2), with T(i) =
floor(1024 / sqrt(u) + 0.5) and u the middle of interval i:

.. table:: Seed

   ================  ============================  ===========================  ==============
   x                 Index i                       u                            Seed y0
   ================  ============================  ===========================  ==============
   2^30 to 2^31-1    x[29:24]                      1 + (i + 0.5) / 64           T(i) * 2^20
   2^29 to 2^30-1    64 + x[28:23]                 2 (1 + (i - 64 + 0.5) / 64)  T(i) * 2^21
   2^28 to 2^29-1    x[27:22]                      1 + (i + 0.5) / 64           T(i) * 2^21
   below 2^28        none                          none                         2^30
   ================  ============================  ===========================  ==============

Each Newton step y -> y (3 - x y^2) / 2 is computed as

.. code-block:: text

   a  <- (x y), 30
   b  <- (y y), 31
   y' <- (3 * 2^29 * y - a b), 30

and the result of the second step is rsqrt(x). Over the range it is within
about 2^-28 of 1 / sqrt(x).

7.7 Divider
-----------

The divider takes a signed 64-bit dividend X, a signed 32-bit divisor Y and
a sign, and returns a signed 32-bit quotient truncated toward zero:

.. code-block:: text

   Q = floor(|X| / |Y|)      if |X| < |Y| * 2^31
   Q = 2^31 - 1              otherwise (also for Y = 0)
   result = -Q if the sign is set, else Q

The sign is sign(X) XOR sign(Y), and for the tangent of 7.5 it is further
inverted when D < 0. The quotient is produced by radix-2 restoring
division: the partial remainder starts as ``floor(|X| / 2^32)``, and each
of 32 steps shifts in one dividend bit and subtracts |Y| when it fits, so
each step gives one quotient bit from one 33-bit trial difference. The
first step compares ``floor(|X| / 2^31)`` with |Y|, which is the overflow
test, and its bit is kept as the overflow flag. X and Y are captured as
they are in the start cycle, and |X| and |Y| are formed from those
registers in the next cycle, so that no operand select feeds the carries
of the magnitudes.

7.8 Eigenvalue order and degenerate guard
-----------------------------------------

After the last sweep the diagonal of a holds the eigenvalues. They are
scanned from index 0 to 3 to find the largest (lambda1, at index j) and the
second largest (lambda2). An entry replaces lambda1 only when it is
strictly greater, so ties keep the lower index.

The solve is degenerate, and skipped, in two cases:

* n < 3, with SUM_N read as a signed 64-bit value. Nothing else is computed.
* lambda1 - lambda2 < EIGEN_GAP, with both sides compared as unsigned
  32-bit values (the difference is never negative).

Because the largest entry of N' lies between 2^26 and 2^27, a value of
f * 2^26 in EIGEN_GAP skips solves whose two largest eigenvalues differ by
less than about f times the largest entry of N (between f / 2 and f times
it). Points on one line, or fewer than three distinct points, give a gap
near zero. With EIGEN_GAP = 0 no solve is skipped for its gap.

A degenerate solve sets ``degenerate`` and returns the pose unchanged
(each entry is passed through the multiplier as pose * 2^30 and rounded
back, which is exact).

7.9 Update and composition
--------------------------

The quaternion (w, x, y, z) is column j of V, as stored. Its sign is not
fixed, because dR does not depend on it:

.. code-block:: text

   dR00 <- (2^59 - y^2 - z^2), 29     dR01 <- (xy - wz), 29     dR02 <- (xz + wy), 29
   dR10 <- (xy + wz), 29              dR11 <- (2^59 - x^2 - z^2), 29
   dR12 <- (yz - wx), 29              dR20 <- (xz - wy), 29     dR21 <- (yz + wx), 29
   dR22 <- (2^59 - x^2 - y^2), 29

The new rotation and translation are

.. code-block:: text

   R'_ij <- (dR_i0 R_0j + dR_i1 R_1j + dR_i2 R_2j), 30
   t'_i  = divide(SQ_i * 2^30 - (R'_i0 SP_0 + R'_i1 SP_1 + R'_i2 SP_2), n' * 2^14)

where n' is bits 17:0 of SUM_N and the numerator is a 64-bit sum. t' is
(SQ - R' SP) / n in Q16.16, truncated toward zero and saturated by the
divider. It equals dR t + dt with dt = (SQ - dR sum p') / n, because the
mapped centroid is R SP / n + t. R' and t' are saturated to 32 bits as
they are formed. After the end word the solver returns the new pose to the
POSE registers in ``pose_transform`` one 32-bit word a cycle, word 0 first,
and raises ``done`` with word 11, so the POSE registers hold the whole new
pose at the edge where ``icp_control`` sees ``done``. The solver reads the
pose as operands from a copy of its own, which takes the same host writes
and the same returned words at the same edges and has the same reset
values.

7.10 Schedule
-------------

One micro-operation is issued per cycle, in a fixed order with fixed waits,
so the cycle count depends only on the path taken. The sequencer resolves
the operand and destination codes of each word and registers them, so the
datapath runs one cycle behind the sequencer. A multiply-accumulate then
passes through six registered stages: decode, operand read, Booth and
carry-save multiply (the rounding constant 2^(k-1) enters the carry-save
tree as one more row), add of the low 32 bits, add of the high 32 bits,
and shift, saturation and write. Each accumulator is kept as two 32-bit
halves. The low half is summed and written in the first add stage, which
registers its two carries into bit 32, and the high half is summed with
those carries and written in the second, so a sum continued on the same
accumulator still issues in the next cycle. The second add stage also
registers the whole 64-bit sum for the write stage. The units have these latencies,
counted from the issue cycle to the first cycle that can issue a user of
the result:

.. table:: Unit latencies

   ============================================  ======
   Unit                                          Cycles
   ============================================  ======
   multiply-accumulate (operand read, Booth and
   carry-save, low add, high add, shift and
   write)                                        5
   reciprocal square root seed                   2
   divider (capture, setup, 32 radix-2 steps)    35
   block scale shift                             1
   eigenvalue order to a read of column j        3
   gap test to the degenerate branch             3
   ============================================  ======

The solve is scheduled in blocks. Inside a rotation the update of V for the
previous rotation fills idle cycles, using two accumulators of its own, and
the next rotation starts as soon as the entries it reads are written.

.. table:: Cycle schedule

   ============================================  ==============  ======
   Block                                         Repeats         Cycles
   ============================================  ==============  ======
   start cycle                                   1               1
   guard (n < 3)                                 1               2
   covariance scale scan, shift                  9 x 3           32
   covariance write                              9 x 3           31
   Horn scale scan (diagonal, cross), shift      4 x 9, 6 x 6    81
   Horn write (diagonal, cross)                  4 x 9, 6 x 6    80
   V and previous c, s initial values            16 x 1          26
   Jacobi rotations                              30 x 99         2,970
   V update of the last rotation                 1               20
   eigenvalue order and gap                      1               8
   dR                                            1               25
   R'                                            9 x 3           31
   t'                                            3 x 42          130
   end                                           1               1
   pose copy of a degenerate solve, end          12 x 1          17
   pose return to the transform                  12 x 1          12
   ============================================  ==============  ======

A full solve takes 3,450 cycles from the cycle in which ``start`` is high to
the cycle in which ``done`` is high. A solve skipped for n < 3 runs the
start cycle, the guard, the pose copy and the pose return, 32 cycles. One
skipped for its eigenvalue gap runs every block up to the gap test, the
pose copy and the pose return, 3,280 cycles. Blocks that end with results still in the pipeline include
the wait for them.

7.11 Accuracy
-------------

Accuracy is measured on exact pairs from random rotations and random
point sets within 300, 3,000 or 15,000 units of the origin, rounded to the
coordinate grid, under a random current pose. The new pose is compared
with Horn's method in double precision on the same sums, in 2,100 cases of
each of 12 set sizes from 3 to 2,048 pairs. The table below gives the
largest error of a rotation entry and of the translation, and the number
of cases above 10^-7 and 10^-4 units, for five sweeps.

.. table:: Accuracy against a double-precision solve

   ====================  ======  ==============  =====  ==============  =====
   Cases                 Number  Rotation entry  Above  Translation     Above
                                                 10^-7  (units)         10^-4
   ====================  ======  ==============  =====  ==============  =====
   3 pairs                2,100  1.5 x 10^-5       350  6.1 x 10^-2       668
   4 to 8 pairs          10,500  3.5 x 10^-6        81  3.0 x 10^-3     1,307
   12 pairs               2,100  6.6 x 10^-8         0  4.9 x 10^-4        94
   20 to 2,048 pairs     10,500  5.3 x 10^-8         0  2.3 x 10^-4        25
   200 to 2,048 pairs     6,300  4.9 x 10^-8         0  5.7 x 10^-5         0
   gap of 2^26 or more   21,210  7.5 x 10^-8         0  6.2 x 10^-4       978
   ====================  ======  ==============  =====  ==============  =====

From 20 pairs on, every entry of the new rotation is within 10^-7 of the
double-precision solve. Smaller sets can have a small eigenvalue gap, and
the rotation error grows about as the inverse of the gap, because N' is
rounded to integers below 2^27 (7.4). From three pairs, the bound holds
for every solve whose gap lambda1 - lambda2 is 2^26 or more, which
EIGEN_GAP = 2^26 (f = 1 in 7.8) enforces.

The translation error is the rotation error carried through the mean of
p, plus less than 2^-16 units from the truncating divider, so it grows
with the distance of that mean from the origin. For the sets above, which
are centred on the origin, the translation is within 10^-4 units from 200
pairs on.

Six sweeps give the same pose as five in every case. Four sweeps keep
the rotation within 10^-7 from 20 pairs on, but leave 12 solves with a gap
of 2^26 or more above it (up to 6.5 x 10^-5), and three leave rotation
errors up to 6.6 x 10^-4 from 200 pairs on. A scan that is a map of 24
small clusters turned by 5 degrees of yaw and shifted by (60, -35, 12)
units registers to the true pose within a few 4 mm units after three
iterations (0.9 units for the default scene). ``python3 -m model.solver
--trials 2100`` repeats these figures, and its default of 50 cases a size
checks the same bounds.

8 Throughput
============

The figure ``cycles_per_correspondence`` is the number of ``clk`` cycles
from the cycle in which ``START`` reaches ``icp_control`` to the cycle in
which ``DONE`` is set, divided by ``ITERATIONS`` times ``SCAN_COUNT``. It
covers configure, search, drain, solve and compose. The design has three
walkers a tile (``WALKERS`` = 3), 12 in all, the accepted count that comes
nearest the planned tile size. The required 12 cycles at four walkers a
tile scale with the walker count to 16 at three.

With a 2,048-point map and scan and ``VISIT_LIMIT`` 32, the figure is at
most 15.6 for every input, by the following count. A query makes at most
32 visits of 4 cycles and at most 25 failed pops of one cycle (section
5.2). A walker loses arbitration only to a walker of its tile that
requests the same bank in the same cycle, after which the walkers of the
tile keep to different cycles of the visit until a new query or a run of
failed pops moves one of them. Each such move costs at most 2 cycles, so
the visits, failed pops and waits of a query take at most 159 cycles over
every path of 32 visits in a 2,048-point tree. With 2 cycles to write the
result and take the next query, 2 of waiting for the other walkers'
results and 2 of arbitration after the start, a query holds its walker
for at most 165 cycles. The accumulator takes a result every 4 cycles,
which holds results back only while queries average less than 48 cycles.
Queries go to whichever walker is free, so the last of the 2,048 starts
at most 2,047 / 12 query times after the first, and the search ends within
28,311 cycles. The solve adds 3,450 cycles (1.7 a point). Configure, fill
and drain took 64 cycles in the case below and are allowed 100, an
estimate rather than a bound, which gives at most 31,861 cycles an
iteration.

A map on a sphere shell of radius 2,000 units, with every scan point
within 50 units of its centre and ``RADIUS_SQ`` at 0xFFFFFE, makes every
query take 32 visits with no failed pop. One iteration takes 25,820
cycles, 12.61 a point, of which 3,450 are the solve and 64 configure,
fill and drain. Its busiest walker loses 76 cycles to arbitration over its
171 queries. A street scene (the bench's workload run) takes 11.04.
``python3 -m model.pop_bound 32 2`` and ``python3 -m model.wait_bound``
repeat the counts of failed pops, visit cycles and arbitration above, and
``python3 -m model.sphere_case FOLDER`` writes the sphere-shell case as a
workload case for the bench.
