#!/usr/bin/env python3
# ===========================================================================
# run_metal_edges.py : the own deck signoff/decks/metal_edges.drc on planted
#                      layouts, one of each fault and one with none
# ===========================================================================
#
# Each fault lies in a place of its own, and the deck must report it there,
# by its rule, and report nothing else. The clean layout holds the same
# shapes moved to the rules' values, and the deck must report nothing on it.
# A missing tool, a deck that stops, an unreadable report or a rule that the
# report does not declare is a failure.

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DECK = os.path.join(os.path.dirname(__file__), "..", "..", "signoff", "decks", "metal_edges.drc")
RULES = [f"{metal}.S.{n}" for metal in ("M2", "M3") for n in (2, 3, 4, 5)] + [
    f"{metal}.W.3" for metal in ("M4", "M5", "M6", "M7")]
LAYERS = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}


def cases(gap):
    """(rule, layer, boxes in nm) for each planted case; gap(rule value) gives the gap to draw."""
    return [
        # two M2 wire ends, 18 nm wide, facing each other on one track
        ("M2.S.4", "M2", [(0, 0, 200, 18), (200 + gap(31), 0, 400, 18)]),
        # an M2 wire end facing the long side of a pad
        ("M2.S.2", "M2", [(0, 1000, 200, 1018), (200 + gap(25), 950, 300, 1068)]),
        # two M2 ends of 30 nm
        ("M2.S.3", "M2", [(0, 2000, 200, 2030), (200 + gap(27), 2000, 400, 2030)]),
        # an M2 end of 30 nm facing one of 18 nm
        ("M2.S.5", "M2", [(0, 3000, 200, 3030), (200 + gap(31), 3006, 400, 3024)]),
        # the same four on M3, whose wires run vertically
        ("M3.S.4", "M3", [(5000, 0, 5018, 200), (5000, 200 + gap(31), 5018, 400)]),
        ("M3.S.2", "M3", [(6000, 0, 6018, 200), (5950, 200 + gap(25), 6068, 300)]),
        ("M3.S.3", "M3", [(7000, 0, 7030, 200), (7000, 200 + gap(27), 7030, 400)]),
        ("M3.S.5", "M3", [(8000, 0, 8030, 200), (8006, 200 + gap(31), 8024, 400)]),
        # long wide wires: 48 nm across on M4, 96 nm across on M5; the clean
        # layout draws them at the kit's 120 nm
        ("M4.W.3", "M4", [(0, 10000, 3000, 10000 + (48 if gap(1) == 0 else 120))]),
        ("M5.W.3", "M5", [(10000, 0, 10000 + (96 if gap(1) == 0 else 120), 3000)]),
        # a supply via pad onto a scan RAM's M4 bar as pdngen draws it, 504 nm
        # along the track and 96 nm across; the clean layout draws it at the
        # cut's 24 nm
        ("M4.W.3", "M4", [(0, 12000, 504, 12000 + (96 if gap(1) == 0 else 24))]),
        # long wide wires on M6 and M7: 64 and 128 nm across; the clean layout
        # draws them at 160 nm, five times the 32 nm minimum
        ("M6.W.3", "M6", [(0, 14000, 3000, 14000 + (64 if gap(1) == 0 else 160))]),
        ("M7.W.3", "M7", [(14000, 0, 14000 + (128 if gap(1) == 0 else 160), 3000)]),
    ]


def write(path, bad):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("planted")
    # a bad layout draws each gap 5 nm short of its rule; a clean one at it
    gap = (lambda value: max(value - 5, 0) if value > 1 else 0) if bad else (lambda value: value)
    for _, name, boxes in cases(gap):
        layer = layout.layer(*LAYERS[name])
        for box in boxes:
            top.shapes(layer).insert(db.Box(*box))
    layout.write(path)


def run(build, name, bad):
    gds = os.path.join(build, f"{name}.gds")
    report = os.path.join(build, f"{name}.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    write(gds, bad)
    argv = ["klayout", "-b", "-r", DECK, "-rd", f"input={gds}", "-rd", f"report={report}", "-rd", "top_cell=planted"]
    result = subprocess.run(argv, capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.exists(report):
        raise SystemExit(f"metal_edges: the deck stopped on {name}: {(result.stdout + result.stderr)[-800:]}")
    root = ElementTree.parse(report).getroot()
    declared = {entry.findtext("name").strip("'\"") for entry in root.iterfind(".//categories/category")}
    if set(RULES) - declared:
        raise SystemExit(f"metal_edges: the report declares no rule {sorted(set(RULES) - declared)}")
    found = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        found.append((rule, text))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    build = os.path.abspath(parser.parse_args().build)
    os.makedirs(build, exist_ok=True)
    failures = []

    found = run(build, "bad", True)
    planted = {}
    for rule, _, _ in cases(lambda value: value):
        planted[rule] = planted.get(rule, 0) + 1
    for rule, count in planted.items():
        hits = [text for each, text in found if each == rule]
        print(f"metal_edges: bad layout, {rule}: {len(hits)} marker(s) for {count} planted fault(s)")
        if len(hits) != count:
            failures.append(f"{rule} gave {len(hits)} markers on its {count} planted fault(s)")
    stray = [f"{rule} {text}" for rule, text in found if rule not in RULES]
    failures += [f"unexpected marker {each}" for each in stray]

    clean = run(build, "clean", False)
    print(f"metal_edges: clean layout: {len(clean)} marker(s)")
    failures += [f"marker on the clean layout: {rule} {text}" for rule, text in clean]

    for failure in failures:
        print(f"metal_edges: FAIL {failure}")
    print("metal_edges: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
