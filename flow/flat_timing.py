#!/usr/bin/env python3
# ===========================================================================
# flat_timing.py : flat setup and hold across the top and its tiles
# ===========================================================================

# Seen to fail on a bad input: see the record of the project's own checks
# seen failing (runs/own_checks_seen_failing.rst). The placed top without
# its clock tree fails on slack, a tile SPEF with one net deleted on that
# net's driver in every tile, and a missing SPEF before any session.

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SESSION = ROOT / "flow/flat_timing.tcl"
STA = os.environ.get("STA", "sta")

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SESSIONS_AT_ONCE = 4
SESSION_TIMEOUT_S = 3600

# Physical-only cells have no Liberty, so the link makes them black boxes
ALLOWED_WARNINGS = (
    re.compile(r"^Warning 198: \S+ line \d+, module "
               r"(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_\w+ not found\. "
               r"Creating black box for \S+\.$"),
)

SLACK_LINE = re.compile(r"^worst slack (max|min) (-?\d+\.\d+)$")
TNS_LINE = re.compile(r"^tns (max|min) (-?\d+\.\d+)$")
FLAT_LINE = re.compile(r"^flat: (\S+)(?: (.*))?$")
CHECK = {"max": "setup", "min": "hold"}


def parse_inputs(arguments):
    inputs = {
        "FLAT_TILE_NETLIST": arguments.tile_netlist,
        "FLAT_TOP_NETLIST": arguments.top_netlist,
        "FLAT_TILE_SPEF": arguments.tile_spef,
        "FLAT_TOP_SPEF": arguments.top_spef,
    }
    missing = [path for path in inputs.values() if not Path(path).is_file() or Path(path).stat().st_size == 0]
    return {key: str(Path(path).resolve()) for key, path in inputs.items()}, missing


def add_input_arguments(parser):
    parser.add_argument("--tile-netlist", default="build/icp_tile/final.v")
    parser.add_argument("--top-netlist", default="build/icp_top/final.v")
    parser.add_argument("--tile-spef", default="build/icp_tile/final.spef")
    parser.add_argument("--top-spef", default="build/icp_top/final.spef")
    parser.add_argument("--out", default="build/flat")


def run_session(mode, corner, task, inputs, out):
    """Run one sta session; return its log text and a list of problems."""
    label = f"{mode}_{corner}"
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TASK=task,
                       FLAT_OUT=str(out), SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner, **inputs)
    command = [STA, "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION)]
    log_path = out / f"{label}_{task}.log"
    problems = []
    try:
        result = subprocess.run(command, env=environment, cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=SESSION_TIMEOUT_S)
        text = result.stdout
        if result.returncode != 0:
            problems.append(f"{label}: sta exited with {result.returncode}")
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        problems.append(f"{label}: timed out after {SESSION_TIMEOUT_S} s")
    except OSError as error:
        text = ""
        problems.append(f"{label}: sta did not start ({error})")
    log_path.write_text(text)
    return text, problems


def read_log(label, text):
    """Parse a session log line by line; every line must be known."""
    figures = {"slack": {}, "tns": {}, "flat": {}}
    problems = []
    for line in text.splitlines():
        if not line.strip():
            continue
        if any(pattern.match(line) for pattern in ALLOWED_WARNINGS):
            continue
        match = SLACK_LINE.match(line)
        if match:
            figures["slack"][match.group(1)] = float(match.group(2))
            continue
        match = TNS_LINE.match(line)
        if match:
            figures["tns"][match.group(1)] = float(match.group(2))
            continue
        match = FLAT_LINE.match(line)
        if match:
            key, value = match.group(1), match.group(2) or ""
            if key in ("unannotated_loaded", "unparsed_annotation", "unchecked"):
                problems.append(f"{label}: {key.replace('_', ' ')} {value}")
            else:
                figures["flat"][key] = value
            continue
        problems.append(f"{label}: unexpected line: {line}")

    if figures["slack"] and "unchecked_count" not in figures["flat"]:
        problems.append(f"{label}: no count of unclocked and unconstrained pins")
    if "end" not in figures["flat"]:
        problems.append(f"{label}: session ended early")
    parasitics = figures["flat"].get("parasitics", "")
    if not re.fullmatch(r"\d+ \d+ \d+", parasitics):
        problems.append(f"{label}: no parasitic annotation count")
    else:
        unloaded, loaded, partial = (int(value) for value in parasitics.split())
        figures["unloaded"] = unloaded
        if loaded or partial:
            problems.append(f"{label}: {loaded} loaded drivers without parasitics, "
                            f"{partial} partly annotated")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description="Flat timing of icp_top with its tiles")
    add_input_arguments(parser)
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    inputs, missing = parse_inputs(arguments)
    if missing:
        for path in missing:
            print(f"missing input: {path}")
        print("FLAT FAIL: missing input")
        return 1

    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    problems = []
    rows = []
    with concurrent.futures.ThreadPoolExecutor(SESSIONS_AT_ONCE) as pool:
        runs = {pool.submit(run_session, mode, corner, "timing", inputs, out): (mode, corner)
                for mode, corner in sessions}
        results = {runs[future]: future.result() for future in concurrent.futures.as_completed(runs)}

    for mode, corner in sessions:
        label = f"{mode}_{corner}"
        text, session_problems = results[(mode, corner)]
        figures, log_problems = read_log(label, text)
        problems += session_problems + log_problems
        sides = ("max", "min") if corner == "slow" else ("min",)
        for side in sides:
            slack = figures["slack"].get(side)
            tns = figures["tns"].get(side)
            if slack is None or tns is None:
                problems.append(f"{label}: no {CHECK[side]} slack reported")
                continue
            rows.append((mode, corner, CHECK[side], slack, tns, figures.get("unloaded", "-")))
            if slack < 0:
                problems.append(f"{label}: {CHECK[side]} WNS {slack:.1f} ps")

    lines = [f"{'mode':<6} {'corner':<6} {'check':<6} {'WNS ps':>9} {'TNS ps':>12} {'unloaded':>9}"]
    for mode, corner, check, slack, tns, unloaded in rows:
        lines.append(f"{mode:<6} {corner:<6} {check:<6} {slack:>9.1f} {tns:>12.1f} {unloaded:>9}")
    reports = sorted(path.name for path in out.glob("*.rpt") if path.name.endswith(("_setup.rpt", "_hold.rpt")))
    lines.append("worst paths: " + " ".join(reports))
    lines += [f"problem: {problem}" for problem in problems]
    lines.append("FLAT PASS" if not problems else f"FLAT FAIL: {len(problems)} problems")
    report = "\n".join(lines)
    (out / "flat_timing.txt").write_text(report + "\n")
    print(report)
    print(f"report: {out / 'flat_timing.txt'}")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
