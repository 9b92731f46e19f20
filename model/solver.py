# ===========================================================================
# solver.py : bit-exact, cycle-exact model of the rigid-update solver
# ===========================================================================

import argparse
import math
import os
import random
import sys

ONE = 1 << 30
SWEEPS = 5
PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
INT32_MAX = (1 << 31) - 1
INT32_MIN = -(1 << 31)

# latencies in cycles from issue to the first cycle that may issue a reader
MAC_LATENCY = 5
SEED_LATENCY = 2
DIV_LATENCY = 35
DIV_STEPS = 32
# the datapath runs one cycle behind the sequencer, so a result of the
# datapath reaches a branch or a resolved code one cycle later
EIG_LATENCY = 3
GAP_LATENCY = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate32(value):
    return min(max(value, INT32_MIN), INT32_MAX)


def magnitude_bits(value):
    """One's complement magnitude of a 64-bit value, as used for block scaling."""
    value = signed(value, 64)
    return value ^ -1 if value < 0 else value


def leading_one(value):
    return value.bit_length() - 1


# ---------------------------------------------------------------------------
# reciprocal square root seed
# ---------------------------------------------------------------------------

def seed_entry(index):
    odd = index >> 6
    fraction = index & 63
    middle = (1.0 + (fraction + 0.5) / 64.0) * (2.0 if odd else 1.0)
    return int(math.floor(1024.0 / math.sqrt(middle) + 0.5))


SEED_TABLE = tuple(seed_entry(index) for index in range(128))


def rsqrt_seed(x):
    """Seed for 1/sqrt(x), x in Q2.30; defined from 0.25 up to 2."""
    x = signed(x, 32)
    if x < (1 << 28):
        return ONE
    position = leading_one(x)
    if position == 30:
        return SEED_TABLE[(x >> 24) & 63] << 20
    if position == 29:
        return SEED_TABLE[64 | ((x >> 23) & 63)] << 21
    return SEED_TABLE[(x >> 22) & 63] << 21


# ---------------------------------------------------------------------------
# operand and destination codes
# ---------------------------------------------------------------------------

# physical sources: 0..31 register file, then inputs, constants and units
POSE_BASE = 32
SRC_N = 44
SRC_NDIV = 45
SP_BASE = 46
SQ_BASE = 49
SRC_ZERO = 52
SRC_ONE = 53
SRC_C1P5 = 54
SRC_C0P5 = 55
SRC_POW2 = 56
SRC_C = 57
SRC_S = 58
SRC_Q = 59
SRC_SEED = 60
SRC_CP = 61
SRC_SP = 62
SPQLO_BASE = 64
SPQHI_BASE = 73
PHYSICAL_SOURCES = 82

# temporaries of a rotation
T_D, T_E, T_X, T_A, T_B, T_Y = 26, 27, 28, 29, 30, 31

# register file layout
V_BASE = 0
N_BASE = 16
N_SLOT = {(0, 0): 16, (1, 1): 17, (2, 2): 18, (3, 3): 19,
          (0, 1): 20, (0, 2): 21, (0, 3): 22, (1, 2): 23, (1, 3): 24, (2, 3): 25}

# symbolic codes that depend on the loop counter, pair or chosen column
C_APP, C_AQQ, C_APQ, C_AR1P, C_AR1Q, C_AR2P, C_AR2Q = range(64, 71)
C_VP = (72, 74, 76, 78)
C_VQ = (73, 75, 77, 79)
C_IDENT = 80
C_SPQLO_I = 81
C_SPQHI_I = 82
C_SP_I3 = 83
C_SQ_I3 = 84
C_HR = tuple(88 + index for index in range(9))
C_HM = tuple(97 + index for index in range(9))
C_QW, C_QX, C_QY, C_QZ = 106, 107, 108, 109
C_DRK = (110, 111, 112)
C_PRK = (113, 114, 115)
C_SQ_I = 116
C_RNK = (117, 118, 119)
C_POSE_I = 120
C_D_ITER = 121
C_D_N = 122
C_D_T = 123

# Horn's matrix from H (i = p axis, j = q axis): terms (i, j, negative)
HORN_TERMS = (
    ((0, 0, 0), (1, 1, 0), (2, 2, 0)),
    ((0, 0, 0), (1, 1, 1), (2, 2, 1)),
    ((0, 0, 1), (1, 1, 0), (2, 2, 1)),
    ((0, 0, 1), (1, 1, 1), (2, 2, 0)),
    ((1, 2, 0), (2, 1, 1), None),
    ((2, 0, 0), (0, 2, 1), None),
    ((0, 1, 0), (1, 0, 1), None),
    ((0, 1, 0), (1, 0, 0), None),
    ((2, 0, 0), (0, 2, 0), None),
    ((1, 2, 0), (2, 1, 0), None),
)


def pair_indices(pair):
    p, q = PAIRS[pair]
    r1, r2 = (r for r in range(4) if r not in (p, q))
    return p, q, r1, r2


def n_slot(i, j):
    return N_SLOT[(min(i, j), max(i, j))]


