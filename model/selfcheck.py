# ===========================================================================
# selfcheck.py : self-check of the reference model
# ===========================================================================

import argparse
import importlib.util
import math
import os
import random
import sys
from fractions import Fraction
from math import floor

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy

from . import icp
from . import kdtree
from . import tile_timing

ONE = icp.ONE


class Checks:

    def __init__(self):
        self.count = 0
        self.failures = 0
        self.group_count = 0
        self.group_failures = 0
        self.group = None

    def start(self, group):
        self.group = group
        self.group_count = 0
        self.group_failures = 0

    def expect(self, condition, detail):
        self.count += 1
        self.group_count += 1
        if not condition:
            self.failures += 1
            self.group_failures += 1
            if self.group_failures <= 5:
                print(f"FAIL  {self.group}: {detail}")
        return condition

    def finish(self):
        verdict = "FAIL" if self.group_failures else "PASS"
        print(f"{verdict}  {self.group:<44} {self.group_count:7d} checks {self.group_failures:5d} failed")


def squared_distance(a, b):
    return sum((a[i] - b[i]) ** 2 for i in range(3))


def random_map(generator, count, kind):
    if kind == "wide":
        return [tuple(generator.randint(icp.COORD_MIN, icp.COORD_MAX) for _ in range(3)) for _ in range(count)]
    if kind == "ties":
        return [tuple(generator.randint(-3, 3) for _ in range(3)) for _ in range(count)]
    return [tuple(generator.randint(-2500, 2500) for _ in range(3)) for _ in range(count)]


def random_queries(generator, tree, number):
    queries = []
    for k in range(number):
        choice = k % 4
        if choice == 0 and tree:
            queries.append(tuple(generator.choice(tree)))
        elif choice == 1 and tree:
            base = generator.choice(tree)
            queries.append(tuple(min(max(c + generator.randint(-40, 40), icp.COORD_MIN), icp.COORD_MAX) for c in base))
        elif choice == 2:
            queries.append(tuple(generator.randint(icp.COORD_MIN, icp.COORD_MAX) for _ in range(3)))
        else:
            queries.append(tuple(generator.randint(-3000, 3000) for _ in range(3)))
    return queries


def consistent(checks, tree, query, radius_sq, limit, result, label):
    """Properties every search result has, whatever the visit limit."""
    path = result.path
    checks.expect(len(path) == result.visits, f"{label}: path length {len(path)} against {result.visits} visits")
    checks.expect(result.visits <= limit, f"{label}: {result.visits} visits above limit {limit}")
    checks.expect(len(set(path)) == len(path), f"{label}: a node was visited twice in {path[:16]}")
    checks.expect(all(0 <= node < len(tree) for node in path), f"{label}: visit outside the map")
    checks.expect(result.stack_peak <= icp.STACK_DEPTH - 1, f"{label}: stack reached {result.stack_peak}")
    if result.node is None:
        checks.expect(result.distance == icp.NO_MATCH and result.point == (0, 0, 0), f"{label}: empty result {result}")
        checks.expect(all(squared_distance(query, tree[node]) > radius_sq for node in path),
                      f"{label}: a visited node lies within the radius but no match")
    else:
        checks.expect(result.node in path, f"{label}: match {result.node} was not visited")
        checks.expect(result.point == tree[result.node], f"{label}: point is not node {result.node}")
        checks.expect(result.distance == squared_distance(query, result.point) <= radius_sq,
                      f"{label}: distance {result.distance} is wrong or beyond the radius")
        visited_best = min(squared_distance(query, tree[node]) for node in path)
        first = next(node for node in path if squared_distance(query, tree[node]) == visited_best)
        checks.expect(result.node == first, f"{label}: kept node {result.node}, first nearest visited was {first}")


# ---------------------------------------------------------------------------
# kd-tree builder
# ---------------------------------------------------------------------------

def check_builder(checks, generator):
    checks.start("kd-tree left subtree size rule")
    expected = {1: 0, 2: 1, 3: 1, 4: 2, 5: 3, 6: 3, 7: 3, 1000: 511, 2047: 1023, 2048: 1024}
    for count, left in expected.items():
        checks.expect(kdtree.left_size(count) == left, f"left_size({count}) = {kdtree.left_size(count)}, expected {left}")
    for count in range(1, kdtree.MAX_POINTS + 1):
        left = kdtree.subtree_size(1, count)
        checks.expect(left == kdtree.left_size(count), f"count {count}: left subtree {left}")

    # every subtree of a level-order tree is complete, so the rule holds at every node
    for count in (1000, 2047, 2048, generator.randint(1, 2048)):
        for node in range(count):
            size = kdtree.subtree_size(node, count)
            left = kdtree.subtree_size(2 * node + 1, count)
            checks.expect(left == kdtree.left_size(size), f"count {count} node {node}: left {left} of {size}")
    checks.finish()

    checks.start("kd-tree tie order, worked case")
    points = [(2, 1, 0), (2, 0, 0), (2, 0, 0), (1, 5, 5), (3, 0, 0)]
    order = kdtree.build_order(points)
    checks.expect(order == [0, 2, 4, 1, 3], f"order {order}, expected [0, 2, 4, 1, 3]")
    checks.expect(kdtree.build(points) == [(2, 1, 0), (2, 0, 0), (3, 0, 0), (2, 0, 0), (1, 5, 5)], "tree contents")
    checks.finish()

    checks.start("kd-tree invariant and permutation")
    counts = [0, 1, 2, 3, 5, 64, 1000, 2047, 2048] + [generator.randint(1, 2048) for _ in range(12)]
    for count in counts:
        for kind in ("box", "ties", "wide"):
            points = random_map(generator, count, kind)
            order = kdtree.build_order(points)
            tree = kdtree.build(points)
            checks.expect(sorted(order) == list(range(count)), f"{kind} {count}: order is not a permutation")
            checks.expect(tree == [points[i] for i in order], f"{kind} {count}: tree does not follow order")
            problems = kdtree.violations(tree)
            checks.expect(not problems, f"{kind} {count}: {problems[:2]}")
            shuffled = list(range(count))
            generator.shuffle(shuffled)
            again = kdtree.build([points[i] for i in shuffled])
            checks.expect(sorted(again) == sorted(tree), f"{kind} {count}: contents depend on input order")

    broken = kdtree.build([(x, 0, 0) for x in range(7)])
    broken[1], broken[2] = broken[2], broken[1]
    checks.expect(bool(kdtree.violations(broken)), "a swapped pair of children passed the invariant check")
    checks.finish()


