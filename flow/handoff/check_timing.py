#!/usr/bin/env python3
# ===========================================================================
# check_timing.py : hand-off netlist, SPEF and SDC against sign-off slack
# ===========================================================================

# Seen to fail on a bad input: runs/own_checks_seen_failing.rst, section 8.

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SESSION = ROOT / "flow/handoff/check_timing.tcl"
STA = os.environ.get("STA", "sta")
SESSION_TIMEOUT_S = 3600

MODES = ("func", "shift")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
TOLERANCE_PS = 1.0

# Physical-only cells have no Liberty, so the link makes them black boxes
ALLOWED_WARNINGS = (
    re.compile(r"^Warning 198: \S+ line \d+, module "
               r"(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_\w+ not found\. "
               r"Creating black box for \S+\.$"),
)
HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "sdc.tcl")
SESSION_LINE = re.compile(r"^timing: (worst (max|min) (-?\d+\.\d+)|unannotated (\d+) unloaded "
                          r"(\d+) loaded|unannotated_loaded \S+|done)$")


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Plain SDC: no path of this machine, no Tcl variable, nothing sourced
def sdc_problems(path):
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        if re.search(r"(^|[\s{\"\[])/[A-Za-z]", line):
            problems.append(f"{path.name} line {number}: absolute path")
        if re.match(r"^\s*(source|read_sdc|include)\b", line) or "$" in line:
            problems.append(f"{path.name} line {number}: not plain SDC: {line[:80]}")
        if any(word in line for word in HELPER_WORDS):
            problems.append(f"{path.name} line {number}: names the sign-off helper")
    return problems


def signoff_figures(report, design, database, tile_views):
    if not report.is_file():
        raise CheckError(f"missing sign-off report {report}")
    data = json.loads(report.read_text())
    inputs = data.get("inputs", {})
    judged = inputs.get(f"build/{design}/final.odb")
    if judged is None:
        raise CheckError(f"{report} names no build/{design}/final.odb")
    if judged != sha256(database):
        raise CheckError(f"{report} judged another database than {database}")
    for view in tile_views:
        key = f"build/icp_tile/{view.name}"
        if inputs.get(key) != sha256(view):
            raise CheckError(f"{report} judged another {view.name} than {view}")
    return data.get("figures", {})


def run_session(args, mode, corner, log):
    env = dict(os.environ, DESIGN=args.design, HANDOFF_CORNER=corner,
               HANDOFF_LIBERTY=str(args.liberty_dir), HANDOFF_NETLIST=str(args.netlist),
               HANDOFF_SPEF=args.spef.replace("%s", corner),
               HANDOFF_SDC=args.sdc.format(mode=mode, corner=corner))
    if args.tile_liberty:
        env["HANDOFF_TILE_LIB"] = args.tile_liberty.replace("%s", corner)
    command = [STA, "-no_init", "-no_splash", "-threads", "2", "-exit", str(SESSION)]
    with log.open("w") as output:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=output,
                                stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
    worst = {}
    problems = []
    done = False
    for line in log.read_text().splitlines():
        if line.startswith("timing:"):
            match = SESSION_LINE.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
            elif match.group(2):
                worst[match.group(2)] = float(match.group(3))
            elif line.startswith("timing: unannotated_loaded"):
                problems.append(line[len("timing: "):])
            elif line == "timing: done":
                done = True
        elif re.match(r"^(Error|\[ERROR)", line):
            problems.append(line)
        elif re.match(r"^(Warning|\[WARNING)", line):
            if not any(pattern.match(line) for pattern in ALLOWED_WARNINGS):
                problems.append(line)
    if result.returncode != 0 or not done or set(worst) != {"max", "min"}:
        problems.append(f"session ended without its figures (exit {result.returncode}), see {log}")
    return worst, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--database", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--spef", required=True, help="%%s for the corner")
    parser.add_argument("--sdc", required=True, help="{mode} and {corner} for the mode and corner")
    parser.add_argument("--liberty-dir", required=True, type=Path)
    parser.add_argument("--tile-liberty", help="the tile's views, %%s for the corner")
    parser.add_argument("--report", required=True, type=Path, help="sign-off report.json")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    problems = []
    try:
        inputs = [args.database, args.netlist, args.liberty_dir]
        inputs += [Path(args.spef.replace("%s", corner)) for corner in CORNERS]
        sdc_files = [Path(args.sdc.format(mode=mode, corner=corner))
                     for mode in MODES for corner in CORNERS]
        inputs += sdc_files
        tile_views = []
        if args.tile_liberty:
            tile_views = [Path(args.tile_liberty.replace("%s", corner)) for corner in CORNERS]
        for path in inputs + tile_views:
            if not path.exists():
                raise CheckError(f"missing input {path}")
        for path in sdc_files:
            problems += sdc_problems(path)
        figures = signoff_figures(args.report, args.design, args.database, tile_views)
    except (CheckError, ValueError) as error:
        print(f"problem: {error}")
        print(f"TIMING FAIL: {args.design}: could not be checked")
        sys.exit(1)

    print(f"timing: {'mode':6s} {'corner':8s} {'check':6s} {'sta ps':>10s} {'sign-off ps':>12s} {'diff ps':>8s}")
    for mode in MODES:
        for corner, tag in CORNERS.items():
            log = args.out / f"timing_{args.design}_{mode}_{corner}.log"
            try:
                worst, session_problems = run_session(args, mode, corner, log)
            except subprocess.TimeoutExpired:
                worst, session_problems = {}, [f"session timed out, see {log}"]
            problems += [f"{mode} {corner}: {problem}" for problem in session_problems]
            for side, check in (("max", "setup"), ("min", "hold")):
                key = f"{check}_slack_{mode}_{tag}_ns"
                if key not in figures:
                    problems.append(f"the sign-off report has no {key}")
                    continue
                reference = figures[key] * 1000.0
                if side not in worst:
                    continue
                difference = worst[side] - reference
                verdict = "ok" if abs(difference) <= TOLERANCE_PS else "FAIL"
                print(f"timing: {mode:6s} {corner:8s} {check:6s} {worst[side]:10.3f} "
                      f"{reference:12.3f} {difference:+8.3f} {verdict}")
                if verdict != "ok":
                    problems.append(f"{mode} {corner} {check}: {worst[side]:.3f} ps against "
                                    f"sign-off {reference:.3f} ps")
    for problem in problems[:40]:
        print(f"problem: {problem}")
    if problems:
        print(f"TIMING FAIL: {args.design}: {len(problems)} problems")
        sys.exit(1)
    print(f"TIMING PASS: {args.design}")


if __name__ == "__main__":
    main()
