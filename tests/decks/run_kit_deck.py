#!/usr/bin/env python3
# ===========================================================================
# run_kit_deck.py : the kit deck run on planted faults and broken decks
# ===========================================================================

import argparse
import json
import os
import subprocess
import sys

import klayout.db as db

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "kit_deck.py")
CELL_LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                            "platforms", "asap7", "gds", "asap7sc7p5t_28_R_220121a.gds")
LAYERS = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0)}
ROW_UM = 0.27
ROWS = 16
WIDTH_UM = 6.0

# Kit cells and their widths in um, placed in this order along each row
CELLS = [
    ("TAPCELL_ASAP7_75t_R", 0.108),
    ("INVx1_ASAP7_75t_R", 0.162),
    ("NAND2xp5_ASAP7_75t_R", 0.216),
    ("DFFHQNx1_ASAP7_75t_R", 1.080),
    ("BUFx2_ASAP7_75t_R", 0.270),
    ("AO21x1_ASAP7_75t_R", 0.324),
    ("FILLER_ASAP7_75t_R", 0.108),
]
FILLER = ("FILLERxp5_ASAP7_75t_R", 0.054)

# Wires at the rules' values on both layouts
CLEAN = [
    ("M2", (0.0, 0.200, WIDTH_UM, 0.218)),
    ("M2", (0.0, 0.236, WIDTH_UM, 0.254)),
    ("M3", (1.000, 0.5, 1.018, 1.5)),
    ("M3", (1.036, 0.5, 1.054, 1.5)),
]

# Faults in the top cell. The M3 wires are 40 nm wide, because the kit's
# deck finds no space fault between 18 nm wires: the gap touches their
# 18 nm ends, and M3.S.1 drops every gap that touches an edge under 36 nm.
# The second M2 wire crosses the border of the first two windows, so both
# find it, and it must count once.
TOP_FAULTS = [
    ("M2", (1.5, 1.000, 2.5, 1.010)),
    ("M2", (9.4, 1.000, 10.4, 1.010)),
    ("M3", (3.000, 0.5, 3.040, 1.5)),
    ("M3", (3.045, 0.5, 3.085, 1.5)),
    ("M5", (0.4, 1.2, 1.0, 1.8)),
]

# An M4 strap in a cell of its own, placed three times, once mirrored;
# 16 nm wide breaks M4.W.1 (24 nm) at each placement
STRAP_UM = {"clean": 0.024, "planted": 0.016}
STRAP_PLACES = [(False, 0.5, 2.0), (False, 3.0, 2.0), (True, 0.5, 3.5)]

# An inverter alone, 64 um east of the rows, breaks the latch-up rule.
# Nearer, its 30 um halo would merge with the rows' halos, which reach
# their taps, and the deck would find nothing.
LONE_CELL = ("INVx1_ASAP7_75t_R", 70.0, 0.0)
WHOLE_DIE_RULES = ["ACTIVE.LUP.1", "GATE.AUX.2", "ACTIVE.AUX.3", "M8.W.5", "M9.W.5"]
LATCH_UP = "ACTIVE.LUP.1"

EXPECTED = {
    "M2.W.1": [(1.5, 1.0, 2.5, 1.01), (9.4, 1.0, 10.4, 1.01)],
    "M3.S.1": [(3.040, 0.5, 3.045, 1.5)],
    "M4.W.1": [(0.5, 2.0, 1.5, 2.016), (0.5, 3.484, 1.5, 3.5), (3.0, 2.0, 4.0, 2.016)],
}
EXPECTED_STOCK = "M5.W.2"
WINDOWS = 8

# A report whose marker has no shape
SHAPELESS = ("<?xml version='1.0'?><report-database><categories><category><name>M2.W.1</name>"
             "<categories></categories></category></categories><cells><cell><name>planted</name>"
             "<variant/><references></references></cell></cells><items><item><category>'M2.W.1'"
             "</category><cell>planted</cell><values><value>text: 'no shape'</value></values></item>"
             "</items></report-database>")

