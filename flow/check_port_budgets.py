#!/usr/bin/env python3
# ===========================================================================
# check_port_budgets.py : tile pins on the routed top against budgets
# ===========================================================================

# Seen to fail on a bad input: see the record of the project's own checks
# seen failing (runs/own_checks_seen_failing.rst).

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SESSION = ROOT / "flow/check_port_budgets.tcl"
STA = os.environ.get("STA", "sta")
SESSION_TIMEOUT_S = 1800
TILES = ("u_tile_nw", "u_tile_sw", "u_tile_ne", "u_tile_se")

# Scan chain pins carry data only while shifting, so they are judged in
# mode shift; every other pin is judged in mode func.
SHIFT_PINS = re.compile(r"^scan_(in|out)\[")

# Pins that may be constant in the mode that judges them: the tile ID is
# tied, and both scan controls are held by case analysis.
CONSTANT_PINS = re.compile(r"^(tile_id\[\d+\]|scan_en|scan_mode)$")

# Supply pins of the view join the top's grid through the abstract's
# straps, not through the netlist
SUPPLY_PINS = ("VDD", "VSS")

LINE = re.compile(r"^budgets: (\S+)(?: (.*))?$")


def run_session(mode, inputs, out):
    environment = dict(os.environ, BUDGET_MODE=mode, **inputs)
    command = [STA, "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION)]
    log = out / f"port_budgets_{mode}.log"
    problems = []
    try:
        result = subprocess.run(command, env=environment, cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=SESSION_TIMEOUT_S)
        text = result.stdout
        if result.returncode != 0:
            problems.append(f"{mode}: sta exited with {result.returncode}")
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        problems.append(f"{mode}: timed out after {SESSION_TIMEOUT_S} s")
    except OSError as error:
        text = ""
        problems.append(f"{mode}: sta did not start ({error})")
    log.write_text(text)
    return text, problems


def parse_session(mode, text):
    """The session's facts, and the problems found while reading them."""
    facts = {"clock": {}, "pins": [], "ended": False}
    problems = []
    for line in text.splitlines():
        if line.startswith(("Error", "[ERROR")):
            problems.append(f"{mode}: {line}")
        match = LINE.match(line)
        if not match:
            continue
        key, rest = match.group(1), (match.group(2) or "").split()
        try:
            if key == "tile_clock":
                facts["period"], facts["uncertainty"] = float(rest[0]), float(rest[1])
            elif key == "insertion":
                facts["insertion"] = (float(rest[0]), float(rest[1]))
            elif key == "clock":
                facts["clock"][rest[0]] = (float(rest[1]), float(rest[2]))
            elif key == "unannotated":
                problems.append(f"{mode}: no parasitics on {rest[0]}, which reaches a tile pin")
            elif key == "unannotated_count":
                facts["unannotated"] = int(rest[0])
            elif key == "skipped":
                problems.append(f"{mode}: {rest[0]}/{rest[1]} has direction {rest[2]}")
            elif key == "pin":
                facts["pins"].append(rest)
            elif key == "end":
                facts["ended"] = True
            else:
                problems.append(f"{mode}: unparsed line: {line}")
        except (IndexError, ValueError):
            problems.append(f"{mode}: unparsed line: {line}")
    for needed in ("period", "insertion", "unannotated"):
        if needed not in facts:
            problems.append(f"{mode}: the session gave no {needed}")
    if not facts["ended"]:
        problems.append(f"{mode}: the session did not reach its end")
    return facts, problems


def judged_in(mode, pin):
    return (mode == "shift") == bool(SHIFT_PINS.match(pin))


def judge(mode, facts):
    """Rows (mode, tile, pin, kind, figure, limit, register, verdict) and problems."""
    rows = []
    problems = []
    period = facts["period"]
    uncertainty = facts["uncertainty"]
    earliest, latest = facts["insertion"]
    for fields in facts["pins"]:
        tile, pin, direction, state = fields[:4]
        if not judged_in(mode, pin):
            continue
        label = f"{mode}: {tile}/{pin}"
        if state == "unconnected":
            if pin not in SUPPLY_PINS:
                problems.append(f"{label} is not connected")
            continue
        if state == "constant":
            if not CONSTANT_PINS.match(pin):
                problems.append(f"{label} is held at {fields[4]}")
            rows.append((mode, tile, pin, "constant", None, None, "-", "-"))
            continue
        if state in ("untimed", "nobudget"):
            problems.append(f"{label} has {'no arrival' if state == 'untimed' else 'no budget in the tile SDC'}")
            continue
        if state != "timed" or len(fields) != 9:
            problems.append(f"{label}: unparsed pin line {' '.join(fields)}")
            continue
        arrival, required, budget, reference, register = fields[4:]
        arrival, budget = float(arrival), float(budget)
        if tile not in facts["clock"]:
            problems.append(f"{label}: no clock arrival at {tile}/clk")
            continue
        clock_early, clock_late = facts["clock"][tile]
        mean = reference == "mean"

        # The tile's reference register lies between the earliest and the
        # latest register arrival, so each figure takes the bound that
        # reads worse.
        if direction == "input":
            start = clock_late + (earliest if mean else 0.0)
            rows.append((mode, tile, pin, "arrival", arrival - start, budget, register, None))
            continue
        if required == "none":
            problems.append(f"{label} reaches no timed register")
            continue
        start = clock_early + (earliest if mean else 0.0)
        inside = period - uncertainty - budget
        rows.append((mode, tile, pin, "leaves", arrival - start, inside, register, None))
        capture = clock_early + (latest if mean else 0.0)
        outside = period - uncertainty + capture - float(required)
        rows.append((mode, tile, pin, "outside", outside, budget, register, None))

    judged = []
    for row in rows:
        mode_, tile, pin, kind, figure, limit, register, verdict = row
        if verdict is None:
            verdict = "PASS" if figure <= limit else "FAIL"
            if verdict == "FAIL":
                problems.append(f"{mode_}: {tile}/{pin} {kind} {figure:.1f} ps over its limit {limit:.1f} ps")
        judged.append((mode_, tile, pin, kind, figure, limit, register, verdict))

    tiles_seen = sorted({row[1] for row in judged})
    if tiles_seen != sorted(TILES):
        problems.append(f"{mode}: tiles judged {', '.join(tiles_seen) or 'none'}, not all four")
    pin_sets = {tile: sorted(row[2] + row[3] for row in judged if row[1] == tile) for tile in TILES}
    if len({tuple(pins) for pins in pin_sets.values()}) > 1:
        problems.append(f"{mode}: the tiles were judged on different pins")
    return judged, problems


def pin_group(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description="Tile pin timing on the routed top against the tile's budgets.")
    parser.add_argument("--top-netlist", default="build/icp_top/final.v")
    parser.add_argument("--top-spef", default="build/icp_top/final.spef")
    parser.add_argument("--tile-lib", default="build/icp_tile/icp_tile_slow.lib")
    parser.add_argument("--tile-sdc", default="constraints/icp_tile.sdc")
    parser.add_argument("--tile-mode-sdc", default="constraints/icp_tile_%s.sdc")
    parser.add_argument("--top-sdc", default="constraints/icp_top.sdc")
    parser.add_argument("--top-mode-sdc", default="constraints/icp_top_%s.sdc")
    parser.add_argument("--out", default="build/reports")
    arguments = parser.parse_args()

    files = {
        "BUDGET_TOP_NETLIST": arguments.top_netlist,
        "BUDGET_TOP_SPEF": arguments.top_spef,
        "BUDGET_TILE_LIB": arguments.tile_lib,
        "BUDGET_TILE_SDC": arguments.tile_sdc,
        "BUDGET_TOP_SDC": arguments.top_sdc,
    }
    patterns = {
        "BUDGET_TILE_MODE_SDC": arguments.tile_mode_sdc,
        "BUDGET_TOP_MODE_SDC": arguments.top_mode_sdc,
    }
    modes = ("func", "shift")
    needed = list(files.values()) + [pattern % mode for pattern in patterns.values() for mode in modes]
    missing = [path for path in needed if not Path(path).is_file() or Path(path).stat().st_size == 0]
    if missing:
        for path in missing:
            print(f"budgets: missing input {path}")
        print("PORT BUDGETS FAIL: missing input")
        return 1
    inputs = {key: str(Path(path).resolve()) for key, path in files.items()}
    inputs.update({key: str(Path(pattern).resolve()) for key, pattern in patterns.items()})

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(modes)) as pool:
        sessions = dict(zip(modes, pool.map(lambda mode: run_session(mode, inputs, out), modes)))

    rows = []
    problems = []
    for mode in modes:
        text, session_problems = sessions[mode]
        problems += session_problems
        facts, parse_problems = parse_session(mode, text)
        problems += parse_problems
        if parse_problems or session_problems:
            continue
        judged, judge_problems = judge(mode, facts)
        rows += judged
        problems += judge_problems

    table = [f"{'mode':<6} {'tile':<10} {'pin':<14} {'figure':<9} {'ps':>8} {'limit':>8} "
             f"{'margin':>8}  {'verdict':<7} register"]
    for mode, tile, pin, kind, figure, limit, register, verdict in rows:
        if figure is None:
            table.append(f"{mode:<6} {tile:<10} {pin:<14} {kind:<9} {'-':>8} {'-':>8} {'-':>8}  "
                         f"{verdict:<7} {register}")
            continue
        table.append(f"{mode:<6} {tile:<10} {pin:<14} {kind:<9} {figure:8.1f} {limit:8.1f} "
                     f"{limit - figure:8.1f}  {verdict:<7} {register}")
    (out / "port_budgets.txt").write_text("\n".join(table) + "\n")

    # Worst pin of each group on each tile
    worst = {}
    for row in rows:
        if row[4] is None:
            continue
        key = (row[0], row[1], pin_group(row[2]), row[3])
        if key not in worst or row[5] - row[4] < worst[key][5] - worst[key][4]:
            worst[key] = row
    print(f"{'mode':<6} {'tile':<10} {'pins':<10} {'figure':<9} {'worst':>8} {'limit':>8} {'margin':>8}  worst pin")
    for key in sorted(worst):
        mode, tile, pin, kind, figure, limit, register, verdict = worst[key]
        print(f"{mode:<6} {tile:<10} {pin_group(pin):<10} {kind:<9} {figure:8.1f} {limit:8.1f} "
              f"{limit - figure:8.1f}  {pin}")
    print(f"budgets: {len(rows)} figures in {out / 'port_budgets.txt'}")

    for problem in problems:
        print(f"problem: {problem}")
    if problems or not rows:
        print(f"PORT BUDGETS FAIL: {len(problems) or 'no'} problems")
        return 1
    print("PORT BUDGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
