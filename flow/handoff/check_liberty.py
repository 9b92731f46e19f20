#!/usr/bin/env python3
# ===========================================================================
# check_liberty.py : Liberty views against the routed block's own timing
# ===========================================================================

# Seen to fail on a bad input: runs/own_checks_seen_failing.rst, section 8.

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SESSION = ROOT / "flow/handoff/check_liberty.tcl"
OPENROAD = os.environ.get("OPENROAD", "openroad")
SESSION_TIMEOUT_S = 3600

CORNERS = ("slow", "typical", "fast")
VOLTAGE = {"slow": 0.63, "typical": 0.70, "fast": 0.77}
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.02

KIND = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
TABLE = {"setup": ("rise_constraint", "fall_constraint"),
         "hold": ("rise_constraint", "fall_constraint"),
         "clock_to_output": ("cell_rise", "cell_fall")}
# Informational arcs of the clock pin, not held against the block
SKIPPED = {"min_clock_tree_path", "max_clock_tree_path"}

ARC_LINE = re.compile(r"^liberty: arc (\S+) (\S+) (setup|hold|clock_to_output) (rise|fall) "
                      r"(-?\d+\.\d+)(?: (\d+\.\d+))?$")
PORT_LINE = re.compile(r"^liberty: port (\S+) (input|output)$")


class ReadError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------