# Decks that fail in each way that the run must catch, in the windows or
# in the whole-die run
BROKEN = {
    "raises": ('raise "planted fault of the deck"', "KLayout exit code", False),
    "stops early": ("exit(0)", "stopped before its end", False),
    "hangs": ("sleep(60)", "timed out", False),
    "hangs on the whole die": ("sleep(60)", "whole die: timed out", True),
    "crashes": ('Process.kill("SEGV", Process.pid)', "KLayout crashed (Signal number: 11)", False),
    "writes no report": ('report("broken", $report_file + ".elsewhere")', "no report", False),
    "writes garbage": ('report("broken", $report_file + ".elsewhere")\n'
                       'File.write($report_file, "no report database")', "unreadable report", False),
    "writes a shapeless marker": ('report("broken", $report_file + ".elsewhere")\n'
                                  f'File.write($report_file, %q{{{SHAPELESS}}})', "unparsed marker", False),
    "skips a rule": ('if $never\n  input(20, 0).space(18.nm).output("M2.S.1", "M2.S.1 : space")\nend',
                     "lacks 1 rule", False),
}


def write_layout(path, kind):
    library = db.Layout()
    library.read(CELL_LIBRARY)
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell("planted")
    masters = {}
    for name, _ in CELLS + [FILLER]:
        masters[name] = layout.create_cell(name)
        masters[name].copy_tree(library.cell(name))

    # Rows, every second one mirrored as in a placed block
    for row in range(ROWS):
        x = 0.0
        step = row
        while True:
            name, width = CELLS[step % len(CELLS)]
            step += 1
            if x + width > WIDTH_UM + 1e-9:
                name, width = FILLER
                if x + width > WIDTH_UM + 1e-9:
                    break
            mirrored = row % 2 == 1
            y = (row + 1) * ROW_UM if mirrored else row * ROW_UM
            trans = db.DCplxTrans(1.0, 0.0, mirrored, db.DVector(x, y))
            top.insert(db.DCellInstArray(masters[name].cell_index(), trans))
            x = round(x + width, 3)

    if kind == "planted":
        name, x, y = LONE_CELL
        top.insert(db.DCellInstArray(masters[name].cell_index(), db.DCplxTrans(db.DVector(x, y))))

    # Straps
    strap = layout.create_cell("strap")
    strap.shapes(layout.layer(*LAYERS["M4"])).insert(db.DBox(0.0, 0.0, 1.0, STRAP_UM[kind]))
    for mirrored, x, y in STRAP_PLACES:
        top.insert(db.DCellInstArray(strap.cell_index(), db.DCplxTrans(1.0, 0.0, mirrored, db.DVector(x, y))))

    # Wires
    shapes = CLEAN + (TOP_FAULTS if kind == "planted" else [])
    for layer, box in shapes:
        top.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(*box))
    layout.write(path)


def write_broken_deck(path, line, whole_die):
    report = 'report("broken", $report_file)'
    window_rule = 'input(20, 0).width(18.nm).output("M2.W.1", "M2.W.1 : width")'
    whole_rule = 'input(30, 0).width(18.nm).output("M3.W.1", "M3.W.1 : width")'
    if whole_die:
        whole_rule = f"{line}; {whole_rule}"
    elif "report(" in line:
        report = line
    else:
        window_rule += "\n" + line
    body = "\n".join(["source($in_gds)", report, window_rule, whole_rule])
    body = body.replace("&", "&amp;").replace("<", "&lt;").replace(">", "&gt;")
    with open(path, "w") as stream:
        stream.write(f'<?xml version="1.0"?>\n<klayout-macro>\n<text>\n{body}\n</text>\n</klayout-macro>\n')


def run(gds, top, output, extra):
    argv = [sys.executable, SCRIPT, gds, top, output, "--workers", "3"] + extra
    result = subprocess.run(argv, capture_output=True, text=True, timeout=900)
    summary = os.path.join(output, "summary.json")
    record = None
    if os.path.exists(summary):
        with open(summary) as stream:
            record = json.load(stream)
    return result, record


def near(box, expected):
    return all(abs(a - b) < 0.002 for a, b in zip(box, expected))


