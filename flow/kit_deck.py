#!/usr/bin/env python3
# ===========================================================================
# kit_deck.py : the kit's DRC deck over every window of a layout
# ===========================================================================

import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import signal
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.rdb as rdb

KIT_DECK = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms", "asap7", "drc", "asap7.lydrc")
FINISHED = "DECK FINISHED"
LISTED_MARKERS = 5
PROGRESS_WINDOWS = 10

# Rules that the platform's stock blocks also break
STOCK = set(
    "GATE.ACTIVE.S.4 GATE.S.1 LIG.LISD.S.7 LIG.S.4-5 LIG.SDT.S.8 NSELECT.W.1 PSELECT.W.1 "
    "V0.S.1 V1.S.4 M1.S.2 M1.S.4-5 M1.S.6 M5.W.2 V8.M8.EN.1 V8.M9.EN.2".split()
    + [f"M{n}.S.{k}" for n in range(4, 8) for k in (3, 4, 5)]
    + [f"M{n}.{rule}" for n in (8, 9) for rule in ("S.3", "S.6", "S.7", "S.8", "W.2", "W.3", "W.4")]
    + [f"V{n}.M{n + 1}.AUX.2" for n in range(1, 8)])

MODE_LINE = re.compile(r"^\s*(deep|flat|threads|tiles|tile_borders|no_borders)\b")
SOURCE_LINE = re.compile(r"^(\s*)source\(\$in_gds\)\s*$", re.MULTILINE)
OUTPUT_CALL = re.compile(r'\.output\(\s*"([^"]*)"\s*,?\s*(?:"([^"]*)")?')
FALSE_FLAG = re.compile(r"^([A-Z_][A-Z0-9_]*)\s*=\s*false\b")
FLAG_BLOCK = re.compile(r"^if\s+([A-Z_][A-Z0-9_]*)\s*$")


class RunFailure(Exception):
    pass


# ---------------------------------------------------------------------------
# Run-time decks
# ---------------------------------------------------------------------------

def deck_text(source):
    try:
        text = ElementTree.parse(source).getroot().findtext("text")
    except (OSError, ElementTree.ParseError) as error:
        raise RunFailure(f"cannot read the deck {source}: {error}")
    if not text or "report(" not in text:
        raise RunFailure(f"no deck text with a report() in {source}")
    return text


def mend_rule(name, description=""):
    name = name.strip()

    # One output is named by blanks, so its rule is only in the description
    if not name:
        name = description.strip()
    name = name.split(" : ")[0].strip()

    # A missing comma joins name and description into one string
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def rules_of_line(line):
    return {mend_rule(name, description) for name, description in OUTPUT_CALL.findall(line)
            if "#{" not in name}


def declared_rules(text):
    """Rules that the deck writes, leaving out blocks behind a false flag."""
    false_flags = set()
    rules = set()
    skipping = False
    for line in text.splitlines():
        if skipping:
            skipping = not re.match(r"^end\b", line)
            continue
        flag = FALSE_FLAG.match(line)
        if flag:
            false_flags.add(flag.group(1))
        block = FLAG_BLOCK.match(line)
        if block and block.group(1) in false_flags:
            skipping = True
            continue
        if not line.lstrip().startswith("#"):
            rules |= rules_of_line(line)
    return rules


def split_deck(text, whole_rules):
    """The deck less the whole-die rules, and its prologue with those rules."""
    lines = text.splitlines()
    taken = [index for index, line in enumerate(lines) if rules_of_line(line) & whole_rules]
    for index in taken:
        if rules_of_line(lines[index]) - whole_rules:
            raise RunFailure(f"deck line {index + 1} writes {sorted(rules_of_line(lines[index]))}, "
                             "which cannot be split")
    found = set().union(*(rules_of_line(lines[index]) for index in taken))
    if found != whole_rules:
        raise RunFailure(f"the deck writes no {sorted(whole_rules - found)}")
    first = next((index for index, line in enumerate(lines) if OUTPUT_CALL.search(line)), len(lines))
    windows = [line for index, line in enumerate(lines) if index not in taken]
    whole = lines[:first] + [lines[index] for index in taken]
    return "\n".join(windows), "\n".join(whole)


