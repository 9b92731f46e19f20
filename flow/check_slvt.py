#!/usr/bin/env python3
# ===========================================================================
# check_slvt.py : SLVT share of standard cells at each level
# ===========================================================================

# Seen to fail on a bad input: see the record of the project's own checks
# seen failing (runs/own_checks_seen_failing.rst). A copy of the tile
# netlist with every third logic cell renamed to its SLVT twin ends
# SLVT FAIL.

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 0.25

# Fill and tap cells are physical only: they switch nothing, the placed
# counts leave them out, and the filler's flavour follows whatever gap it
# closes. Counted, the tile's 124,000 fillers would hide any share.
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_")

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")
MODULE = re.compile(r"^module\s+(\S+)\s*\(")
INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\].$]*)\s*\(")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def count_cells(netlist, module):
    """Masters of the instances in one module of a netlist."""
    masters = Counter()
    inside = False
    found = False
    with open(netlist) as text:
        for line in text:
            match = MODULE.match(line)
            if match:
                inside = match.group(1) == module
                found = found or inside
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            if not inside:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in DECLARATIONS:
                masters[match.group(1)] += 1
    if not found:
        raise ValueError(f"{netlist} holds no module {module}")
    return masters


def share(level, masters):
    """Report lines and whether the level passes."""
    flavours = Counter()
    physical = 0
    others = Counter()
    for master, count in masters.items():
        if PHYSICAL_ONLY.match(master):
            physical += count
        elif STANDARD_CELL.match(master):
            flavours[STANDARD_CELL.match(master).group(1)] += count
        else:
            others[master] += count
    total = sum(flavours.values())
    if total == 0:
        return [f"{level}: no standard cells found"], False
    slvt = flavours["SL"] / total
    passed = slvt <= SLVT_LIMIT
    lines = [
        f"{level:<9} {total:>8} {flavours['L']:>8} {flavours['SL']:>8} {flavours['R']:>6} "
        f"{100 * slvt:>7.1f}% {'pass' if passed else 'FAIL'}",
        f"{'':<9} left out: {physical} fill and tap cells, "
        + ", ".join(f"{count} {master}" for master, count in sorted(others.items())),
    ]
    return lines, passed


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells at each level")
    parser.add_argument("--tile-netlist", default="build/icp_tile/final.v")
    parser.add_argument("--top-netlist", default="build/icp_top/final.v")
    parser.add_argument("--out", default="build/flat")
    arguments = parser.parse_args()

    lines = [f"{'level':<9} {'cells':>8} {'LVT':>8} {'SLVT':>8} {'RVT':>6} {'SLVT':>8} "
             f"(limit {100 * SLVT_LIMIT:.0f}%)"]
    failed = []
    for level, netlist in (("icp_tile", arguments.tile_netlist), ("icp_top", arguments.top_netlist)):
        if not Path(netlist).is_file():
            lines.append(f"{level}: missing netlist {netlist}")
            failed.append(level)
            continue
        try:
            masters = count_cells(netlist, level)
        except ValueError as error:
            lines.append(f"{level}: {error}")
            failed.append(level)
            continue
        level_lines, passed = share(level, masters)
        lines += level_lines
        if not passed:
            failed.append(level)

    lines.append("SLVT PASS" if not failed else f"SLVT FAIL: {' '.join(failed)}")
    report = "\n".join(lines)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "check_slvt.txt").write_text(report + "\n")
    print(report)
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