# ---------------------------------------------------------------------------
# walker
# ---------------------------------------------------------------------------

def check_walker_cases(checks):
    checks.start("walker worked cases")
    radius = icp.RADIUS_MAX

    tree = [(0, 5, 0), (-10, 0, 0), (10, 0, 0)]
    result = icp.search(tree, (4, 0, 0), radius, 64, tag=9)
    checks.expect(result[:7] == (9, (10, 0, 0), 36, 2, 3, 0, 1) and result.path == (0, 2, 1), f"push and pop: {result}")

    tree = [(0, 5, 0), (-10, 0, 0), (5, 0, 0)]
    result = icp.search(tree, (4, 0, 0), radius, 64)
    checks.expect(result[:7] == (0, (5, 0, 0), 1, 2, 2, 1, 1) and result.path == (0, 2), f"rejected pop: {result}")

    result = icp.search(tree, (4, 0, 0), radius, 1)
    checks.expect(result[:5] == (0, (0, 5, 0), 41, 0, 1), f"visit limit 1: {result}")
    result = icp.search(tree, (4, 0, 0), 41, 1)
    checks.expect(result.distance == 41 and result.node == 0, f"radius is inclusive: {result}")
    result = icp.search(tree, (4, 0, 0), 40, 1)
    checks.expect(result[:4] == (0, (0, 0, 0), icp.NO_MATCH, None), f"beyond the radius: {result}")

    tree = [(0, 0, 0), (-10, 0, 0), (10, 0, 0)]
    result = icp.search(tree, (3, 0, 0), radius, 64)
    checks.expect(result.stack_peak == 0 and result.path == (0, 2), f"push uses the updated best: {result}")

    tree = [(0, 0, 0), (0, 0, 0), (0, 0, 0)]
    result = icp.search(tree, (0, 0, 0), 0, 64)
    checks.expect(result.node == 0 and result.distance == 0 and result.visits == 2, f"equal points keep the first: {result}")

    result = icp.search([], (1, 2, 3), radius, 64, tag=2047)
    checks.expect(result[:5] == (2047, (0, 0, 0), icp.NO_MATCH, None, 0), f"empty map: {result}")

    word = icp.result_word(icp.SearchResult(0x5A5, (-1, 2, -32768), 0x123456, 3, 1, 0, 0, (3,)))
    checks.expect(word == (1 << 83) | (0x5A5 << 72) | (0x8000_0002_FFFF << 24) | 0x123456, f"result word {word:#x}")
    checks.finish()


def check_walker_brute_force(checks, generator):
    checks.start("walker against brute force, exhaustive limit")
    counts = [1, 2, 3, 1000, 2047, 2048] + [generator.randint(1, 2048) for _ in range(6)]
    for count in counts:
        for kind in ("box", "ties", "wide"):
            tree = kdtree.build(random_map(generator, count, kind))
            coordinates = numpy.array(tree, dtype=numpy.int64)
            for query in random_queries(generator, tree, 250):
                radius = generator.choice([icp.RADIUS_MAX, 0, generator.randint(0, 250000)])
                result = icp.search(tree, query, radius, count + 1)
                distances = ((coordinates - numpy.array(query, dtype=numpy.int64)) ** 2).sum(axis=1)
                nearest = int(distances.min())
                expected = nearest if nearest <= radius else icp.NO_MATCH
                label = f"{kind} {count} query {query} radius {radius}"
                checks.expect(result.distance == expected, f"{label}: walker {result.distance}, brute force {expected}")
                consistent(checks, tree, query, radius, count + 1, result, label)

    # hardware range: a visit limit of 64 covers every map of 64 points
    for count in range(1, 65):
        tree = kdtree.build(random_map(generator, count, "box"))
        for query in random_queries(generator, tree, 20):
            result = icp.search(tree, query, icp.RADIUS_MAX, icp.VISIT_MAX)
            nearest = min(squared_distance(query, point) for point in tree)
            expected = nearest if nearest <= icp.RADIUS_MAX else icp.NO_MATCH
            checks.expect(result.distance == expected, f"limit 64, {count} points, query {query}")
    checks.finish()

    checks.start("walker at visit limits 1, 8, 32, 64")
    for count in (1, 2, 1000, 2047, 2048):
        tree = kdtree.build(random_map(generator, count, "box"))
        for query in random_queries(generator, tree, 60):
            radius = generator.choice([icp.RADIUS_MAX, generator.randint(0, 250000)])
            for limit in (1, 8, 32, 64):
                result = icp.search(tree, query, radius, limit)
                label = f"{count} points, query {query}, radius {radius}, limit {limit}"
                consistent(checks, tree, query, radius, limit, result, label)
                full = icp.search(tree, query, radius, count + 1)
                if full.visits <= limit:
                    same = result[:5] == full[:5] and result.path == full.path
                    checks.expect(same, f"{label}: differs from the unlimited search")
                else:
                    checks.expect(result.visits == limit and result.path == full.path[:limit], f"{label}: not a prefix")
    checks.finish()