def write_deck(text, path):
    lines = text.splitlines()
    text = "\n".join(line for line in lines if not MODE_LINE.match(line))

    # Name the top cell, so that a spare top cell cannot stop or misdirect the run
    text, count = SOURCE_LINE.subn(r"\g<1>source($in_gds, $top_cell)", text)
    if count != 1:
        raise RunFailure(f"the deck has {count} 'source($in_gds)' lines, not one")

    with open(path, "w") as stream:
        stream.write(text + f'\nputs "{FINISHED}"\n')


# ---------------------------------------------------------------------------
# Windows
# ---------------------------------------------------------------------------

def window_grid(die, size):
    columns = max(1, math.ceil(die.width() / size - 1e-6))
    rows = max(1, math.ceil(die.height() / size - 1e-6))
    windows = []
    for row in range(rows):
        for column in range(columns):
            box = db.DBox(die.left + column * size, die.bottom + row * size,
                          min(die.left + (column + 1) * size, die.right),
                          min(die.bottom + (row + 1) * size, die.top))
            windows.append({"name": f"c{column:03d}_r{row:03d}", "column": column, "row": row, "box": box})
    return columns, rows, windows


def cut_window(layout, top, box, margin, path):
    """Every shape that touches the window and its margin, whole and flat."""
    region = box.enlarged(margin, margin).to_itype(layout.dbu)
    piece = db.Layout()
    piece.dbu = layout.dbu
    cell = piece.create_cell(top.name)
    for index in layout.layer_indexes():
        shapes = cell.shapes(piece.layer(layout.get_info(index)))
        iterator = db.RecursiveShapeIterator(layout, top, index, region, False)
        iterator.shape_flags = db.Shapes.SAll - db.Shapes.STexts
        while not iterator.at_end():
            shapes.insert(iterator.shape(), iterator.trans())
            iterator.next()
    piece.write(path)


