#!/usr/bin/env python3
# ===========================================================================
# sphere_case.py : throughput case with every query at its visit limit
# ===========================================================================

# Written as the bench's workload case under FOLDER/workload, so that
# +test=workload runs it from a copy of the case folder.

import math
import random
import sys
from pathlib import Path

from model import gen_cases, icp, kdtree


if len(sys.argv) < 2:
    sys.exit("usage: python3 -m model.sphere_case FOLDER [SEED]")
gen_cases.CASES = Path(sys.argv[1])
seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
generator = random.Random(seed)

# map: Fibonacci points on the shell, rounded to the 4 mm grid
shell = []
golden = math.pi * (3.0 - math.sqrt(5.0))
for k in range(2048):
    z = 1.0 - 2.0 * (k + 0.5) / 2048
    r = math.sqrt(1.0 - z * z)
    shell.append((round(2000 * r * math.cos(golden * k)),
                  round(2000 * r * math.sin(golden * k)),
                  round(2000 * z)))

# scan: uniform in a ball of radius 50 about the centre
scan = []
while len(scan) < 2048:
    p = tuple(generator.randint(-50, 50) for _ in range(3))
    if sum(c * c for c in p) <= 50 * 50:
        scan.append(p)

tree = kdtree.build(shell)
case = gen_cases.Case("workload")
case.step(map_points=tree, scan_points=scan,
          config={"RADIUS_SQ": 0xFFFFFE, "VISIT_LIMIT": 32, "ITERATIONS": 1, "EIGEN_GAP": 0},
          pose=icp.IDENTITY_POSE)
case.write()
record = case.records[-1]
it = record["iterations"][-1]
visits = [r.visits for r in it.results] if hasattr(it, "results") else None
print(case.summary(), "solve", record["solve_cycles"])
if visits:
    print("visits min", min(visits), "max", max(visits))