def check_deepest_node(checks, generator):
    checks.start("full map, left edge reaches node 2047")
    points = random_map(generator, 2048, "box")
    tree = kdtree.build(points)
    left_edge = [0, 1, 3, 7, 15, 31, 63, 127, 255, 511, 1023, 2047]
    corner = (icp.COORD_MIN, icp.COORD_MIN, icp.COORD_MIN)
    queries = [corner] + [tuple(generator.randint(icp.COORD_MIN, -2501) for _ in range(3)) for _ in range(40)]
    for query in queries:
        for radius in (icp.RADIUS_MAX, 0):
            result = icp.search(tree, query, radius, icp.VISIT_MAX)
            label = f"query {query} radius {radius}"
            consistent(checks, tree, query, radius, icp.VISIT_MAX, result, label)
            checks.expect(2047 in result.path, f"{label}: node 2047 not visited, path {result.path[:14]}")
            if 2047 in result.path:
                after = result.path[result.path.index(2047) + 1:]
                checks.expect(not after or after[0] < 2047, f"{label}: node {after[:1]} follows node 2047")
    result = icp.search(tree, corner, 0, icp.VISIT_MAX)
    checks.expect(result.path == tuple(left_edge), f"corner path {result.path}")
    result = icp.search(tree, corner, icp.RADIUS_MAX, 12)
    checks.expect(result.path == tuple(left_edge), f"corner path at limit 12 {result.path}")
    checks.finish()


def check_plane_compare(checks, generator):
    checks.start("tile model's squarer and plane compare")
    for split in range(-4200, 4201):
        plane_sum, plane_carry, far = tile_timing.plane_terms(split)
        checks.expect(far == (abs(split) >= 4096), f"split {split}: far flag {far}")
        if not far:
            checks.expect(plane_sum + plane_carry == split * split, f"split {split}: rows sum to {plane_sum + plane_carry}")
    for _ in range(20000):
        x, y = generator.getrandbits(24), generator.getrandbits(24)
        z = generator.randint(0, 1 << 24)
        checks.expect(tile_timing.sum_below(x, y, z) == int(x + y < z), f"{x} + {y} < {z}")
    # with bit 21 of the carry dropped, 2^21 + 0 is taken as below 2^21 - 1
    checks.expect(tile_timing.sum_below(1 << 21, 0, (1 << 21) - 1, dropped=21) == 1, "bit 21 dropped changes no compare")
    checks.finish()


# ---------------------------------------------------------------------------
# transform, accumulation, clamps
# ---------------------------------------------------------------------------

def reference_transform(point, pose):
    query = []
    flagged = False
    for i in range(3):
        exact = sum(Fraction(pose[3 * i + j], ONE) * point[j] for j in range(3)) + Fraction(pose[9 + i], 1 << 16)
        value = floor(exact + Fraction(1, 2))
        query.append(min(max(value, icp.COORD_MIN), icp.COORD_MAX))
        flagged |= not icp.COORD_MIN <= value <= icp.COORD_MAX
    return tuple(query), flagged