def owner(box, die, size, columns, rows):
    """The window whose proper area holds the centre of a marker."""
    centre = box.center()
    column = min(max(int((centre.x - die.left) // size), 0), columns - 1)
    row = min(max(int((centre.y - die.bottom) // size), 0), rows - 1)
    return column, row


# ---------------------------------------------------------------------------
# KLayout runs
# ---------------------------------------------------------------------------

def run_klayout(deck, gds, top, stem, timeout, stop):
    """None when the deck ran to its end, "stopped" or the failure otherwise."""
    report, log = stem + ".lyrdb", stem + ".log"
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    argv = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"top_cell={top}",
            "-rd", f"report_file={report}"]
    start = time.time()
    with open(log, "w") as stream:
        process = subprocess.Popen(argv, stdout=stream, stderr=subprocess.STDOUT)
        while process.poll() is None:
            if stop.is_set() or time.time() - start > timeout:
                process.kill()
                process.wait()
                return "stopped" if stop.is_set() else f"timed out after {timeout:g} s"
            time.sleep(0.5)

    code = process.returncode
    with open(log, errors="replace") as stream:
        lines = [line.strip() for line in stream]
    crash = next((line for line in lines if line.startswith("ERROR: Signal number:")), None)
    if code < 0:
        return f"KLayout ended on signal {signal.Signals(-code).name}"

    # KLayout catches a fatal signal, prints it and exits with its number
    if crash:
        return f"KLayout crashed ({crash[7:]}), exit code {code}"
    if code:
        return f"KLayout exit code {code}"
    if FINISHED not in lines:
        return f"the deck stopped before its end (no '{FINISHED}' line in the log)"
    if not os.path.isfile(report) or not os.path.getsize(report):
        return "no report"
    return None


def value_box(value):
    for test, get in (("is_polygon", "polygon"), ("is_box", "box"), ("is_edge_pair", "edge_pair"),
                      ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            return getattr(value, get)().bbox()
    return None


def read_markers(report, top_name, declared):
    """Every marker of a flat run as a box in um, by rule."""
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except Exception as error:
        raise RunFailure(f"unreadable report: {error}")
    names = {category.rdb_id(): mend_rule(category.name().strip("'\""), category.description)
             for category in database.each_category()}
    markers = {}
    for item in database.each_item():
        rule = names.get(item.category_id(), "?")
        cell = database.cell_by_id(item.cell_id())
        box = db.DBox()
        for value in item.each_value():
            shape = value_box(value)
            if shape is not None:
                box += shape
        if cell is None or cell.name() != top_name or box.empty():
            where = cell.name() if cell else "no cell"
            values = "; ".join(str(value) for value in item.each_value())
            raise RunFailure(f"unparsed marker of {rule} ({where}, {values!r})")
        markers.setdefault(rule, []).append(box)
    missing = sorted(declared - set(names.values()))
    if missing:
        raise RunFailure(f"the report lacks {len(missing)} rule(s) of the deck, first {missing[0]}")
    return markers


# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

def um(box):
    return [round(value, 4) for value in (box.left, box.bottom, box.right, box.top)]


def write_summary(output, record):
    windows = record["windows"]
    whole = record["whole_die"]
    lines = [
        f"layout        {record['gds']} ({record['top']})",
        f"sha256        {record.get('gds_sha256', '')}",
        f"die           {record.get('die_size_um', '')} um",
        f"deck          {record['deck']}",
        f"KLayout       {record['klayout']}",
        f"windows       {windows['run']} of {windows['count']} run ({windows['columns']} x {windows['rows']}), "
        f"{windows['size_um']:g} um with a {windows['margin_um']:g} um margin",
        f"workers       {windows['workers']}, one KLayout thread each",
        f"window runs   {windows['seconds_min']:.0f} to {windows['seconds_max']:.0f} s, "
        f"{windows['seconds_sum'] / 60:.1f} min in all",
        f"whole die     {' '.join(whole['rules']) or 'none'}, {whole['seconds'] / 60:.1f} min",
        f"wall time     {record['wall_seconds'] / 60:.1f} min",
        "",
    ]
    if whole["rules"]:
        lines += ["The whole-die rules reach further than the margin, so they are left out of",
                  "the windows and taken from one flat run of the whole die.", ""]
    lines += ["A window marker counts only when its centre lies in the window proper, so a",
              "marker in the overlap of two windows counts once.", ""]

    if record["failures"]:
        lines += [f"FAILED ({len(record['failures'])})"] + [f"  {failure}" for failure in record["failures"]]
        lines += [""]
    lines.append(f"{'rule':<22} {'source':<10} {'class':<12} {'markers':>8}")
    for rule, entry in sorted(record["rules"].items()):
        if entry["markers"]:
            lines.append(f"{rule:<22} {entry['source']:<10} {entry['class']:<12} {entry['markers']:>8}")
    quiet = sorted(rule for rule, entry in record["rules"].items() if not entry["markers"])
    lines += ["", f"{len(quiet)} further rules have no marker."]
    for rule in record["beyond_stock_rules"]:
        lines += ["", f"{rule}, first markers (um)"] + [f"  {box}" for box in record["rules"][rule]["boxes"]]
    lines += ["", f"kit_deck: {record['verdict']}"]

    path = os.path.join(output, "summary.txt")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(output, "summary.json"), "w") as stream:
        json.dump(record, stream, indent=1)
    return path


def klayout_version():
    try:
        result = subprocess.run(["klayout", "-v"], capture_output=True, text=True, timeout=60)
        return result.stdout.strip() or result.stderr.strip()
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"unknown ({error})"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

# A stop from make becomes an interrupt, so that the threads stop their
# KLayout runs and the summary is still written
def interrupt(number, frame):
    raise KeyboardInterrupt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("--deck", default=KIT_DECK, help="KLayout macro whose text is the deck")
    parser.add_argument("--window", type=float, default=10.0, help="window size in um")
    parser.add_argument("--margin", type=float, default=1.0, help="margin around each window in um")
    parser.add_argument("--workers", type=int, default=6)
    parser.add_argument("--whole-die-rule", action="append", default=[],
                        help="run this rule flat on the whole die, not in the windows")
    parser.add_argument("--window-timeout", type=float, default=1800.0)
    parser.add_argument("--whole-die-timeout", type=float, default=14400.0)
    options = parser.parse_args()
    for number in (signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, interrupt)
    if options.margin < 1.0:
        parser.error("the margin must be at least 1 um, the reach of the deck's window rules")
    start = time.time()

    output = os.path.abspath(options.output)
    folder = os.path.join(output, "windows")
    os.makedirs(folder, exist_ok=True)
    for stale in ("summary.txt", "summary.json"):
        if os.path.exists(os.path.join(output, stale)):
            os.remove(os.path.join(output, stale))
    gds = os.path.abspath(options.gds)
    whole_rules = set(options.whole_die_rule)
    record = {
        "gds": gds, "top": options.top, "deck": os.path.abspath(options.deck), "klayout": klayout_version(),
        "windows": {"size_um": options.window, "margin_um": options.margin, "workers": options.workers,
                    "columns": 0, "rows": 0, "count": 0, "run": 0,
                    "seconds_min": 0.0, "seconds_max": 0.0, "seconds_sum": 0.0},
        "whole_die": {"rules": sorted(whole_rules), "seconds": 0.0},
        "failures": [], "rules": {}, "wall_seconds": 0.0,
    }
    stop = threading.Event()
    lock = threading.Lock()
    found = {}
    seconds = []

    def fail(where, failure):
        with lock:
            record["failures"].append(f"{where}: {failure}")
        print(f"kit_deck: FAIL {where}: {failure}", flush=True)
        stop.set()

    def run_window(window, piece, deck, declared, grid):
        try:
            begun = time.time()
            stem = os.path.join(folder, window["name"])
            failure = run_klayout(deck, piece, options.top, stem, options.window_timeout, stop)
            if failure == "stopped":
                return
            if failure:
                raise RunFailure(failure)
            markers = read_markers(stem + ".lyrdb", options.top, declared)
            os.remove(piece)
            with lock:
                for rule, boxes in markers.items():
                    kept = [box for box in boxes if owner(box, *grid) == (window["column"], window["row"])]
                    found.setdefault(rule, []).extend(kept)
                seconds.append(time.time() - begun)
                done = len(seconds)
            if done % PROGRESS_WINDOWS == 0 or done == len(grid_windows):
                print(f"kit_deck: {done} of {len(grid_windows)} windows, "
                      f"{(time.time() - start) / 60:.1f} min", flush=True)
        except Exception as error:
            fail(f"window {window['name']}", error)
        finally:
            room.release()

    def run_whole_die(deck, declared):
        try:
            begun = time.time()
            stem = os.path.join(output, "whole_die")
            failure = run_klayout(deck, gds, options.top, stem, options.whole_die_timeout, stop)
            if failure == "stopped":
                return
            if failure:
                raise RunFailure(failure)
            markers = read_markers(stem + ".lyrdb", options.top, declared)
            with lock:
                for rule, boxes in markers.items():
                    found.setdefault(rule, []).extend(boxes)
            record["whole_die"]["seconds"] = round(time.time() - begun, 1)
            print(f"kit_deck: whole die done, {record['whole_die']['seconds'] / 60:.1f} min", flush=True)
        except Exception as error:
            fail("whole die", error)

    grid_windows = []
    room = threading.BoundedSemaphore(2 * options.workers)
    try:
        # Layout
        if not os.path.isfile(gds):
            raise RunFailure(f"no layout {gds}")
        layout = db.Layout()
        try:
            layout.read(gds)
        except Exception as error:
            raise RunFailure(f"cannot read {gds}: {error}")
        top = layout.cell(options.top)
        if top is None:
            raise RunFailure(f"no cell {options.top} in {gds}")
        die = top.dbbox()
        record["die_um"] = um(die)
        record["die_size_um"] = f"{die.width():.3f} x {die.height():.3f}"
        with open(gds, "rb") as stream:
            record["gds_sha256"] = hashlib.sha256(stream.read()).hexdigest()

        # Decks
        window_text, whole_text = split_deck(deck_text(options.deck), whole_rules)
        window_deck = os.path.join(output, "window.drc")
        whole_deck = os.path.join(output, "whole_die.drc")
        write_deck(window_text, window_deck)
        write_deck(whole_text, whole_deck)
        window_declared = declared_rules(window_text)
        whole_declared = declared_rules(whole_text) & whole_rules
        for rule in window_declared | whole_declared:
            record["rules"][rule] = {"source": "whole die" if rule in whole_rules else "windows"}

        columns, rows, grid_windows = window_grid(die, options.window)
        grid = (die, options.window, columns, rows)
        record["windows"].update(columns=columns, rows=rows, count=len(grid_windows))
        print(f"kit_deck: {len(grid_windows)} windows ({columns} x {rows}) of {options.window:g} um, "
              f"margin {options.margin:g} um, {options.workers} workers, whole die: "
              f"{' '.join(sorted(whole_rules)) or 'none'}", flush=True)

        # Whole die beside the windows
        with concurrent.futures.ThreadPoolExecutor(1) as whole_pool, \
                concurrent.futures.ThreadPoolExecutor(options.workers) as window_pool:
            try:
                futures = [whole_pool.submit(run_whole_die, whole_deck, whole_declared)] if whole_rules else []

                # The cut runs ahead of the pool by at most two windows a worker
                for window in grid_windows:
                    room.acquire()
                    if stop.is_set():
                        room.release()
                        break
                    piece = os.path.join(folder, window["name"] + ".gds")
                    cut_window(layout, top, window["box"], options.margin, piece)
                    futures.append(window_pool.submit(run_window, window, piece, window_deck,
                                                      window_declared, grid))
                concurrent.futures.wait(futures)
            except KeyboardInterrupt:
                fail("run", "interrupted")
    except RunFailure as error:
        fail("input", error)

    # Rules
    for rule, entry in record["rules"].items():
        boxes = sorted(found.get(rule, []), key=lambda box: (box.left, box.bottom, box.right, box.top))
        entry["class"] = "stock" if rule in STOCK else "beyond stock"
        entry["markers"] = len(boxes)
        entry["boxes"] = [um(box) for box in boxes[:LISTED_MARKERS]]
    strays = sorted(set(found) - set(record["rules"]))
    for rule in strays:
        fail("report", f"markers of {rule}, which the deck does not declare")

    record["windows"].update(run=len(seconds), seconds_sum=round(sum(seconds), 1),
                             seconds_min=round(min(seconds, default=0.0), 1),
                             seconds_max=round(max(seconds, default=0.0), 1))
    if not record["failures"] and len(seconds) != len(grid_windows):
        fail("run", f"{len(grid_windows) - len(seconds)} windows have no result")
    beyond = sorted(rule for rule, entry in record["rules"].items()
                    if entry["class"] == "beyond stock" and entry["markers"])
    record["beyond_stock_rules"] = beyond
    record["stock_rules"] = sorted(rule for rule, entry in record["rules"].items()
                                   if entry["class"] == "stock" and entry["markers"])
    if record["failures"]:
        record["verdict"] = "FAIL (a run failed, so the layout was not judged)"
    elif beyond:
        record["verdict"] = f"FAIL ({len(beyond)} rule(s) beyond stock)"
    else:
        record["verdict"] = "PASS (stock rules only)"
    record["wall_seconds"] = round(time.time() - start, 1)
    path = write_summary(output, record)

    print(f"kit_deck: {len(seconds)} of {len(grid_windows)} windows, {len(beyond)} rule(s) beyond stock, "
          f"{len(record['stock_rules'])} stock rule(s) with markers, {record['wall_seconds'] / 60:.1f} min, "
          f"summary {path}")
    print(f"kit_deck: {record['verdict']}")
    if record["failures"]:
        return 2
    return 1 if beyond else 0


if __name__ == "__main__":
    sys.exit(main())
