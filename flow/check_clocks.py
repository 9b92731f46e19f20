#!/usr/bin/env python3
# ===========================================================================
# check_clocks.py : flat clock insertion delay, skew and balance
# ===========================================================================

# Seen to fail on a bad input: see the record of the project's own checks
# seen failing (runs/own_checks_seen_failing.rst). The placed top, whose
# clocks have no tree yet, ends CLOCKS FAIL on both balances.

import argparse
import concurrent.futures
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing  # noqa: E402

CORNERS = ("slow", "fast")
TILES = ("u_tile_nw", "u_tile_sw", "u_tile_ne", "u_tile_se")

# clk_lite serves the register file only, and its tree is balanced to the
# mean clk arrival at the top's registers
LITE_BALANCE_PS = 30.0

# Each tile's mean register arrival must lie within the 33 ps setup
# uncertainty of the top's mean clk arrival. Both levels count their port
# budgets from their own mean arrival, so an offset between the two is a
# skew on every bus path across the tile's edge that neither budget holds,
# and the uncertainty is the only clock margin that the constraints keep.
# Hold on those paths is timed with the true arrivals by the flat run, so
# the 8 ps hold uncertainty is not taken as the bound.
TILE_BALANCE_PS = 33.0

# Clock gates pass the clock on and are no sinks of the tree
GATE_PREFIX = "ICG"
RAM_PREFIX = "fakeram_"


def read_arrivals(path):
    """Rows of pin, master, clocks and nominal arrival; problems."""
    rows = []
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            problems.append(f"{path.name}:{number}: unparsed line: {line}")
            continue
        pin, master, clocks, early, late = fields
        try:
            early_ps = float(early)
            late_ps = float(late)
        except ValueError:
            problems.append(f"{path.name}:{number}: no arrival at {pin}")
            continue
        # Midway between early and late, so that the 5% derates cancel
        rows.append((pin, master, clocks, (early_ps + late_ps) / 2))
    return rows, problems


def group_name(pin, master, clocks):
    ram = master.startswith(RAM_PREFIX)
    for tile in TILES:
        if pin.startswith(tile + "/"):
            return f"{tile} {'sram' if ram else 'reg'}"
    return f"top {clocks} {'sram' if ram else 'reg'}"


def main():
    parser = argparse.ArgumentParser(description="Flat clock arrivals of icp_top and its tiles")
    flat_timing.add_input_arguments(parser)
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    inputs, missing = flat_timing.parse_inputs(arguments)
    if missing:
        for path in missing:
            print(f"missing input: {path}")
        print("CLOCKS FAIL: missing input")
        return 1

    with concurrent.futures.ThreadPoolExecutor(len(CORNERS)) as pool:
        runs = {corner: pool.submit(flat_timing.run_session, "func", corner, "clocks", inputs, out)
                for corner in CORNERS}
        results = {corner: run.result() for corner, run in runs.items()}

    problems = []
    lines = [f"{'corner':<6} {'group':<22} {'pins':>6} {'min ps':>8} {'max ps':>8} "
             f"{'mean ps':>8} {'skew ps':>8}"]
    checks = []
    for corner in CORNERS:
        label = f"func_{corner}"
        text, session_problems = results[corner]
        figures, log_problems = flat_timing.read_log(label, text)
        problems += session_problems + log_problems
        arrivals_path = out / f"{label}_arrivals.txt"
        if not arrivals_path.is_file():
            problems.append(f"{label}: no arrivals written")
            continue
        rows, read_problems = read_arrivals(arrivals_path)
        problems += read_problems
        if figures["flat"].get("arrivals") != str(len(rows) + len(read_problems)):
            problems.append(f"{label}: arrival count differs from the session's")

        groups = {}
        for pin, master, clocks, arrival in rows:
            if master.startswith(GATE_PREFIX):
                continue
            if clocks not in ("clk", "clk_lite"):
                problems.append(f"{label}: {pin} clocked by '{clocks}'")
                continue
            groups.setdefault(group_name(pin, master, clocks), []).append(arrival)

        for name in sorted(groups):
            values = groups[name]
            lines.append(f"{corner:<6} {name:<22} {len(values):>6} {min(values):>8.1f} "
                         f"{max(values):>8.1f} {statistics.fmean(values):>8.1f} "
                         f"{max(values) - min(values):>8.1f}")

        reference = groups.get("top clk reg")
        if not reference:
            problems.append(f"{label}: no top registers on clk")
            continue
        reference_mean = statistics.fmean(reference)
        balances = [("top clk_lite reg", LITE_BALANCE_PS)]
        balances += [(f"{tile} reg", TILE_BALANCE_PS) for tile in TILES]
        for name, bound in balances:
            if name not in groups:
                problems.append(f"{label}: no registers in group {name}")
                continue
            offset = statistics.fmean(groups[name]) - reference_mean
            verdict = "pass" if abs(offset) <= bound else "FAIL"
            checks.append(f"{corner:<6} {name:<22} mean - top clk mean {offset:>+8.1f} ps, "
                          f"bound {bound:.0f} ps: {verdict}")
            if verdict == "FAIL":
                problems.append(f"{label}: {name} mean {offset:+.1f} ps from the top's clk mean, "
                                f"bound {bound:.0f} ps")

    lines += checks
    lines += [f"problem: {problem}" for problem in problems]
    lines.append("CLOCKS PASS" if not problems else f"CLOCKS FAIL: {len(problems)} problems")
    report = "\n".join(lines)
    (out / "check_clocks.txt").write_text(report + "\n")
    print(report)
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