def parse_groups(path):
    """Nested groups as (kind, name, attributes, children)."""
    root = ("file", "", {}, [])
    stack = [root]
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        match = re.match(r'^([\w.]+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
        if match:
            group = (match.group(1), match.group(2), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            continue
        if line == "}":
            if len(stack) == 1:
                raise ReadError(f"{path.name} line {number}: unmatched closing brace")
            stack.pop()
            continue
        match = re.match(r'^([\w.]+)\s*:\s*"?([^";]*?)"?\s*;?$', line)
        if match:
            stack[-1][2][match.group(1)] = match.group(2).strip()
            continue
        match = re.match(r'^([\w.]+)\s*\((.*)\)\s*;$', line)
        if match:
            stack[-1][2][match.group(1)] = match.group(2)
            continue
        raise ReadError(f"{path.name} line {number}: unparsed line: {line}")
    if len(stack) != 1:
        raise ReadError(f"{path.name}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def evaluate(table, load):
    values = numbers(table[2].get("values", ""))
    if not values:
        raise ReadError(f"table {table[0]} without values")
    if len(values) == 1:
        return values[0]
    index = numbers(table[2].get("index_1", ""))
    if len(index) != len(values):
        raise ReadError(f"table {table[0]} with {len(index)} indices and {len(values)} values")
    if load is None:
        raise ReadError(f"table {table[0]} needs a load")
    # Linear between the two nearest indices, extrapolated past either end
    upper = next((i for i, value in enumerate(index) if value >= load), len(index) - 1)
    upper = min(max(upper, 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def model_arcs(path, design):
    root = parse_groups(path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ReadError(f"{path.name}: {len(libraries)} libraries")
    library = libraries[0]
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == design]
    if len(cells) != 1:
        raise ReadError(f"{path.name}: no cell {design}")
    voltage = float(library[2].get("nom_voltage", "nan"))

    arcs = {}
    ports = {}

    def visit_pin(pin):
        ports[pin[1]] = pin[2].get("direction")
        for timing in (group for group in pin[3] if group[0] == "timing"):
            kind = timing[2].get("timing_type")
            if kind in SKIPPED:
                continue
            if kind not in KIND:
                raise ReadError(f"{path.name}: pin {pin[1]} has a {kind} arc")
            related = timing[2].get("related_pin")
            tables = {group[0]: group for group in timing[3]}
            check = KIND[kind]
            for edge, table in zip(("rise", "fall"), TABLE[check]):
                if table in tables:
                    arcs[(pin[1], related, check, edge)] = tables[table]

    for group in cells[0][3]:
        if group[0] == "pin":
            visit_pin(group)
        elif group[0] == "bus":
            for pin in (child for child in group[3] if child[0] == "pin"):
                visit_pin(pin)
    return voltage, ports, arcs


# ---------------------------------------------------------------------------
# Block session
# ---------------------------------------------------------------------------

def block_timing(args, corner, log):
    env = dict(os.environ, DESIGN=args.design, BUILD_DIR=str(args.out), CORNERS=corner,
               HANDOFF_DB=str(args.database), HANDOFF_SPEF=str(args.spef).replace("%s", corner),
               HANDOFF_VIEW_SDC=str(args.view_sdc).replace("%s", corner))
    if args.tile_lef:
        env["TILE_LEF"] = str(args.tile_lef)
        env["TILE_LIBERTY"] = str(args.tile_liberty)
    command = [OPENROAD, "-no_init", "-no_splash", "-threads", "2", "-exit", str(SESSION)]
    with log.open("w") as output:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=output,
                                stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
    text = log.read_text()
    if result.returncode != 0 or "liberty: done" not in text:
        raise ReadError(f"{corner}: block session failed (exit {result.returncode}), see {log}")
    arcs = {}
    ports = {}
    for line in text.splitlines():
        if not line.startswith("liberty:"):
            continue
        match = ARC_LINE.match(line)
        if match:
            port, related, check, edge, value, load = match.groups()
            arcs[(port, related, check, edge)] = (float(value), float(load) if load else None)
            continue
        match = PORT_LINE.match(line)
        if match:
            ports[match.group(1)] = match.group(2)
            continue
        if line != "liberty: done":
            raise ReadError(f"{corner}: unparsed session line: {line}")
    return ports, arcs


def compare(corner, view, voltage, model_ports, model, block_ports, block):
    problems = []
    if abs(voltage - VOLTAGE[corner]) > 1e-6:
        problems.append(f"{view.name} is at {voltage} V, the {corner} corner at {VOLTAGE[corner]} V")
    for port, direction in sorted(block_ports.items()):
        if model_ports.get(port) != direction:
            problems.append(f"port {port} is {model_ports.get(port)} in the view, {direction} in the block")
    for port in sorted(set(model_ports) - set(block_ports)):
        if model_ports[port] != "input" or port not in ("VDD", "VSS"):
            problems.append(f"port {port} is in the view only")

    worst = {}
    for key in sorted(set(model) | set(block)):
        label = " ".join(key)
        if key not in block:
            problems.append(f"arc {label} is in the view only")
            continue
        if key not in model:
            problems.append(f"arc {label} is in the block only")
            continue
        value, load = block[key]
        modelled = evaluate(model[key], load)
        difference = modelled - value
        bound = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(value))
        kind = key[2]
        count, largest, at = worst.get(kind, (0, 0.0, ""))
        if abs(difference) >= abs(largest):
            largest, at = difference, label
        worst[kind] = (count + 1, largest, at)
        if abs(difference) > bound:
            problems.append(f"arc {label}: view {modelled:.2f} ps, block {value:.2f} ps")
    for kind in ("setup", "hold", "clock_to_output"):
        count, largest, at = worst.get(kind, (0, 0.0, "none"))
        print(f"liberty: {corner:8s} {kind:16s} {count:4d} arcs, largest difference "
              f"{largest:+8.3f} ps at {at}")
    if not worst:
        problems.append("no arcs compared")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--database", required=True, type=Path)
    parser.add_argument("--liberty", required=True, help="view, %%s for the corner")
    parser.add_argument("--spef", required=True, help="parasitics, %%s for the corner")
    parser.add_argument("--view-sdc", required=True, help="SDC the view was written from, %%s for the corner")
    parser.add_argument("--tile-lef", type=Path)
    parser.add_argument("--tile-liberty", help="the tile's views, %%s for the corner")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    failed = []
    for corner in args.corners:
        view = Path(args.liberty.replace("%s", corner))
        try:
            inputs = [view, args.database, Path(args.spef.replace("%s", corner)),
                      Path(args.view_sdc.replace("%s", corner))]
            for path in inputs:
                if not path.is_file():
                    raise ReadError(f"missing input {path}")
            voltage, model_ports, model = model_arcs(view, args.design)
            log = args.out / f"liberty_{args.design}_{corner}.log"
            block_ports, block = block_timing(args, corner, log)
            problems = compare(corner, view, voltage, model_ports, model, block_ports, block)
        except (ReadError, ValueError, subprocess.TimeoutExpired) as error:
            problems = [f"could not be checked: {error}"]
        for problem in problems[:40]:
            print(f"problem: {corner}: {problem}")
        if len(problems) > 40:
            print(f"problem: {corner}: {len(problems) - 40} more")
        if problems:
            failed.append(f"{corner} ({len(problems)} problems)")
    if failed:
        print(f"LIBERTY FAIL: {args.design}: {', '.join(failed)}")
        sys.exit(1)
    print(f"LIBERTY PASS: {args.design}")


if __name__ == "__main__":
    main()