def check_transform(checks, generator):
    checks.start("transform saturation at each limit")
    cases = [
        (32767, 0, 32767, False),
        (32767, (1 << 15) - 1, 32767, False),
        (32767, 1 << 15, 32767, True),
        (32767, 1 << 16, 32767, True),
        (-32768, 0, -32768, False),
        (-32768, -(1 << 15), -32768, False),
        (-32768, -(1 << 15) - 1, -32768, True),
        (-32767, -(1 << 16), -32768, False),
        (-32767, -(3 << 15), -32768, False),
        (-32767, -(3 << 15) - 1, -32768, True),
        (0, 32767 << 16, 32767, False),
        (0, -32768 << 16, -32768, False),
        (1, 32767 << 16, 32767, True),
        (0, (1 << 31) - 1, 32767, True),
    ]
    for axis in range(3):
        for coordinate, translation, expected, flagged in cases:
            pose = list(icp.IDENTITY_POSE)
            pose[9 + axis] = translation
            point = [0, 0, 0]
            point[axis] = coordinate
            query, out_of_range = icp.transform(point, pose)
            wanted = [0, 0, 0]
            wanted[axis] = expected
            checks.expect(query == tuple(wanted) and out_of_range == flagged,
                          f"axis {axis} p {coordinate} t {translation}: {query} {out_of_range}")

        pose = list(icp.IDENTITY_POSE)
        pose[4 * axis] = -ONE
        point = [0, 0, 0]
        point[axis] = -32768
        query, out_of_range = icp.transform(point, pose)
        checks.expect(query[axis] == 32767 and out_of_range, f"axis {axis}: negated -32768 gives {query} {out_of_range}")

        pose = [0] * 12
        pose[4 * axis] = (1 << 31) - 1
        point[axis] = 16384
        checks.expect(icp.transform(point, pose) == (tuple(32767 if a == axis else 0 for a in range(3)), True),
                      f"axis {axis}: largest rotation entry")
    checks.finish()

    checks.start("transform against exact rational arithmetic")
    for _ in range(4000):
        pose = [generator.randint(-(1 << 31), (1 << 31) - 1) for _ in range(12)]
        if generator.random() < 0.7:
            pose[:9] = [generator.randint(-ONE, ONE) for _ in range(9)]
            pose[9:] = [generator.randint(-(1 << 26), 1 << 26) for _ in range(3)]
        point = tuple(generator.randint(icp.COORD_MIN, icp.COORD_MAX) for _ in range(3))
        checks.expect(icp.transform(point, pose) == reference_transform(point, pose), f"pose {pose} point {point}")
    checks.finish()


def check_accumulate(checks, generator):
    checks.start("accumulation against matrix sums")
    for _ in range(40):
        scan = [tuple(generator.randint(icp.COORD_MIN, icp.COORD_MAX) for _ in range(3)) for _ in range(2048)]
        results = []
        for tag in generator.sample(range(2048), generator.randint(0, 2048)):
            if generator.random() < 0.2:
                results.append(icp.SearchResult(tag, (0, 0, 0), icp.NO_MATCH, None, 1, 0, 0, (0,)))
            else:
                point = tuple(generator.randint(icp.COORD_MIN, icp.COORD_MAX) for _ in range(3))
                results.append(icp.SearchResult(tag, point, generator.randint(0, icp.RADIUS_MAX), 0, 1, 0, 0, (0,)))
        sums, residual = icp.accumulate(scan, results)

        pairs = [result for result in results if result.distance != icp.NO_MATCH]
        p = numpy.array([scan[result.tag] for result in pairs], dtype=numpy.int64).reshape(-1, 3)
        q = numpy.array([result.point for result in pairs], dtype=numpy.int64).reshape(-1, 3)
        expected = [len(pairs)] + list(p.sum(axis=0)) + list(q.sum(axis=0)) + list((p.T @ q).reshape(9))
        checks.expect(sums == [int(value) for value in expected], "sums differ")
        checks.expect(residual == sum(result.distance for result in pairs), "residual differs")
    checks.finish()


def check_clamps(checks):
    checks.start("register clamps")
    cases = [
        ("MAP_COUNT", 0, 0), ("MAP_COUNT", 2048, 2048), ("MAP_COUNT", 2049, 2048), ("MAP_COUNT", 0xFFFFFFFF, 2048),
        ("SCAN_COUNT", 1000, 1000), ("SCAN_COUNT", 0x1000, 2048),
        ("RADIUS_SQ", 0x01000000, 0x00FFFFFE), ("RADIUS_SQ", 0x00FFFFFF, 0x00FFFFFE),
        ("RADIUS_SQ", 0x00FFFFFE, 0x00FFFFFE), ("RADIUS_SQ", 25000000, 0x00FFFFFE),
        ("VISIT_LIMIT", 0, 1), ("VISIT_LIMIT", 1, 1), ("VISIT_LIMIT", 64, 64), ("VISIT_LIMIT", 65, 64),
        ("VISIT_LIMIT", 0x100, 64),
        ("ITERATIONS", 0, 1), ("ITERATIONS", 255, 255), ("ITERATIONS", 256, 255),
        ("EIGEN_GAP", 0xFFFFFFFF, 0xFFFFFFFF), ("POSE_T0", 0x80000000, 0x80000000),
    ]
    for name, word, expected in cases:
        value = icp.clamp_register(name, word)
        checks.expect(value == expected, f"{name} {word:#x} reads {value:#x}, expected {expected:#x}")
    checks.expect(icp.merge_strobes(0x12345678, 0xAABBCCDD, 0b0101) == 0x12BB56DD, "byte strobes 0101")
    checks.expect(icp.write_register("RADIUS_SQ", 0x10, 0x01000000, 0b1000) == 0x00FFFFFE, "strobe then clamp")
    checks.expect(icp.write_register("VISIT_LIMIT", 0x20, 0, 0b0010) == 0x20, "untouched byte keeps its value")
    checks.finish()


# ---------------------------------------------------------------------------
# registration
# ---------------------------------------------------------------------------

