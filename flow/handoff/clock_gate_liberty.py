#!/usr/bin/env python3
# ===========================================================================
# clock_gate_liberty.py : kit sequential Liberty with ungated ICG arcs
# ===========================================================================

# The kit's ICG cells carry the condition (ENA) + (!ENA * SE) on their
# CLK to GCLK fall arc, and OpenSTA passes no edge through the gate once SE
# is held at 1, so shift-mode timing would leave every gated register
# unclocked. The copies written here drop that condition on the GCLK arcs
# and nothing else; power groups and pulse-width checks keep theirs.
# Seen to fail on a bad input: runs/own_checks_seen_failing.rst, section 8.

import argparse
import re
import sys
from pathlib import Path

CONDITION = 'when : "(ENA) + (!ENA * SE)";'
ARCS_PER_FILE = 10
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')


def drop_conditions(lines):
    groups = []
    kept = []
    for line in lines:
        match = GROUP.match(line)
        if match:
            groups.append(match.groups())
        if line.strip() == CONDITION and groups[-2:] == [("pin", "GCLK"), ("timing", "")]:
            continue
        kept.append(line)
        for _ in range(line.count("}") - line.count("{") + (1 if match else 0)):
            if groups:
                groups.pop()
    return kept, len(lines) - len(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("libraries", nargs="+", type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    failed = False
    for library in args.libraries:
        lines = library.read_text().splitlines(keepends=True)
        kept, removed = drop_conditions(lines)
        if removed != ARCS_PER_FILE:
            print(f"clock_gate_liberty: {library.name}: {removed} conditions, "
                  f"expected {ARCS_PER_FILE}")
            failed = True
            continue
        (args.out / library.name).write_text("".join(kept))
        print(f"clock_gate_liberty: {library.name}: {removed} conditions dropped")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