def resolve(code, iteration, pair, column):
    """Physical source or register of a code, and a context negation."""
    if code < 64:
        return code, 0
    p, q, r1, r2 = pair_indices(pair)
    if code == C_APP:
        return n_slot(p, p), 0
    if code == C_AQQ:
        return n_slot(q, q), 0
    if code == C_APQ:
        return n_slot(p, q), 0
    if code == C_AR1P:
        return n_slot(r1, p), 0
    if code == C_AR1Q:
        return n_slot(r1, q), 0
    if code == C_AR2P:
        return n_slot(r2, p), 0
    if code == C_AR2Q:
        return n_slot(r2, q), 0
    if code in C_VP or code in C_VQ:
        previous_p, previous_q = PAIRS[(pair + 5) % 6]
        row = (code - 72) >> 1
        return V_BASE + 4 * row + (previous_p if code in C_VP else previous_q), 0
    if code == C_IDENT:
        return (SRC_ONE if iteration % 5 == 0 else SRC_ZERO), 0
    if code == C_SPQLO_I:
        return SPQLO_BASE + iteration, 0
    if code == C_SPQHI_I:
        return SPQHI_BASE + iteration, 0
    if code == C_SP_I3:
        return SP_BASE + iteration // 3, 0
    if code == C_SQ_I3:
        return SQ_BASE + iteration % 3, 0
    if code in C_HR or code in C_HM:
        term, k = divmod((code - 88) % 9, 3)
        entry = HORN_TERMS[iteration][term]
        if code in C_HR:
            if entry is None:
                return POSE_BASE + k, 0
            return POSE_BASE + 3 * entry[0] + k, entry[2]
        if entry is None:
            return SRC_ZERO, 0
        return 3 * k + entry[1], 0
    if code in (C_QW, C_QX, C_QY, C_QZ):
        return V_BASE + 4 * (code - C_QW) + column, 0
    if code in C_DRK:
        return N_BASE + 3 * (iteration // 3) + (code - C_DRK[0]), 0
    if code in C_PRK:
        return POSE_BASE + 3 * (code - C_PRK[0]) + iteration % 3, 0
    if code == C_SQ_I:
        return SQ_BASE + iteration, 0
    if code in C_RNK:
        return 3 * iteration + (code - C_RNK[0]), 0
    if code == C_POSE_I:
        return POSE_BASE + iteration, 0
    if code == C_D_ITER:
        return iteration, 0
    if code == C_D_N:
        return N_BASE + iteration, 0
    if code == C_D_T:
        return 9 + iteration, 0
    raise ValueError(f"unknown code {code}")


# ---------------------------------------------------------------------------
# micro-operations
# ---------------------------------------------------------------------------

K_NOP, K_MAC, K_SEED, K_DIV, K_SHIFT, K_EIG, K_GAP, K_GUARD, K_JDEG, K_END = range(10)
KIND_NAMES = ("NOP", "MAC", "SEED", "DIV", "SHIFT", "EIG", "GAP", "GUARD", "JDEG", "END")

B_ZERO, B_HALF, B_ACC, B_ACC24 = range(4)
S_0, S_29, S_30, S_31, S_DYN = range(5)
SHIFT_AMOUNT = (0, 29, 30, 31, None)
F_NONE, F_ZERO, F_ONE = range(3)
M_SHIFT_M, M_SHIFT_N, M_SHIFT_D = range(3)
M_DIV_OPERAND, M_DIV_ACC = range(2)


class Op:
    FIELDS = ("kind", "a", "b", "neg", "abs", "base", "acc", "wr", "dst", "shift", "track",
              "force", "skipcap", "dsigncap", "mode", "loop", "last", "restart", "target",
              "step", "wait")

    def __init__(self, kind, a=SRC_ZERO, b=SRC_ZERO, neg=0, abs=0, base=B_ZERO, dst=None,
                 shift=S_30, track=0, force=F_NONE, skipcap=0, dsigncap=0, mode=0, war=(),
                 acc=0):
        self.kind = kind
        self.acc = acc
        self.a = a
        self.b = b
        self.neg = neg
        self.abs = abs
        self.base = base
        self.wr = 0 if dst is None else 1
        self.dst = 0 if dst is None else dst
        self.shift = shift
        self.track = track
        self.force = force
        self.skipcap = skipcap
        self.dsigncap = dsigncap
        self.mode = mode
        self.war = war
        self.loop = 0
        self.count = 0
        self.target = 0
        self.step = 0
        self.wait = 0
        self.last = 0
        self.restart = 0
        self.label = ""

    def reads(self):
        if self.kind == K_MAC:
            return (self.a, self.b)
        if self.kind in (K_SEED, K_EIG):
            return (self.a,)
        if self.kind == K_DIV:
            return (self.a, self.b) if self.mode == M_DIV_OPERAND else (self.b,)
        return ()


def mac(a, b, dst=None, **fields):
    return Op(K_MAC, a, b, dst=dst, **fields)


# ---------------------------------------------------------------------------
# program: in-order list scheduling into words with wait counts
# ---------------------------------------------------------------------------

class Scheduler:
    """Places operations at their earliest cycles in program order."""

    def __init__(self):
        self.time = -1
        self.ready = {}
        self.last_main = -3
        self.divider_free = 0
        self.placed = []

    def earliest(self, op):
        t = self.time + 1
        for code in op.reads():
            if code not in op.war:
                t = max(t, self.ready.get(code, 0))
        if op.kind == K_SHIFT:
            t = max(t, self.ready.get("or", 0))
        if op.kind == K_DIV:
            t = max(t, self.divider_free, self.ready.get("dsign", 0) - 1)
            if op.mode == M_DIV_ACC:
                t = max(t, self.last_main + 3)
        if op.kind == K_GAP:
            t = max(t, self.ready.get("eig", 0) - 1)
        if op.kind == K_JDEG:
            t = max(t, self.ready.get("deg", 0))
        if op.a in (C_QW, C_QX, C_QY, C_QZ):
            t = max(t, self.ready.get("idx", 0))
        return t

    def place(self, op, t):
        self.time = t
        if op.kind == K_MAC:
            if op.acc == 0:
                self.last_main = t
            if op.wr:
                self.ready[op.dst] = t + MAC_LATENCY
            if op.track:
                self.ready["or"] = t + MAC_LATENCY
            if op.dsigncap:
                self.ready["dsign"] = t + MAC_LATENCY
        elif op.kind == K_SEED:
            self.ready[SRC_SEED] = t + SEED_LATENCY
        elif op.kind == K_SHIFT:
            self.ready[SRC_POW2] = t + 1
        elif op.kind == K_DIV:
            self.ready[SRC_Q] = t + DIV_LATENCY
            self.divider_free = t + DIV_LATENCY
        elif op.kind == K_EIG:
            self.ready["eig"] = t + 2
            self.ready["idx"] = t + EIG_LATENCY
        elif op.kind == K_GAP:
            self.ready["deg"] = t + GAP_LATENCY
        elif op.kind == K_GUARD:
            self.ready["deg"] = t + 1
        self.placed.append((t, op))

    def group_earliest(self, group):
        t = self.earliest(group[0])
        for offset, op in enumerate(group[1:], 1):
            for code in op.reads():
                if code not in op.war:
                    t = max(t, self.ready.get(code, 0) - offset)
        return t

    def add(self, group, fillers=()):
        """Places a group in consecutive cycles, with fillers in the idle
        cycles before it, in their own order."""
        while fillers and self.earliest(fillers[0]) < self.group_earliest(group):
            filler = fillers.pop(0)
            self.place(filler, self.earliest(filler))
        t = self.group_earliest(group)
        for offset, op in enumerate(group):
            self.place(op, t + offset)

    def drain(self):
        """Cycle from which every result of the block may be read."""
        return max([self.time + 1] + list(self.ready.values()))


def newton(argument):
    """Two Newton steps of 1/sqrt(argument) from the seed; result in T_A."""
    ops = []
    for step in range(2):
        y = SRC_SEED if step == 0 else T_Y
        ops += [
            mac(argument, y, T_A, base=B_HALF),
            mac(y, y, T_B, base=B_HALF, shift=S_31),
            mac(SRC_C1P5, y, base=B_HALF),
            mac(T_A, T_B, T_Y if step == 0 else T_A, neg=1, base=B_ACC),
        ]
    return ops


def rotation_ops():
    ops = [
        mac(C_AQQ, SRC_ONE, base=B_HALF),
        mac(C_APP, SRC_ONE, T_D, neg=1, base=B_ACC, track=1),
        mac(C_APQ, SRC_ONE, T_E, base=B_HALF, shift=S_29, track=1, skipcap=1),
        Op(K_SHIFT, mode=M_SHIFT_D),
        mac(T_D, SRC_POW2, T_D, shift=S_0, dsigncap=1),
        mac(T_E, SRC_POW2, T_E, shift=S_0),
        mac(T_D, T_D, base=B_HALF),
        mac(T_E, T_E, T_X, base=B_ACC),
        Op(K_SEED, a=T_X),
    ]
    ops += newton(T_X)
    # y = (1 + |D| g) / 2 and (|D| + x g) / 2, back to back so that the
    # second still reads x before y replaces it
    ops += [
        [mac(SRC_ONE, SRC_ONE, base=B_HALF, shift=S_31),
         mac(T_D, T_A, T_X, abs=1, base=B_ACC, shift=S_31),
         mac(T_D, SRC_ONE, abs=1, base=B_HALF, shift=S_31),
         mac(T_X, T_A, T_Y, base=B_ACC, shift=S_31, war=(T_X,))],
        Op(K_SEED, a=T_X),
        Op(K_DIV, a=T_E, b=T_Y, mode=M_DIV_OPERAND),
    ]
    ops += newton(T_X)
    # the diagonal sums start in the spare accumulators, which the V update
    # has left by now, and end once t is known
    ops += [
        mac(C_APP, SRC_ONE, base=B_HALF, acc=1),
        mac(C_AQQ, SRC_ONE, base=B_HALF, acc=2),
        mac(T_X, T_A, SRC_C, base=B_HALF, force=F_ONE),
        mac(SRC_Q, SRC_C, SRC_S, base=B_HALF, force=F_ZERO),
        mac(SRC_Q, C_APQ, C_APP, neg=1, base=B_ACC, acc=1),
        mac(SRC_Q, C_APQ, C_AQQ, base=B_ACC, acc=2),
        mac(SRC_ZERO, SRC_ZERO, C_APQ, base=B_HALF),
    ]
    ops += [rotate_block(C_AR1P, C_AR1Q), rotate_block(C_AR2P, C_AR2Q)]
    return ops


def rotate_block(code_p, code_q):
    """x_p' = c x_p - s x_q and x_q' = s x_p + c x_q, rounded, in four
    consecutive cycles so that the third product still reads the old x_p."""
    return [
        mac(SRC_C, code_p, base=B_HALF),
        mac(SRC_S, code_q, code_p, neg=1, base=B_ACC),
        mac(SRC_S, code_p, base=B_HALF, war=(code_p,)),
        mac(SRC_C, code_q, code_q, base=B_ACC),
    ]


def vector_ops():
    """Update of the previous pair's columns of V with the previous c and s.

    The two sums of a row build up in the two spare accumulators, so that
    the four products may issue in any idle cycles, in order."""
    ops = []
    for row in range(4):
        ops += [
            mac(SRC_CP, C_VP[row], base=B_HALF, acc=1),
            mac(SRC_SP, C_VP[row], base=B_HALF, acc=2),
            mac(SRC_SP, C_VQ[row], C_VP[row], neg=1, base=B_ACC, acc=1),
            mac(SRC_CP, C_VQ[row], C_VQ[row], base=B_ACC, acc=2),
        ]
    return ops


class Program:
    """Micro-program words, entry points and the cycle schedule of each block."""

    def __init__(self, sweeps=SWEEPS):
        self.sweeps = sweeps
        self.words = []
        self.labels = {}
        self.block_cycles = {}
        self.last_loop = None
        self.build()

    def emit(self, name, ops, loop=1, independent=False, step=False, fillers=None, offset=0):
        """Schedules ops as one block, repeated loop times, and appends the words.

        Every block starts with all earlier results readable. A loop of
        independent repetitions runs them back to back and waits once at its end.
        """
        scheduler = Scheduler()
        fillers = list(fillers or ())
        self.round_chains(list(ops) + fillers)
        for item in ops:
            scheduler.add(item if isinstance(item, list) else [item], fillers)
        while fillers:
            scheduler.add([fillers.pop(0)])
        self.check_chains(scheduler.placed, name)
        times = [t for t, _ in scheduler.placed]
        drain = scheduler.drain()
        length = times[-1] + 1 if independent else drain
        if step:
            length = self.pair_overlap(scheduler.placed)
        start = len(self.words)
        self.labels[name] = start
        for index, (t, op) in enumerate(scheduler.placed):
            following = times[index + 1] if index + 1 < len(times) else length
            op.wait = following - t - 1
            op.label = name
            self.words.append(op)
        last = self.words[-1]
        if loop > 1:
            last.loop = 1
            last.last = offset + loop - 1
            last.target = start
            if self.last_loop is not None:
                self.last_loop.restart = offset
            self.last_loop = last
        last.step = int(step)
        total = loop * length
        if independent and drain > length:
            nop = Op(K_NOP)
            nop.wait = drain - length - 1
            nop.label = name
            self.words.append(nop)
            total += drain - length
        self.block_cycles[name] = (length, loop, total)

    @staticmethod
    def round_chains(ops):
        """A rounded sum takes its rounding constant from the shift of the word
        that ends it (7.1): the datapath adds 2^(k-1) at the head word, with k
        that word's own shift, so the head carries the shift of the last word."""
        head = {}
        for item in ops:
            for op in item if isinstance(item, list) else [item]:
                if op.kind != K_MAC:
                    continue
                if op.base not in (B_ACC, B_ACC24):
                    head[op.acc] = op
                if op.wr or op.track:
                    first = head.pop(op.acc, None)
                    if first is not None and first.base == B_HALF:
                        first.shift = op.shift

    @staticmethod
    def check_chains(placed, name):
        """Every continued sum must follow its own head on its accumulator, and
        a rounded sum must be rounded at the shift that ends it."""
        last = {}
        head = {}
        for _, op in placed:
            if op.kind != K_MAC:
                continue
            if op.base in (B_ACC, B_ACC24) and last.get(op.acc) is None:
                raise ValueError(f"{name}: sum continued on a closed accumulator")
            if op.base not in (B_ACC, B_ACC24):
                head[op.acc] = op
            if op.wr or op.track:
                first = head.pop(op.acc)
                if first.base == B_HALF and first.shift != op.shift:
                    raise ValueError(f"{name}: sum rounded at shift {SHIFT_WORDS[first.shift]}"
                                     f" but ended at {SHIFT_WORDS[op.shift]}")
            last[op.acc] = None if op.wr or op.track else op

    @staticmethod
    def pair_overlap(placed):
        """Shortest rotation length at which no rotation reads a result of the
        one before it too early, over all six changes of pair."""
        length = placed[-1][0] + 1
        for pair in range(6):
            following = (pair + 1) % 6
            for t_write, writer in placed:
                if writer.kind != K_MAC or not writer.wr:
                    continue
                written = resolve(writer.dst, 0, pair, 0)[0]
                for t_read, reader in placed:
                    for code in reader.reads():
                        if code in reader.war:
                            continue
                        if resolve(code, 0, following, 0)[0] == written:
                            length = max(length, t_write + MAC_LATENCY - t_read)
        return length

    def build(self):
        words = self.words
        # guard and pass 1 of the covariance
        self.emit("guard", [Op(K_GUARD), Op(K_JDEG)])
        self.guard_jump = len(words) - 1
        m_body = [
            mac(C_SPQHI_I, SRC_N),
            mac(C_SPQLO_I, SRC_N, base=B_ACC24),
            mac(C_SP_I3, C_SQ_I3, neg=1, base=B_ACC, shift=S_0, track=1),
        ]
        self.emit("m_scan", m_body, loop=9, independent=True)
        self.emit("m_shift", [Op(K_SHIFT, mode=M_SHIFT_M)])
        m_body = [
            mac(C_SPQHI_I, SRC_N),
            mac(C_SPQLO_I, SRC_N, base=B_ACC24),
            mac(C_SP_I3, C_SQ_I3, C_D_ITER, neg=1, base=B_ACC, shift=S_DYN),
        ]
        self.emit("m_write", m_body, loop=9, independent=True)

        # Horn's matrix, scan then write; diagonal entries have nine products
        for write in (False, True):
            for name, first, count, terms in (("diag", 0, 4, 3), ("cross", 4, 6, 2)):
                body = []
                for term in range(terms):
                    for k in range(3):
                        head = term == 0 and k == 0
                        body.append(mac(C_HR[3 * term + k], C_HM[3 * term + k],
                                        base=(B_HALF if write else B_ZERO) if head else B_ACC))
                body[-1].shift = S_DYN if write else S_0
                body[-1].track = int(not write)
                if write:
                    body[-1].wr = 1
                    body[-1].dst = C_D_N
                label = ("n_write_" if write else "n_scan_") + name
                self.emit(label, body, loop=count, independent=True, offset=first)
            if not write:
                self.emit("n_shift", [Op(K_SHIFT, mode=M_SHIFT_N)])

        # eigenvector matrix and the first rotation's idle update
        self.emit("v_init", [mac(C_IDENT, SRC_ONE, C_D_ITER, base=B_HALF)], loop=16, independent=True)
        self.emit("cs_init", [mac(SRC_ONE, SRC_ONE, SRC_CP, base=B_HALF),
                              mac(SRC_ZERO, SRC_ZERO, SRC_SP, base=B_HALF)])

        # Jacobi sweeps
        self.emit("rotation", rotation_ops(), loop=6 * self.sweeps, step=True,
                  fillers=vector_ops())
        self.emit("v_last", vector_ops())

        # eigenvalue order and gap
        eig = [Op(K_EIG, a=N_BASE + i, mode=i) for i in range(4)]
        self.emit("eigen", eig + [Op(K_GAP), Op(K_JDEG)])
        self.gap_jump = len(words) - 1

        # rotation update from the quaternion
        q = {"w": C_QW, "x": C_QX, "y": C_QY, "z": C_QZ}
        dr = []
        for slot, (u, v, sign, w2, z2) in enumerate((
                (None, None, 0, "y", "z"), ("x", "y", 1, "w", "z"), ("x", "z", 0, "w", "y"),
                ("x", "y", 0, "w", "z"), (None, None, 0, "x", "z"), ("y", "z", 1, "w", "x"),
                ("x", "z", 1, "w", "y"), ("y", "z", 0, "w", "x"), (None, None, 0, "x", "y"))):
            if u is None:
                dr += [mac(SRC_C0P5, SRC_ONE, base=B_HALF, shift=S_29),
                       mac(q[w2], q[w2], neg=1, base=B_ACC, shift=S_29),
                       mac(q[z2], q[z2], N_BASE + slot, neg=1, base=B_ACC, shift=S_29)]
            else:
                dr += [mac(q[u], q[v], base=B_HALF, shift=S_29),
                       mac(q[w2], q[z2], N_BASE + slot, neg=sign, base=B_ACC, shift=S_29)]
        self.emit("delta", dr)
        r_body = [mac(C_PRK[0], C_DRK[0], base=B_HALF),
                  mac(C_PRK[1], C_DRK[1], base=B_ACC),
                  mac(C_PRK[2], C_DRK[2], C_D_ITER, base=B_ACC)]
        self.emit("compose", r_body, loop=9, independent=True)
        t_body = [mac(C_SQ_I, SRC_ONE, shift=S_0),
                  mac(SP_BASE + 0, C_RNK[0], neg=1, base=B_ACC),
                  mac(SP_BASE + 1, C_RNK[1], neg=1, base=B_ACC),
                  mac(SP_BASE + 2, C_RNK[2], neg=1, base=B_ACC),
                  Op(K_DIV, b=SRC_NDIV, mode=M_DIV_ACC),
                  mac(SRC_Q, SRC_ONE, C_D_T, base=B_HALF)]
        self.emit("translate", t_body, loop=3, independent=True)
        self.emit("finish", [Op(K_END)])

        # degenerate: the pose is kept
        self.emit("copy", [mac(C_POSE_I, SRC_ONE, C_D_ITER, base=B_HALF)], loop=12, independent=True)
        self.emit("copy_end", [Op(K_END)])
        words[self.guard_jump].target = self.labels["copy"]
        words[self.gap_jump].target = self.labels["copy"]


# ---------------------------------------------------------------------------
# machine
# ---------------------------------------------------------------------------

class Hazard(Exception):
    pass


class Machine:
    """Cycle-by-cycle state of the solver; one call of cycle() is one clock."""

    def __init__(self, program, sums, pose, eigen_gap, check=True):
        self.program = program
        self.sums = [signed(value, 64) for value in sums]
        self.pose = [signed(value, 32) for value in pose]
        self.eigen_gap = eigen_gap & MASK32
        self.check = check
        self.rf = [0] * 32
        self.ready = {}
        self.c = 0
        self.s = 0
        self.cp = 0
        self.sp = 0
        self.acc_low = [0, 0, 0]
        self.acc_high = [0, 0, 0]
        self.magnitude = 0
        self.shift = 0
        self.skip = 0
        self.dsign = 0
        self.seed = 0
        self.m1 = 0
        self.m2 = 0
        self.column = 0
        self.degenerate = 0
        self.quotient = 0
        self.overflow = 0
        self.qsign = 0
        self.remainder = 0
        self.low = 0
        self.divisor = 0
        self.steps = 0
        self.captured = None
        self.decoded = None
        self.stage1 = None
        self.stage2 = None
        self.stage3 = None
        self.stage4 = None
        self.pc = 0
        self.wait = 0
        self.iteration = 0
        self.pair = 0
        self.busy = 1
        self.done = 0
        self.now = 0

    # operand values -------------------------------------------------------

    def q_value(self):
        size = INT32_MAX if self.overflow else self.quotient
        return -size if self.qsign else size

    def source(self, physical):
        if physical < 32:
            return self.rf[physical]
        if physical < SRC_N:
            return self.pose[physical - POSE_BASE]
        if physical == SRC_N:
            return signed(self.sums[0], 32)
        if physical == SRC_NDIV:
            return signed((self.sums[0] & 0x3FFFF) << 14, 32)
        if physical < SQ_BASE:
            return signed(self.sums[1 + physical - SP_BASE], 32)
        if physical < SRC_ZERO:
            return signed(self.sums[4 + physical - SQ_BASE], 32)
        if physical == SRC_ZERO:
            return 0
        if physical == SRC_ONE:
            return ONE
        if physical == SRC_C1P5:
            return 3 << 29
        if physical == SRC_C0P5:
            return 1 << 29
        if physical == SRC_POW2:
            return signed(1 << (self.shift & 31), 32)
        if physical == SRC_C:
            return self.c
        if physical == SRC_S:
            return self.s
        if physical == SRC_Q:
            return self.q_value()
        if physical == SRC_SEED:
            return self.seed
        if physical == SRC_CP:
            return self.cp
        if physical == SRC_SP:
            return self.sp
        if physical < SPQHI_BASE:
            return self.sums[7 + physical - SPQLO_BASE] & 0xFFFFFF
        return signed(self.sums[7 + physical - SPQHI_BASE] >> 24, 32)

    def resolve_operand(self, code, op):
        """Physical source and context negation of a code, at issue."""
        physical, negate = resolve(code, self.iteration, self.pair, self.column)
        if self.check and code not in op.war and self.ready.get(physical, 0) > self.now:
            raise Hazard(f"cycle {self.now}: {op.label} reads {physical} early")
        return physical, negate

    # one clock ------------------------------------------------------------

    def cycle(self):
        writes = {}
        decoded = self.decoded
        stage1 = self.stage1
        stage2 = self.stage2
        stage3 = self.stage3
        stage4 = self.stage4

        # round stage: shift, saturate and write
        if stage4 is not None:
            op = stage4["op"]
            shifted = stage4["total"] >> stage4["amount"]
            value = saturate32(shifted)
            if self.skip and op.force == F_ZERO:
                value = 0
            if self.skip and op.force == F_ONE:
                value = ONE
            if op.track:
                writes["magnitude"] = magnitude_bits(shifted)
            if op.skipcap:
                writes["skip"] = int(value == 0)
            if op.dsigncap:
                writes["dsign"] = int(value < 0)
            if op.wr:
                writes["dest"] = (stage4["dst"], value)

        # add stage, high half: the high word of the base is read one cycle
        # after the low word, bits 31:8 of a shifted base from that low word
        next_stage4 = None
        if stage3 is not None:
            op = stage3["op"]
            if op.base == B_ACC:
                base = self.acc_high[op.acc]
            elif op.base == B_ACC24:
                base = ((self.acc_high[op.acc] << 24) | stage3["middle"]) & MASK32
            else:
                base = 0
            high = (base + stage3["product"] + stage3["carry"]) & MASK32
            writes["high"] = (op.acc, high)
            next_stage4 = {"op": op, "dst": stage3["dst"], "amount": stage3["amount"],
                           "total": signed((high << 32) | stage3["low"], 64)}

        # add stage, low half
        next_stage3 = None
        if stage2 is not None:
            op = stage2["op"]
            product = stage2["product"] & MASK64
            middle = 0
            if op.base == B_ACC:
                base = self.acc_low[op.acc]
            elif op.base == B_ACC24:
                base = (self.acc_low[op.acc] << 24) & MASK32
                middle = self.acc_low[op.acc] >> 8
            else:
                base = 0
            low = base + (product & MASK32)
            writes["low"] = (op.acc, low & MASK32)
            next_stage3 = {"op": op, "dst": stage2["dst"], "amount": stage2["amount"],
                           "low": low & MASK32, "carry": low >> 32, "middle": middle,
                           "product": product >> 32}

        # multiply stage and the one-cycle units; the rounding constant
        # enters the product
        next_stage2 = None
        if stage1 is not None:
            op = stage1["op"]
            if op.kind == K_MAC:
                product = stage1["a"] * stage1["b"]
                amount = stage1["amount"]
                rounding = (1 << (amount - 1)) if op.base == B_HALF and amount else 0
                next_stage2 = {"op": op, "dst": stage1["dst"], "amount": amount,
                               "product": (-product if stage1["neg"] else product) + rounding}
            elif op.kind == K_SEED:
                writes["seed"] = rsqrt_seed(stage1["a"])
            elif op.kind == K_EIG:
                writes["eig"] = (stage1["a"], op.mode)
            elif op.kind == K_GAP:
                writes["degenerate"] = int(self.m1 - self.m2 < self.eigen_gap)
            elif op.kind == K_DIV:
                accumulator = signed((self.acc_high[0] << 32) | self.acc_low[0], 64)
                writes["divide"] = (stage1, accumulator, self.dsign)

        # divider setup from the captured operands, then its steps
        if self.captured is not None:
            writes["setup"] = self.captured
        elif self.steps:
            partial = (self.remainder << 1) | (self.low >> 31)
            digit = int(partial >= self.divisor)
            writes["step"] = (partial - digit * self.divisor, (self.low << 1) & MASK32,
                              ((self.quotient << 1) | digit) & MASK32)

        # operand stage
        next_stage1 = None
        if decoded is not None:
            op = decoded["op"]
            if op.kind in (K_MAC, K_SEED, K_EIG, K_DIV):
                a = self.source(decoded["a"])
                b = self.source(decoded["b"])
                amount = SHIFT_AMOUNT[op.shift]
                if amount is None:
                    amount = self.shift
                next_stage1 = {"op": op, "a": a, "b": b, "dst": decoded["dst"], "amount": amount,
                               "neg": decoded["neg"] ^ (op.abs & int(a < 0))}
            elif op.kind == K_GAP:
                next_stage1 = {"op": op}
            elif op.kind == K_SHIFT:
                position = leading_one(self.magnitude)
                if op.mode == M_SHIFT_M:
                    amount = max(position - 29, 0)
                elif op.mode == M_SHIFT_N:
                    amount = max(position - 26, 0)
                else:
                    amount = min(max(29 - position, 0), 30)
                writes["shift"] = amount
            if op.step:
                writes["previous"] = (self.c, self.s)

        # issue stage
        next_decoded = None
        if self.busy and self.wait:
            writes["wait"] = self.wait - 1
        elif self.busy:
            op = self.program.words[self.pc]
            next_pc = self.pc + 1
            next_iteration = self.iteration
            next_decoded = {"op": op, "a": SRC_ZERO, "b": SRC_ZERO, "dst": None, "neg": 0}
            if op.kind in (K_MAC, K_SEED, K_EIG, K_DIV):
                negate_a = negate_b = 0
                if op.kind != K_DIV or op.mode == M_DIV_OPERAND:
                    next_decoded["a"], negate_a = self.resolve_operand(op.a, op)
                if op.kind in (K_MAC, K_DIV):
                    next_decoded["b"], negate_b = self.resolve_operand(op.b, op)
                next_decoded["neg"] = op.neg ^ negate_a ^ negate_b
                if op.kind == K_MAC and op.wr:
                    dst = resolve(op.dst, self.iteration, self.pair, self.column)[0]
                    next_decoded["dst"] = dst
                    self.ready[dst] = self.now + MAC_LATENCY
                if op.kind == K_SEED:
                    self.ready[SRC_SEED] = self.now + SEED_LATENCY
                if op.kind == K_DIV:
                    self.ready[SRC_Q] = self.now + DIV_LATENCY
            elif op.kind == K_GUARD:
                writes["degenerate"] = int(self.sums[0] < 3)
            elif op.kind == K_JDEG and self.degenerate:
                next_pc = op.target
            elif op.kind == K_END:
                writes["end"] = True
            if op.loop:
                if self.iteration != op.last:
                    next_pc = op.target
                    next_iteration = self.iteration + 1
                else:
                    next_iteration = op.restart
            if op.step:
                if self.check and max(self.ready.get(SRC_C, 0), self.ready.get(SRC_S, 0)) > self.now:
                    raise Hazard(f"cycle {self.now}: c and s taken as previous early")
                writes["pair"] = (self.pair + 1) % 6
            writes["pc"] = next_pc
            writes["iteration"] = next_iteration
            writes["wait"] = op.wait

        # commit
        self.commit(writes)
        self.decoded = next_decoded
        self.stage1 = next_stage1
        self.stage2 = next_stage2
        self.stage3 = next_stage3
        self.stage4 = next_stage4
        self.now += 1

    def commit(self, writes):
        self.done = 0
        if "low" in writes:
            self.acc_low[writes["low"][0]] = writes["low"][1]
        if "high" in writes:
            self.acc_high[writes["high"][0]] = writes["high"][1]
        if "dest" in writes:
            destination, value = writes["dest"]
            if destination == SRC_C:
                self.c = value
            elif destination == SRC_S:
                self.s = value
            elif destination == SRC_CP:
                self.cp = value
            elif destination == SRC_SP:
                self.sp = value
            else:
                self.rf[destination] = value
        if "shift" in writes:
            self.shift = writes["shift"]
            self.magnitude = 0
        if "magnitude" in writes:
            self.magnitude |= writes["magnitude"]
        for name in ("skip", "dsign", "seed", "pc", "iteration", "wait", "pair", "degenerate"):
            if name in writes:
                setattr(self, name, writes[name])
        if "previous" in writes:
            self.cp, self.sp = writes["previous"]
        if "eig" in writes:
            value, step = writes["eig"]
            if step == 0:
                self.m1, self.m2, self.column = value, INT32_MIN, 0
            elif value > self.m1:
                self.m1, self.m2, self.column = value, self.m1, step
            elif value > self.m2:
                self.m2 = value
        if "step" in writes:
            self.remainder, self.low, self.quotient = writes["step"]
            self.steps -= 1
        if "setup" in writes:
            self.setup_divide(writes["setup"])
        if "divide" in writes:
            self.start_divide(writes["divide"])
        if "end" in writes:
            self.busy = 0
            self.done = 1

    def start_divide(self, setup):
        stage1, acc, dsign = setup
        op = stage1["op"]
        if op.mode == M_DIV_ACC:
            dividend = acc
            sign = 0
        else:
            dividend = stage1["a"] << 29
            sign = dsign
        divisor = stage1["b"]
        self.qsign = sign ^ int(dividend < 0) ^ int(divisor < 0)
        self.quotient = 0
        self.captured = (dividend, divisor)

    def setup_divide(self, captured):
        dividend, divisor = captured
        dividend = abs(dividend)
        divisor = abs(divisor)
        self.overflow = int((dividend >> 31) >= divisor)
        self.remainder = dividend >> 32
        self.low = dividend & MASK32
        self.divisor = divisor
        self.steps = DIV_STEPS
        self.captured = None

    def run(self, limit=10000):
        # cycle 0 is the start cycle; the first word issues in cycle 1
        self.now = 1
        while self.busy:
            self.cycle()
            if self.now > limit:
                raise RuntimeError("solver did not finish")
        return self.now


_PROGRAM = None


def program():
    global _PROGRAM
    if _PROGRAM is None:
        _PROGRAM = Program()
    return _PROGRAM


# cycles from the end word to done: the new pose returns to the transform
# one 32-bit word a cycle
POSE_RETURN_CYCLES = 12


def solve(sums, pose, eigen_gap, sweeps=None, trace=None):
    """New pose, degenerate flag and start-to-done cycle count."""
    machine = Machine(program() if sweeps is None else Program(sweeps), sums, pose, eigen_gap)
    cycles = machine.run() + POSE_RETURN_CYCLES
    if trace is not None:
        trace.update(machine=machine)
    return [machine.rf[index] for index in range(12)], bool(machine.degenerate), cycles


# ---------------------------------------------------------------------------
# microprogram memory for the RTL
# ---------------------------------------------------------------------------

KIND_WORDS = ("KIND_NOP", "KIND_MAC", "KIND_SEED", "KIND_DIV", "KIND_SHIFT", "KIND_EIG",
              "KIND_GAP", "KIND_GUARD", "KIND_JDEG", "KIND_END")
BASE_WORDS = ("BASE_ZERO", "BASE_HALF", "BASE_ACC", "BASE_ACC24")
SHIFT_WORDS = ("SHIFT_0", "SHIFT_29", "SHIFT_30", "SHIFT_31", "SHIFT_DYN")
FORCE_WORDS = ("FORCE_NONE", "FORCE_ZERO", "FORCE_ONE")
CODE_WORDS = {
    SRC_N: "SOURCE_N", SRC_NDIV: "SOURCE_NDIV", SRC_ZERO: "SOURCE_ZERO", SRC_ONE: "SOURCE_ONE",
    SRC_C1P5: "SOURCE_C1P5", SRC_C0P5: "SOURCE_C0P5", SRC_POW2: "SOURCE_POW2",
    SRC_C: "SOURCE_C", SRC_S: "SOURCE_S", SRC_Q: "SOURCE_Q", SRC_SEED: "SOURCE_SEED",
    SRC_CP: "SOURCE_C_PREVIOUS", SRC_SP: "SOURCE_S_PREVIOUS", T_D: "REG_D", T_E: "REG_E", T_X: "REG_X",
    T_A: "REG_A", T_B: "REG_B", T_Y: "REG_Y", C_APP: "CODE_APP", C_AQQ: "CODE_AQQ",
    C_APQ: "CODE_APQ", C_AR1P: "CODE_AR1P", C_AR1Q: "CODE_AR1Q", C_AR2P: "CODE_AR2P",
    C_AR2Q: "CODE_AR2Q", C_IDENT: "CODE_IDENT", C_SPQLO_I: "CODE_SPQLO_I",
    C_SPQHI_I: "CODE_SPQHI_I", C_SP_I3: "CODE_SP_I3", C_SQ_I3: "CODE_SQ_I3",
    C_SQ_I: "CODE_SQ_I", C_POSE_I: "CODE_POSE_I", C_D_ITER: "CODE_D_ITER", C_D_N: "CODE_D_N",
    C_D_T: "CODE_D_T",
}
CODE_RANGES = (("SOURCE_SP", SP_BASE, 3), ("SOURCE_SQ", SQ_BASE, 3), ("CODE_VP", 72, 8),
               ("CODE_HR", 88, 9), ("CODE_HM", 97, 9), ("CODE_QW", C_QW, 4),
               ("CODE_DRK", 110, 3), ("CODE_PRK", 113, 3), ("CODE_RNK", 117, 3))


def code_word(code):
    if code in CODE_WORDS:
        return CODE_WORDS[code]
    for name, first, count in CODE_RANGES:
        if first <= code < first + count:
            return name if code == first else f"{name} + 7'd{code - first}"
    return f"7'd{code}"


def program_text(sweeps=SWEEPS):
    words = Program(sweeps).words
    lines = [
        "// " + "=" * 75,
        "// solver_program.sv : solver microprogram memory",
        "// " + "=" * 75,
        "",
        "// Generated by model/solver.py (python3 -m model.solver --program FILE).",
        "// Fields in word order: kind, a, b, negate, absolute, base, accumulator,",
        "// write, destination, shift, track, force_value, skip_capture,",
        "// sign_capture, mode, loop, last, restart, target, step, wait_cycles.",
        "module solver_program (",
        "  input  logic [7:0]        address,",
        "  output solver_pkg::word_t word",
        ");",
        "",
        "  import solver_pkg::*;",
        "",
        "  always_comb begin",
        "    case (address)",
    ]
    label = None
    for address, op in enumerate(words):
        if op.wait >= 64:
            raise ValueError(f"{op.label}: wait of {op.wait} cycles does not fit the 6-bit field")
        if op.label != label:
            label = op.label
            lines.append(f"      // {label.replace('_', ' ')}")
        fields = [KIND_WORDS[op.kind], code_word(op.a), code_word(op.b), f"1'b{op.neg}",
                  f"1'b{op.abs}", BASE_WORDS[op.base], f"2'd{op.acc}", f"1'b{op.wr}",
                  code_word(op.dst), SHIFT_WORDS[op.shift], f"1'b{op.track}",
                  FORCE_WORDS[op.force], f"1'b{op.skipcap}", f"1'b{op.dsigncap}",
                  f"2'd{op.mode}", f"1'b{op.loop}", f"5'd{op.last}", f"5'd{op.restart}",
                  f"8'd{op.target}", f"1'b{op.step}", f"6'd{op.wait}"]
        lines.append(f"      8'd{address:<3d}: word = '{{{', '.join(fields)}}};")
    lines += [
        "      default: word = '0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# self-check
# ---------------------------------------------------------------------------

def sums_of(pairs):
    sums = [0] * 16
    for p, q in pairs:
        sums[0] += 1
        for i in range(3):
            sums[1 + i] += p[i]
            sums[4 + i] += q[i]
            for j in range(3):
                sums[7 + 3 * i + j] += p[i] * q[j]
    return sums


def quaternion_matrix(w, x, y, z):
    return [[1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
            [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
            [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)]]


def float_solve(sums, pose):
    """Horn's method in double precision on the same sums, for comparison."""
    import numpy
    n = sums[0]
    rotation = numpy.array(pose[:9], dtype=float).reshape(3, 3) / ONE
    sp = numpy.array(sums[1:4], dtype=float)
    sq = numpy.array(sums[4:7], dtype=float)
    spq = numpy.array(sums[7:16], dtype=float).reshape(3, 3)
    h = rotation @ (spq - numpy.outer(sp, sq) / n)
    (sxx, sxy, sxz), (syx, syy, syz), (szx, szy, szz) = h
    horn = numpy.array([
        [sxx + syy + szz, syz - szy, szx - sxz, sxy - syx],
        [syz - szy, sxx - syy - szz, sxy + syx, szx + sxz],
        [szx - sxz, sxy + syx, -sxx + syy - szz, syz + szy],
        [sxy - syx, szx + sxz, syz + szy, -sxx - syy + szz]])
    values, vectors = numpy.linalg.eigh(horn)
    delta = numpy.array(quaternion_matrix(*vectors[:, -1]))
    new_rotation = delta @ rotation
    translation = (sq - new_rotation @ sp) / n
    return new_rotation, translation


def random_rotation(generator):
    q = [generator.gauss(0.0, 1.0) for _ in range(4)]
    norm = math.sqrt(sum(c * c for c in q))
    return quaternion_matrix(*(c / norm for c in q))


def fixed_pose(rotation, translation):
    pose = [int(round(rotation[i][j] * ONE)) for i in range(3) for j in range(3)]
    return pose + [int(round(c * 65536)) for c in translation]


def apply_pose(pose, point):
    return [sum(pose[3 * i + j] * point[j] for j in range(3)) / ONE + pose[9 + i] / 65536
            for i in range(3)]


ACCURACY_SIZES = (3, 4, 5, 6, 7, 8, 12, 20, 50, 200, 1000, 2048)
SWEEP_COUNTS = (3, 4, 5, 6)
ROTATION_BOUND = 1e-7
TRANSLATION_BOUND = 1e-4
GAP_BOUND = 1 << 26


def accuracy_case(generator, count):
    """Exact pairs from a random rotation and point set, rounded to the
    coordinate grid, under a random current pose."""
    truth = random_rotation(generator)
    shift = [generator.uniform(-2000, 2000) for _ in range(3)]
    spread = generator.choice((300, 3000, 15000))
    pairs = []
    for _ in range(count):
        p = [generator.randint(-spread, spread) for _ in range(3)]
        q = [sum(truth[i][j] * p[j] for j in range(3)) + shift[i] for i in range(3)]
        q = [min(max(int(round(c)), -32768), 32767) for c in q]
        pairs.append((p, q))
    pose = fixed_pose(random_rotation(generator), [generator.uniform(-100, 100) for _ in range(3)])
    return sums_of(pairs), pose


def accuracy_errors(case):
    """Largest rotation entry and translation error against the
    double-precision solve for each sweep count, the eigenvalue gap and
    how far the translation error lies above its bound from the rotation."""
    sums, pose = case
    rotation, translation = float_solve(sums, pose)
    mean = [sums[1 + j] / sums[0] for j in range(3)]
    result = {}
    for sweeps in SWEEP_COUNTS:
        trace = {}
        new_pose, _, _ = solve(sums, pose, 0, sweeps=None if sweeps == SWEEPS else sweeps, trace=trace)
        rotation_errors = [[abs(new_pose[3 * i + j] / ONE - rotation[i][j]) for j in range(3)] for i in range(3)]
        translation_errors = [abs(new_pose[9 + i] / 65536 - translation[i]) for i in range(3)]
        # the truncating divider adds less than 2^-16 to the rotation error
        # carried through the mean of p
        excess = max(translation_errors[i] - sum(rotation_errors[i][j] * abs(mean[j]) for j in range(3))
                     - 2.0 ** -16 for i in range(3))
        result[sweeps] = (max(max(row) for row in rotation_errors), max(translation_errors), new_pose, excess)
        if sweeps == SWEEPS:
            machine = trace["machine"]
            result["gap"] = machine.m1 - machine.m2
    return sums[0], result


def check_accuracy(generator, trials, jobs):
    """Accuracy of every sweep count over trials cases of each set size."""
    cases = [accuracy_case(generator, count) for count in ACCURACY_SIZES for _ in range(trials)]
    if jobs > 1:
        import multiprocessing
        with multiprocessing.Pool(jobs) as pool:
            return pool.map(accuracy_errors, cases, chunksize=4)
    return [accuracy_errors(case) for case in cases]


def accuracy_rows(results, sweeps):
    """Largest errors and counts over the bounds, by set size and by gap."""
    groups = [("3 pairs", lambda n, r: n == 3), ("4 to 8 pairs", lambda n, r: 4 <= n <= 8),
              ("12 pairs", lambda n, r: n == 12), ("20 to 2048 pairs", lambda n, r: n >= 20),
              ("200 to 2048 pairs", lambda n, r: n >= 200),
              ("gap from 2^26, 3 to 2048 pairs", lambda n, r: r["gap"] >= GAP_BOUND)]
    rows = []
    for name, member in groups:
        chosen = [r[sweeps] for n, r in results if member(n, r)]
        rows.append((name, len(chosen), max((e[0] for e in chosen), default=0.0),
                     sum(e[0] > ROTATION_BOUND for e in chosen), max((e[1] for e in chosen), default=0.0),
                     sum(e[1] > TRANSLATION_BOUND for e in chosen)))
    return rows


def check_convergence(generator, iterations=3):
    """A scan that is the map turned by 5 degrees of yaw and shifted."""
    from . import icp
    from . import kdtree
    # clusters 16 cm across, 4 m or more apart, like poles and corners
    centres = []
    while len(centres) < 24:
        centre = (generator.randint(-2500, 2500), generator.randint(-2500, 2500),
                  generator.randint(-300, 300))
        if all(sum((a - b) ** 2 for a, b in zip(centre, other)) >= 1000 ** 2 for other in centres):
            centres.append(centre)
    points = [tuple(c + generator.randint(-20, 20) for c in centre)
              for centre in centres for _ in range(8)]
    tree = kdtree.build(points)
    angle = math.radians(5.0)
    truth = [[math.cos(angle), -math.sin(angle), 0.0], [math.sin(angle), math.cos(angle), 0.0],
             [0.0, 0.0, 1.0]]
    shift = [60.0, -35.0, 12.0]
    scan = []
    for point in points[::2]:
        moved = [point[i] - shift[i] for i in range(3)]
        scan.append(tuple(int(round(sum(truth[j][i] * moved[j] for j in range(3)))) for i in range(3)))
    true_pose = fixed_pose(truth, shift)
    record = icp.register(tree, scan, icp.IDENTITY_POSE, 500 * 500, 64, iterations, 0, solve=solve)
    errors = []
    for iteration in record:
        errors.append(max(max(abs(a - b) for a, b in zip(apply_pose(iteration.pose, p),
                                                          apply_pose(true_pose, p)))
                          for p in scan))
    return errors, record


def check_degenerate(generator):
    identity = [ONE, 0, 0, 0, ONE, 0, 0, 0, ONE, 0, 0, 0]
    pose = fixed_pose(random_rotation(generator), [12.5, -3.25, 7.0])
    results = {}
    for count in (0, 1, 2):
        pairs = [([generator.randint(-900, 900) for _ in range(3)],
                  [generator.randint(-900, 900) for _ in range(3)]) for _ in range(count)]
        results[f"{count} pairs"] = solve(sums_of(pairs), pose, 0)
    line = [([5 * k, 3 * k, -2 * k], [5 * k + 7, 3 * k - 1, -2 * k + 4]) for k in range(-40, 40)]
    results["collinear pairs, gap 4096"] = solve(sums_of(line), pose, 4096)
    results["collinear pairs, gap 0"] = solve(sums_of(line), identity, 0)
    return pose, results


def main():
    parser = argparse.ArgumentParser(description="Self-check of the solver model.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trials", type=int, default=50, help="accuracy cases of each set size")
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 1,
                        help="processes for the accuracy cases")
    parser.add_argument("--sweeps", type=int, default=SWEEPS, choices=(3, 4, 5, 6),
                        help="sweep count whose accuracy must pass")
    parser.add_argument("--program", metavar="FILE",
                        help="write the microprogram memory for the RTL and stop")
    arguments = parser.parse_args()
    if arguments.program:
        with open(arguments.program, "w") as stream:
            stream.write(program_text())
        return 0
    generator = random.Random(arguments.seed)
    failures = 0

    print("schedule (cycles per repetition, repetitions, cycles):")
    for name, (length, loop, total) in program().block_cycles.items():
        print(f"  {name:16s} {length:4d} x {loop:2d} = {total:5d}")

    results = check_accuracy(generator, arguments.trials, arguments.jobs)
    print("largest error against a double-precision solve (rotation entry, translation units):")
    print(f"  {'sweeps':6s}  {'set':30s}  {'cases':>6s}  {'rotation':>9s}  {'over':>5s}"
          f"  {'translation':>11s}  {'over':>5s}")
    for sweeps in SWEEP_COUNTS:
        for name, cases, rotation, rotation_over, translation, translation_over in accuracy_rows(results, sweeps):
            print(f"  {sweeps:6d}  {name:30s}  {cases:6d}  {rotation:9.2e}  {rotation_over:5d}"
                  f"  {translation:11.2e}  {translation_over:5d}")
    same = sum(result[SWEEPS][2] == result[SWEEPS + 1][2] for _, result in results)
    print(f"  poses from {SWEEPS + 1} sweeps equal to those from {SWEEPS}: {same} of {len(results)}")
    excess = max(result[arguments.sweeps][3] for _, result in results)
    print(f"  translation error above the rotation error through the mean of p plus 2^-16: {excess:.1e}")
    rows = {row[0]: row for row in accuracy_rows(results, arguments.sweeps)}
    if (rows["20 to 2048 pairs"][3] or rows["gap from 2^26, 3 to 2048 pairs"][3]
            or rows["200 to 2048 pairs"][5] or excess > 1e-9):
        print("FAIL accuracy")
        failures += 1

    errors, record = check_convergence(random.Random(arguments.seed))
    print("convergence, 5 degrees of yaw and a shift, largest point error in 4 mm units:")
    for number, (error, iteration) in enumerate(zip(errors, record)):
        print(f"  iteration {number + 1}: {error:8.3f}  pairs {iteration.sums[0]}"
              f"  cycles {iteration.cycles}")
    if errors[-1] > 4.0 or any(iteration.degenerate for iteration in record):
        print("FAIL convergence")
        failures += 1

    pose, results = check_degenerate(generator)
    print("degenerate guard:")
    for name, (new_pose, degenerate, cycles) in results.items():
        kept = new_pose == pose
        print(f"  {name:28s} degenerate {int(degenerate)}  pose kept {int(kept)}  cycles {cycles}")
        expected = name != "collinear pairs, gap 0"
        if degenerate != expected or (degenerate and not kept):
            print("FAIL degenerate")
            failures += 1

    print("PASS" if not failures else f"FAIL {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