def check_registration(checks, generator):
    checks.start("registration loop with a test solver")
    tree = kdtree.build(random_map(generator, 1000, "box"))
    scan = [tuple(generator.randint(-2500, 2500) for _ in range(3)) for _ in range(300)]
    scan[17] = (32767, 0, 0)
    scan[18] = (0, -32767, 0)
    calls = []

    def step(sums, pose, gap):
        calls.append((list(sums), list(pose), gap))
        new_pose = list(pose)
        new_pose[9] += 1 << 16
        new_pose[10] -= 1 << 16
        return new_pose, False, 123

    record = icp.register(tree, scan, icp.IDENTITY_POSE, 90000, 32, 3, 77, solve=step)
    checks.expect(len(record) == 3 and len(calls) == 3, "three iterations")
    expected_skips = [[], [17], [17, 18]]
    for number, iteration in enumerate(record):
        pose = calls[number][1]
        tags = [tag for tag, _ in iteration.queries]
        skipped = sorted(set(range(len(scan))) - set(tags))
        checks.expect(skipped == expected_skips[number], f"iteration {number}: skipped tags {skipped}")
        checks.expect(tags == sorted(tags), f"iteration {number}: queries out of order")
        checks.expect(all(query == icp.transform(scan[tag], pose)[0] for tag, query in iteration.queries),
                      f"iteration {number}: queries not from the current pose")
        checks.expect([result.tag for result in iteration.results] == tags, f"iteration {number}: result tags")
        checks.expect((iteration.sums, iteration.residual) == icp.accumulate(scan, iteration.results),
                      f"iteration {number}: sums")
        checks.expect(calls[number][0] == iteration.sums and calls[number][2] == 77, f"iteration {number}: solver inputs")
        checks.expect(iteration.cycles == 123 and not iteration.degenerate, f"iteration {number}: solver outputs")
        checks.expect(iteration.pose[9:] == [(number + 1) << 16, -(number + 1) << 16, 0], f"iteration {number}: pose")

    try:
        icp.register(tree, scan, icp.IDENTITY_POSE, 90000, 32, 1, 0, solve=lambda s, p, g: ([0] * 12, True, 1))
        checks.expect(False, "a degenerate solve that moved the pose was accepted")
    except AssertionError:
        checks.expect(True, "")
    checks.finish()

    checks.start("registration with model.solver")
    if importlib.util.find_spec(__package__ + ".solver") is None:
        checks.expect(False, "model.solver is not present, so the check cannot run")
        checks.finish()
        return

    # a translated copy of map points converges to the offset
    offset = (23, -17, 9)
    scan = [tuple(c - offset[i] for i, c in enumerate(point)) for point in tree[::2]]
    try:
        record = icp.register(tree, scan, icp.IDENTITY_POSE, 250000, 32, 4, 0)
    except Exception as error:
        checks.expect(False, f"model.solver raised {error!r}")
        checks.finish()
        return
    final = record[-1].pose
    checks.expect(not any(iteration.degenerate for iteration in record), "a well-conditioned solve was degenerate")
    checks.expect(all(iteration.cycles > 0 for iteration in record), "solve cycles")
    checks.expect(record[-1].residual <= record[0].residual, "residual grew")
    checks.expect(all(abs(final[9 + i] - (offset[i] << 16)) <= 1 << 16 for i in range(3)), f"translation {final[9:]}")
    rotation = [final[i] - icp.IDENTITY_POSE[i] for i in range(9)]
    checks.expect(all(abs(value) <= 1 << 20 for value in rotation), f"rotation {final[:9]}")

    # a 3 degree yaw with a translation, scan rounded to the 4 mm grid
    tree = kdtree.build(random_map(generator, 2048, "box"))
    angle = math.radians(3)
    cosine = math.cos(angle)
    sine = math.sin(angle)
    scan = []
    for point in tree[::2]:
        d = [point[i] - offset[i] for i in range(3)]
        scan.append((round(cosine * d[0] + sine * d[1]), round(cosine * d[1] - sine * d[0]), d[2]))
    expected = [cosine, -sine, 0, sine, cosine, 0, 0, 0, 1]
    try:
        record = icp.register(tree, scan, icp.IDENTITY_POSE, 250000, 32, 5, 0)
    except Exception as error:
        checks.expect(False, f"model.solver raised {error!r}")
        checks.finish()
        return
    final = record[-1].pose
    checks.expect(record[-1].residual < record[0].residual // 1000, f"residuals {[iteration.residual for iteration in record]}")
    checks.expect(all(abs(final[9 + i] - (offset[i] << 16)) <= 1 << 15 for i in range(3)), f"translation {final[9:]}")
    worst = max(abs(final[i] / ONE - expected[i]) for i in range(9))
    checks.expect(worst < 2 ** -14, f"rotation off by {worst:.2e}")
    checks.finish()


# ---------------------------------------------------------------------------
# solver against its integer definitions
# ---------------------------------------------------------------------------

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
SOLVER_SWEEPS = 5
SOLVER_PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


def word_field(value, low, width):
    """Bits low + width - 1 to low of value, as a signed number."""
    value = (value >> low) & ((1 << width) - 1)
    return value - (1 << width) if value >> (width - 1) else value


def rounded(total, shift):
    """A 64-bit sum of products, rounded at shift and saturated to 32 bits."""
    total = word_field(total, 0, 64)
    if shift:
        total = (total + (1 << (shift - 1))) >> shift
    return min(max(total, INT32_MIN), INT32_MAX)


def top_set_bit(values):
    combined = 0
    for value in values:
        combined |= value if value >= 0 else -value - 1
    return combined.bit_length() - 1


def seed_entry(index):
    """floor(1024 / sqrt(u) + 0.5), found exactly: the largest T with (2T - 1)^2 u <= 2^22."""
    if index < 64:
        middle = Fraction(129 + 2 * index, 128)
    else:
        middle = Fraction(129 + 2 * (index - 64), 64)
    limit = math.isqrt((1 << 22) * middle.denominator // middle.numerator)
    return (limit + 1) // 2


SEED_ENTRIES = [seed_entry(index) for index in range(128)]


def reciprocal_root(x):
    if x >= 1 << 30:
        y = SEED_ENTRIES[(x >> 24) & 63] << 20
    elif x >= 1 << 29:
        y = SEED_ENTRIES[64 + ((x >> 23) & 63)] << 21
    elif x >= 1 << 28:
        y = SEED_ENTRIES[(x >> 22) & 63] << 21
    else:
        y = ONE
    for _ in range(2):
        a = rounded(x * y, 30)
        b = rounded(y * y, 31)
        y = rounded(3 * (1 << 29) * y - a * b, 30)
    return y


def divide(dividend, divisor, invert=False):
    negative = (dividend < 0) ^ (divisor < 0) ^ invert
    if abs(dividend) < abs(divisor) << 31:
        quotient = abs(dividend) // abs(divisor)
    else:
        quotient = INT32_MAX
    return -quotient if negative else quotient


def reference_solve(sums, pose, eigen_gap):
    """New pose and degenerate flag, written directly from the integer
    definitions of the function specification, sections 7.3 to 7.9, with
    the intermediate values that the checks look at."""
    pose = [word_field(word, 0, 32) for word in pose]
    details = {}
    if word_field(sums[0], 0, 64) < 3:
        return pose, True, details
    n = word_field(sums[0], 0, 32)
    sp = [word_field(sums[1 + i], 0, 32) for i in range(3)]
    sq = [word_field(sums[4 + j], 0, 32) for j in range(3)]
    rotation = [pose[3 * i:3 * i + 3] for i in range(3)]

    # covariance and its block scale
    covariance = [[0] * 3 for _ in range(3)]
    for i in range(3):
        for j in range(3):
            cross = sums[7 + 3 * i + j]
            high = word_field(cross, 24, 32)
            low = cross & 0xFFFFFF
            covariance[i][j] = word_field(n * high * (1 << 24) + n * low - sp[i] * sq[j], 0, 64)
    scale_m = max(top_set_bit(value for row in covariance for value in row) - 29, 0)
    scaled = [[value >> scale_m for value in row] for row in covariance]

    # Horn's matrix and its scale
    h = [[sum(rotation[i][k] * scaled[k][j] for k in range(3)) for j in range(3)] for i in range(3)]
    horn = {
        (0, 0): h[0][0] + h[1][1] + h[2][2], (0, 1): h[1][2] - h[2][1],
        (0, 2): h[2][0] - h[0][2], (0, 3): h[0][1] - h[1][0],
        (1, 1): h[0][0] - h[1][1] - h[2][2], (1, 2): h[0][1] + h[1][0],
        (1, 3): h[2][0] + h[0][2], (2, 2): -h[0][0] + h[1][1] - h[2][2],
        (2, 3): h[1][2] + h[2][1], (3, 3): -h[0][0] - h[1][1] + h[2][2],
    }
    horn = {entry: word_field(value, 0, 64) for entry, value in horn.items()}
    scale_n = max(top_set_bit(horn.values()) - 26, 0)
    a = [[0] * 4 for _ in range(4)]
    for (p, q), value in horn.items():
        a[p][q] = a[q][p] = rounded(value, scale_n)
    details.update(scale_m=scale_m, scale_n=scale_n)

    # Jacobi sweeps
    v = [[ONE if row == column else 0 for column in range(4)] for row in range(4)]
    skipped = 0
    for _ in range(SOLVER_SWEEPS):
        for p, q in SOLVER_PAIRS:
            # a skipped rotation forces c = 1 and s = 0, which change no entry
            if a[p][q] == 0:
                skipped += 1
                continue
            d = a[q][q] - a[p][p]
            e = 2 * a[p][q]
            k = min(max(29 - top_set_bit((d, e)), 0), 30)
            d_scaled = d << k
            e_scaled = e << k
            x = rounded(d_scaled * d_scaled + e_scaled * e_scaled, 30)
            g = reciprocal_root(x)
            denominator = rounded(abs(d_scaled) * ONE + x * g, 31)
            y = rounded((1 << 60) + abs(d_scaled) * g, 31)
            t = divide(e_scaled << 29, denominator, d_scaled < 0)
            inverse_root = reciprocal_root(y)
            c = rounded(y * inverse_root, 30)
            s = rounded(t * c, 30)

            app, aqq, apq = a[p][p], a[q][q], a[p][q]
            a[p][p] = rounded(app * ONE - t * apq, 30)
            a[q][q] = rounded(aqq * ONE + t * apq, 30)
            a[p][q] = a[q][p] = 0
            for r in range(4):
                if r not in (p, q):
                    arp, arq = a[r][p], a[r][q]
                    a[r][p] = a[p][r] = rounded(c * arp - s * arq, 30)
                    a[r][q] = a[q][r] = rounded(s * arp + c * arq, 30)
            for r in range(4):
                vrp, vrq = v[r][p], v[r][q]
                v[r][p] = rounded(c * vrp - s * vrq, 30)
                v[r][q] = rounded(s * vrp + c * vrq, 30)

    # eigenvalue order and gap
    values = [a[index][index] for index in range(4)]
    largest = max(values)
    column = values.index(largest)
    gap = largest - sorted(values)[-2]
    details.update(skipped=skipped, gap=gap)
    if gap & 0xFFFFFFFF < eigen_gap & 0xFFFFFFFF:
        return pose, True, details

    # update and composition
    w, x, y, z = (v[row][column] for row in range(4))
    half = 1 << 59
    delta = [
        [rounded(half - y * y - z * z, 29), rounded(x * y - w * z, 29), rounded(x * z + w * y, 29)],
        [rounded(x * y + w * z, 29), rounded(half - x * x - z * z, 29), rounded(y * z - w * x, 29)],
        [rounded(x * z - w * y, 29), rounded(y * z + w * x, 29), rounded(half - x * x - y * y, 29)],
    ]
    details.update(delta=delta)
    new_rotation = [[rounded(sum(delta[i][k] * rotation[k][j] for k in range(3)), 30) for j in range(3)]
                    for i in range(3)]
    count = sums[0] & 0x3FFFF
    translation = []
    for i in range(3):
        numerator = word_field(sq[i] * ONE - sum(new_rotation[i][j] * sp[j] for j in range(3)), 0, 64)
        translation.append(divide(numerator, count << 14))
    return [value for row in new_rotation for value in row] + translation, False, details


def pair_sums(pairs):
    sums = [0] * 16
    for p, q in pairs:
        sums[0] += 1
        for i in range(3):
            sums[1 + i] += p[i]
            sums[4 + i] += q[i]
            for j in range(3):
                sums[7 + 3 * i + j] += p[i] * q[j]
    return sums


def random_rotation(generator):
    w, x, y, z = (generator.gauss(0.0, 1.0) for _ in range(4))
    norm = w * w + x * x + y * y + z * z
    return [[1 - 2 * (y * y + z * z) / norm, 2 * (x * y - w * z) / norm, 2 * (x * z + w * y) / norm],
            [2 * (x * y + w * z) / norm, 1 - 2 * (x * x + z * z) / norm, 2 * (y * z - w * x) / norm],
            [2 * (x * z - w * y) / norm, 2 * (y * z + w * x) / norm, 1 - 2 * (x * x + y * y) / norm]]


def fixed_pose(rotation, translation):
    return [round(rotation[i][j] * ONE) for i in range(3) for j in range(3)] + [round(c * 65536) for c in translation]


def random_pose(generator):
    if generator.random() < 0.2:
        return list(icp.IDENTITY_POSE)
    return fixed_pose(random_rotation(generator), [generator.uniform(-3000, 3000) for _ in range(3)])


def moved_pairs(generator, points, rotation, shift, noise=0.0):
    pairs = []
    for p in points:
        q = [sum(rotation[i][j] * p[j] for j in range(3)) + shift[i] + generator.uniform(-noise, noise)
             for i in range(3)]
        pairs.append((p, [min(max(round(c), icp.COORD_MIN), icp.COORD_MAX) for c in q]))
    return pairs


def random_points(generator, count, spread):
    return [[generator.randint(-spread, spread) for _ in range(3)] for _ in range(count)]


def compare_solve(checks, solve, sums, pose, gap, label):
    """One solve of the model against the reference, word for word."""
    expected, expected_degenerate, details = reference_solve(sums, pose, gap)
    words, degenerate, _ = solve(sums, pose, gap)
    differing = [index for index in range(12) if words[index] != expected[index]]
    shown = ", ".join(f"word {index} model {words[index]} reference {expected[index]}" for index in differing[:3])
    checks.expect(not differing and degenerate == expected_degenerate,
                  f"{label}, {word_field(sums[0], 0, 64)} pairs, gap {gap}, s_N {details.get('scale_n')}:"
                  f" degenerate model {int(degenerate)} reference {int(expected_degenerate)}"
                  + (f", {len(differing)} words differ: {shown}" if differing else ""))
    return details


def gap_choice(number, gap):
    """EIGEN_GAP for the number-th case: 0, 1, the gap itself, one above it
    (degenerate by one) and all ones (degenerate only as an unsigned compare)."""
    return (0, 1, gap, gap + 1, 0xFFFFFFFF)[number % 5]


def check_solver_reference(checks, generator):
    checks.start("solver, random sets and poses")
    if importlib.util.find_spec(__package__ + ".solver") is None:
        checks.expect(False, "model.solver is not present, so the check cannot run")
        checks.finish()
        return
    from .solver import solve

    for number in range(200):
        count = generator.choice((3, 4, 10, 30, 100, 500, 2048, generator.randint(3, 2048)))
        spread = generator.choice((50, 300, 3000, 15000, 32767))
        points = random_points(generator, count, spread)
        shift = [generator.uniform(-2000, 2000) for _ in range(3)]
        pairs = moved_pairs(generator, points, random_rotation(generator), shift, generator.choice((0, 2, 50)))
        if number % 6 == 5:
            pairs = [(p, random_points(generator, 1, spread)[0]) for p, _ in pairs]
        sums = pair_sums(pairs)
        pose = random_pose(generator)
        gap = reference_solve(sums, pose, 0)[2]["gap"]
        compare_solve(checks, solve, sums, pose, gap_choice(number, gap), f"case {number}")
    checks.finish()

    checks.start("solver, 3 to 8 exact pairs, s_M = 0")
    for number in range(180):
        points = random_points(generator, 3 + number % 6, generator.choice((5, 30, 200, 1000)))
        shift = [generator.uniform(-2000, 2000) for _ in range(3)]
        sums = pair_sums(moved_pairs(generator, points, random_rotation(generator), shift))
        details = compare_solve(checks, solve, sums, random_pose(generator), number % 2, f"case {number}")
        checks.expect(details["scale_m"] == 0, f"case {number}: s_M {details['scale_m']}")
    checks.finish()

    checks.start("solver, every pair on one point (M = 0)")
    identity = [[ONE if i == j else 0 for j in range(3)] for i in range(3)]
    for number in range(10):
        p = random_points(generator, 1, 32767)[0]
        q = random_points(generator, 1, 32767)[0]
        sums = pair_sums([(p, q)] * generator.randint(3, 2048))
        pose = random_pose(generator)
        details = compare_solve(checks, solve, sums, pose, 0, f"case {number}")
        checks.expect(details["skipped"] == 6 * SOLVER_SWEEPS and details["delta"] == identity,
                      f"case {number}: {details['skipped']} rotations skipped, dR {details['delta']}")
        compare_solve(checks, solve, sums, pose, 1, f"case {number}")
    checks.finish()

    checks.start("solver, degenerate and near-degenerate sets")
    for number in range(150):
        kind = number % 5
        count = generator.randint(3, 600)
        if kind in (0, 1):
            direction = random_points(generator, 1, 40)[0]
            base = random_points(generator, 1, 2000)[0]
            noise = 0 if kind == 0 else 1
            points = [[base[i] + step * direction[i] + generator.randint(-noise, noise) for i in range(3)]
                      for step in range(-(count // 2), count - count // 2)]
        elif kind == 2:
            ends = random_points(generator, 2, 9000)
            points = [ends[step % 2] for step in range(count)]
        elif kind == 3:
            points = [[generator.randint(-5000, 5000), generator.randint(-5000, 5000), generator.randint(-1, 1)]
                      for _ in range(count)]
        else:
            points = random_points(generator, 3, 3000)
            points[2] = [(points[0][i] + points[1][i]) // 2 + generator.randint(-1, 1) for i in range(3)]
        shift = [generator.uniform(-2000, 2000) for _ in range(3)]
        sums = pair_sums(moved_pairs(generator, points, random_rotation(generator), shift))
        pose = random_pose(generator)
        gap = reference_solve(sums, pose, 0)[2]["gap"]
        compare_solve(checks, solve, sums, pose, gap_choice(number, gap), f"case {number} kind {kind}")
    for count in (0, 1, 2):
        sums = pair_sums(moved_pairs(generator, random_points(generator, count, 900), random_rotation(generator), [0, 0, 0]))
        compare_solve(checks, solve, sums, random_pose(generator), 0, "guard")
    sums = pair_sums(moved_pairs(generator, random_points(generator, 100, 900), random_rotation(generator), [0, 0, 0]))
    sums[0] |= 1 << 63
    compare_solve(checks, solve, sums, random_pose(generator), 0, "guard, SUM_N negative")
    checks.finish()

    # The corners of a cube turned by a rotation with no entry above 2/3 in
    # magnitude, at the converged pose, put 4.3 x 2^60 in N00, so s_N = 36.
    checks.start("solver, large sums (s_N 33 to 36)")
    cube_rotation = [[-2 / 3, -2 / 3, 1 / 3], [-2 / 3, 1 / 3, -2 / 3], [1 / 3, -2 / 3, -2 / 3]]
    cube = [[x, y, z] for x in (-19560, 19560) for y in (-19560, 19560) for z in (-19560, 19560)]
    scales = set()
    for number in range(60):
        if number == 0:
            rotation = cube_rotation
            points = cube * 256
        else:
            rotation = random_rotation(generator)
            points = random_points(generator, generator.choice((2048, generator.randint(1000, 2048))),
                                   generator.choice((12000, 18000)))
        sums = pair_sums(moved_pairs(generator, points, rotation, [0, 0, 0]))
        pose = fixed_pose(rotation, [0, 0, 0]) if number % 2 == 0 else random_pose(generator)
        gap = reference_solve(sums, pose, 0)[2]["gap"]
        details = compare_solve(checks, solve, sums, pose, gap_choice(number, gap), f"case {number}")
        scales.add(details["scale_n"])
    checks.expect({33, 34, 35, 36} <= scales, f"cases reached s_N {sorted(scales)} only")
    checks.finish()


def main():
    parser = argparse.ArgumentParser(description="Self-check of the Chacora-ICP reference model.")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    checks = Checks()
    check_builder(checks, generator)
    check_walker_cases(checks)
    check_walker_brute_force(checks, generator)
    check_deepest_node(checks, generator)
    check_plane_compare(checks, generator)
    check_transform(checks, generator)
    check_accumulate(checks, generator)
    check_clamps(checks)
    check_registration(checks, generator)
    check_solver_reference(checks, generator)

    print(f"selfcheck: {checks.count} checks, {checks.failures} failed, seed {arguments.seed}")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
