#!/usr/bin/env python3
# ===========================================================================
# pop_bound.py : failed pops and visit cycles of one query
# ===========================================================================

"""Largest number of failed pops in one query, over every walk that the
walker's rules allow in a 2,048-point tree at a given visit limit, with
every push and every pop test chosen adversarially (geometry ignored, so
an upper bound). Also the largest 4 V + F + w R, with V visits, F failed
pops and R runs of failed pops, for the arbitration argument."""
import sys
from functools import lru_cache

LIMIT = int(sys.argv[1]) if len(sys.argv) > 1 else 32
WEIGHT = int(sys.argv[2]) if len(sys.argv) > 2 else 2

# abstract node: (level, special); special marks the ancestors of node 1023
def children(node):
    level, special = node
    if level <= 9:
        return (level + 1, special), (level + 1, False)
    if level == 10 and special:
        return (11, False), None  # node 1023 has only its left child 2047
    return None, None

@lru_cache(maxsize=None)
def best(visits, node, stack):
    """Largest (cost, failed) from visiting node with visits already made."""
    visits += 1
    if visits == LIMIT:
        return (4 * visits, 0, visits)
    left, right = children(node)
    options = []
    for near, far in ((left, right), (right, left)):
        if near is not None:
            options.append(best(visits, near, stack))
            if far is not None:
                options.append(best(visits, near, stack + (far,)))
        else:
            if far is not None:
                options.append(best(visits, far, stack))
            # pop: f entries fail, then the next succeeds or the stack ends
            for f in range(len(stack) + 1):
                run = WEIGHT if f else 0
                if f == len(stack):
                    options.append((4 * visits + f + run, f, visits))
                else:
                    rest = stack[:len(stack) - f - 1]
                    target = stack[len(stack) - f - 1]
                    cost, failed, v = best(visits, target, rest)
                    options.append((cost + f + run, failed + f, v))
    return max(options)

@lru_cache(maxsize=None)
def most_failed(visits, node, stack):
    visits += 1
    if visits == LIMIT:
        return 0
    left, right = children(node)
    options = []
    for near, far in ((left, right), (right, left)):
        if near is not None:
            options.append(most_failed(visits, near, stack))
            if far is not None:
                options.append(most_failed(visits, near, stack + (far,)))
        else:
            if far is not None:
                options.append(most_failed(visits, far, stack))
            for f in range(len(stack) + 1):
                if f == len(stack):
                    options.append(f)
                else:
                    options.append(f + most_failed(visits, stack[len(stack) - f - 1], stack[:len(stack) - f - 1]))
    return max(options)

sys.setrecursionlimit(10000)
root = (0, True)
print(f"visit limit {LIMIT}: most failed pops {most_failed(0, root, ())}")
cost, failed, visits = best(0, root, ())
print(f"largest 4V + F + {WEIGHT}R: {cost} (F {failed}, V {visits})")
