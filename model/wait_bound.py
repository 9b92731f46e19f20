#!/usr/bin/env python3
# ===========================================================================
# wait_bound.py : lost bank arbitration among a tile's walkers
# ===========================================================================

"""Most cycles of lost bank arbitration among three walkers of a tile with
no failed pop and no new query, from every start: each walker requests a
bank every 4 cycles and repeats its request in the next cycle when it
loses; banks and the round-robin masks are chosen adversarially."""
import itertools
from functools import lru_cache

WALKERS = 3
HORIZON = 16

def round_robin(requests, mask):
    masked = requests & mask
    chosen = masked if masked else requests
    pick = chosen & -chosen
    return pick, ~((pick << 1) - 1) & ((1 << WALKERS) - 1)

@lru_cache(maxsize=None)
def most(cycle, countdown, pending, masks):
    """countdown[w]: cycles to the next request (0 = requesting now);
    pending[w]: bank of a repeated request, or None; masks per bank."""
    if cycle == HORIZON:
        return 0
    requesters = [w for w in range(WALKERS) if countdown[w] == 0]
    best = 0
    # banks of new requests chosen adversarially among three symbols
    fresh = [w for w in requesters if pending[w] is None]
    for banks in itertools.product(range(3), repeat=len(fresh)):
        bank = dict(zip(fresh, banks))
        for w in requesters:
            if pending[w] is not None:
                bank[w] = pending[w]
        new_masks = list(masks)
        waits = 0
        next_countdown = [max(c - 1, 0) for c in countdown]
        next_pending = list(pending)
        for b in range(3):
            req = 0
            for w in requesters:
                if bank[w] == b:
                    req |= 1 << w
            if not req:
                continue
            pick, new_masks[b] = round_robin(req, masks[b])
            for w in requesters:
                if bank[w] != b:
                    continue
                if pick >> w & 1:
                    next_countdown[w] = 3
                    next_pending[w] = None
                else:
                    waits += 1
                    next_countdown[w] = 0
                    next_pending[w] = b
        best = max(best, waits + most(cycle + 1, tuple(next_countdown), tuple(next_pending), tuple(new_masks)))
    return best

for phases in sorted({tuple(sorted(p)) for p in itertools.product(range(4), repeat=3)}):
    worst = max(most(0, phases, (None,) * 3, masks)
                for masks in itertools.product(range(8), repeat=3))
    print(phases, worst)

# largest rise of that figure when one walker's requests move to other cycles
table = {}
for phases in itertools.product(range(4), repeat=3):
    key = tuple(sorted(phases))
    if key not in table:
        table[key] = max(most(0, key, (None,) * 3, m) for m in itertools.product(range(8), repeat=3))
rise = 0
for phases in itertools.product(range(4), repeat=3):
    for w in range(3):
        for new in range(4):
            moved = list(phases)
            moved[w] = new
            rise = max(rise, table[tuple(sorted(moved))] - table[tuple(sorted(phases))])
print("largest rise for one moved walker:", rise)