def check_planted(record, code):
    failures = []
    rules = record["rules"]
    if code != 1:
        failures.append(f"planted layout gave exit code {code}, not 1")
    if record["windows"]["run"] != WINDOWS:
        failures.append(f"{record['windows']['run']} windows run, not {WINDOWS}")
    for rule, expected in EXPECTED.items():
        entry = rules.get(rule, {"markers": 0, "class": "none", "boxes": []})
        print(f"kit_deck test: {rule:<8} {entry['markers']} marker(s), {entry['class']}, {entry['boxes']}")
        if entry["class"] != "beyond stock" or entry["markers"] != len(expected):
            failures.append(f"{rule} gave {entry['markers']} {entry['class']} markers, "
                            f"not {len(expected)} beyond stock")
        elif not all(near(box, want) for box, want in zip(entry["boxes"], expected)):
            failures.append(f"{rule} markers at {entry['boxes']}, planted at {expected}")
    latch = rules.get(LATCH_UP, {"markers": 0, "source": "none", "boxes": []})
    print(f"kit_deck test: {LATCH_UP} {latch['markers']} marker(s), {latch['source']}, {latch['boxes']}")
    if latch["source"] != "whole die" or not latch["markers"] or not all(
            box[0] >= LONE_CELL[1] - 0.1 and box[2] <= LONE_CELL[1] + 0.5 for box in latch["boxes"]):
        failures.append(f"{LATCH_UP} gave {latch['markers']} markers from {latch['source']}, "
                        f"at {latch['boxes']}, not at the lone cell from the whole die")
    stray = [rule for rule in record["beyond_stock_rules"] if rule not in EXPECTED and rule != LATCH_UP]
    failures += [f"unexpected rule beyond stock {rule}" for rule in stray]
    plate = rules.get(EXPECTED_STOCK, {"markers": 0, "class": "none"})
    print(f"kit_deck test: {EXPECTED_STOCK:<8} {plate['markers']} marker(s), {plate['class']}")
    if not plate["markers"] or plate["class"] != "stock":
        failures.append(f"{EXPECTED_STOCK} gave {plate['markers']} {plate['class']} markers, not stock ones")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    build = os.path.abspath(parser.parse_args().build)
    os.makedirs(build, exist_ok=True)
    failures = []
    whole_die = [option for rule in WHOLE_DIE_RULES for option in ("--whole-die-rule", rule)]

    # Planted faults
    planted = os.path.join(build, "planted.gds")
    write_layout(planted, "planted")
    result, record = run(planted, "planted", os.path.join(build, "planted"), whole_die)
    if record is None or record["failures"]:
        failures.append(f"planted run failed: {(result.stdout + result.stderr)[-600:]}")
    else:
        print(f"kit_deck test: planted layout, exit code {result.returncode}, "
              f"beyond stock {record['beyond_stock_rules']}, stock {record['stock_rules']}")
        failures += check_planted(record, result.returncode)

    # Same layout without the faults
    clean = os.path.join(build, "clean.gds")
    write_layout(clean, "clean")
    result, record = run(clean, "planted", os.path.join(build, "clean"), whole_die)
    if record is None or record["failures"]:
        failures.append(f"clean run failed: {(result.stdout + result.stderr)[-600:]}")
    else:
        print(f"kit_deck test: clean layout, exit code {result.returncode}, "
              f"beyond stock {record['beyond_stock_rules']}, stock {record['stock_rules']}")
        if result.returncode != 0 or record["beyond_stock_rules"]:
            failures.append("the clean layout did not pass")

    # Inputs that cannot be judged
    cases = [("no layout", os.path.join(build, "absent.gds"), "planted", [], "no layout"),
             ("no top cell", planted, "absent", [], "no cell absent"),
             ("whole-die rule not in the deck", planted, "planted", ["--whole-die-rule", "M2.X.9"],
              "writes no ['M2.X.9']")]
    for name, (line, message, whole) in BROKEN.items():
        deck = os.path.join(build, name.replace(" ", "_") + ".lydrc")
        write_broken_deck(deck, line, whole)
        extra = ["--deck", deck, "--whole-die-rule", "M3.W.1", "--window-timeout", "20",
                 "--whole-die-timeout", "20"]
        cases.append((f"deck that {name}", planted, "planted", extra, message))
    for name, gds, top, extra, message in cases:
        result, record = run(gds, top, os.path.join(build, name.replace(" ", "_")), extra)
        failure = "; ".join(record["failures"]) if record else None
        print(f"kit_deck test: {name}: exit code {result.returncode}, {failure}")
        if result.returncode != 2 or not failure or message not in failure:
            failures.append(f"{name} gave exit code {result.returncode} and '{failure}', "
                            f"not 2 and '{message}'")

    for failure in failures:
        print(f"kit_deck test: FAIL {failure}")
    print("kit_deck test: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
