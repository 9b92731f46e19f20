#!/usr/bin/env python3
# ===========================================================================
# check_lef.py : hand-off LEF abstract against the routed layout
# ===========================================================================

# Seen to fail on a bad input: runs/own_checks_seen_failing.rst, section 8.

import argparse
import re
import sys
from pathlib import Path

EDGES = ("west", "east", "south", "north")
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------

def parse_lef(path, unit):
    def dbu(text):
        return round(float(text) * unit)

    macro = None
    context = ["top"]
    pin = None
    layer = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        key = words[0]
        where = context[-1]

        def fail():
            raise ParseError(f"{path.name} line {number}: unparsed in {where}: {line}")

        if where == "top":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if key == "UNITS":
                context.append("units")
            elif key == "VIA" and len(words) == 2:
                context.append("via")
            elif key == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise ParseError(f"{path.name} line {number}: a second MACRO")
                macro = {"name": words[1], "size": None, "class": None, "foreign": None,
                         "pins": {}, "obs": {}}
                context.append("macro")
            elif line == "END LIBRARY":
                context.append("ended")
            else:
                fail()
        elif where == "ended":
            fail()
        elif where == "units":
            if key == "DATABASE" and words[1] == "MICRONS":
                if int(words[2]) != unit:
                    raise ParseError(f"{path.name}: {words[2]} database units, layout has {unit}")
            elif line == "END UNITS":
                context.pop()
            else:
                fail()
        elif where == "via":
            if key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                       "ORIGIN", "OFFSET", "PATTERN", "LAYER", "RECT", "RESISTANCE"):
                continue
            if key == "END" and len(words) == 2:
                context.pop()
            else:
                fail()
        elif where == "macro":
            if key == "FOREIGN":
                macro["foreign"] = words[1]
            elif key == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (dbu(words[1]), dbu(words[3]))
            elif key in ("ORIGIN", "SYMMETRY", "SITE"):
                if key == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
                    raise ParseError(f"{path.name} line {number}: origin is not 0 0")
            elif key == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": None, "rects": set(), "vias": 0}
                if words[1] in macro["pins"]:
                    raise ParseError(f"{path.name} line {number}: pin {words[1]} twice")
                macro["pins"][words[1]] = pin
                context.append("pin")
            elif key == "OBS" and len(words) == 1:
                layer = None
                context.append("obs")
            elif key == "END" and len(words) == 2 and words[1] == macro["name"]:
                context.pop()
            else:
                fail()
        elif where == "pin":
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "SHAPE":
                continue
            elif key == "PORT" and len(words) == 1:
                layer = None
                context.append("port")
            elif key == "END" and len(words) == 2:
                context.pop()
            else:
                fail()
        elif where in ("port", "obs"):
            if key == "LAYER" and len(words) == 2:
                layer = words[1]
            elif key == "RECT" and len(words) == 5 and layer is not None:
                x0, y0, x1, y1 = (dbu(word) for word in words[1:])
                rect = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if where == "port":
                    pin["rects"].add(rect)
                else:
                    macro["obs"].setdefault(layer, []).append(rect[1:])
            elif key == "VIA" and len(words) == 4 and where == "port":
                pin["vias"] += 1
            elif line == "END":
                context.pop()
            else:
                fail()
    if context != ["top", "ended"]:
        raise ParseError(f"{path.name}: ends inside {context[-1]}, without END LIBRARY")
    if macro is None:
        raise ParseError(f"{path.name}: no MACRO")
    return macro


# ---------------------------------------------------------------------------
# DEF of the layout
# ---------------------------------------------------------------------------

def parse_def(path):
    unit = None
    die = None
    pins = {}
    blockages = []
    section = None
    statement = []
    with path.open() as source:
        for number, raw in enumerate(source, 1):
            line = raw.strip()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    unit = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif re.match(r"^(PINS|BLOCKAGES) \d+ ;$", line):
                    section = line.split()[0]
                elif line.startswith(("COMPONENTS", "NETS")):
                    continue
                continue
            if line == f"END {section}":
                if statement:
                    raise ParseError(f"{path.name} line {number}: statement left open")
                section = None
                continue
            statement.append(line)
            if not line.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "PINS":
                name, pin = def_pin(text, path, number)
                pins[name] = pin
            else:
                match = re.match(r"^- (?:LAYER (\S+)|PLACEMENT)(?: \+ \S+(?: \S+)?)* RECT "
                                 r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text)
                if not match:
                    raise ParseError(f"{path.name} line {number}: unparsed blockage: {text}")
                layer, *corner = match.groups()
                x0, y0, x1, y1 = (int(value) for value in corner)
                blockages.append((layer or "PLACEMENT", min(x0, x1), min(y0, y1),
                                  max(x0, x1), max(y0, y1)))
    if unit is None or die is None:
        raise ParseError(f"{path.name}: no UNITS or DIEAREA")
    return unit, die, pins, blockages


def def_pin(text, path, number):
    parts = [part.strip() for part in text.rstrip(";").split("+")]
    head = parts[0].split()
    if len(head) != 2 or head[0] != "-":
        raise ParseError(f"{path.name} line {number}: unparsed pin: {text}")
    pin = {"direction": None, "use": None, "rects": set()}
    shapes = []
    for part in parts[1:]:
        words = part.split()
        if words[0] in ("NET", "SPECIAL"):
            continue
        if words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "PORT":
            shapes.append([])
        elif words[0] == "LAYER":
            match = re.match(r"^LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", part)
            if not match:
                raise ParseError(f"{path.name} line {number}: unparsed pin shape: {part}")
            if not shapes:
                shapes.append([])
            shapes[-1].append((match.group(1), *(int(value) for value in match.groups()[1:])))
        elif words[0] in ("FIXED", "PLACED", "COVER"):
            match = re.match(r"^\S+ \( (-?\d+) (-?\d+) \) (\S+)$", part)
            if not match or match.group(3) not in ORIENT or not shapes:
                raise ParseError(f"{path.name} line {number}: unparsed pin place: {part}")
            x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
            for layer, x0, y0, x1, y1 in shapes[-1]:
                ax, ay = ORIENT[orient](x0, y0)
                bx, by = ORIENT[orient](x1, y1)
                pin["rects"].add((layer, x + min(ax, bx), y + min(ay, by),
                                  x + max(ax, bx), y + max(ay, by)))
        else:
            raise ParseError(f"{path.name} line {number}: unparsed pin field: {part}")
    return head[1], pin


def tech_layers(path):
    layers = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and name is not None:
            layers[name] = words[1].rstrip(";")
        elif len(words) == 2 and words[0] == "END" and words[1] == name:
            name = None
    return layers


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def edges_touched(rect, die):
    _, x0, y0, x1, y1 = rect
    touched = set()
    if x0 == die[0]:
        touched.add("west")
    if x1 == die[2]:
        touched.add("east")
    if y0 == die[1]:
        touched.add("south")
    if y1 == die[3]:
        touched.add("north")
    return touched


def covered(box, rects):
    return any(r[0] <= box[0] and r[1] <= box[1] and r[2] >= box[2] and r[3] >= box[3]
               for r in rects)


def compare(macro, design, unit, die, pins, blockages, layers, side, every_layer):
    problems = []
    size = (die[2] - die[0], die[3] - die[1])
    print(f"lef: {macro['name']} size {macro['size'][0] / unit:.3f} x {macro['size'][1] / unit:.3f} um, "
          f"layout {size[0] / unit:.3f} x {size[1] / unit:.3f} um")
    if macro["name"] != design:
        problems.append(f"macro is {macro['name']}, not {design}")
    if macro["size"] != size:
        problems.append("size differs from the die")
    if macro["class"] != "BLOCK":
        problems.append(f"class {macro['class']}")

    # Pins: the layout's on the same layers and shapes; supply pins extra
    signal_uses = {"SIGNAL", "CLOCK"}
    missing = sorted(set(pins) - set(macro["pins"]))
    for name in missing:
        problems.append(f"pin {name} is in the layout only")
    for name, pin in sorted(macro["pins"].items()):
        if name not in pins:
            if pin["use"] not in ("POWER", "GROUND"):
                problems.append(f"pin {name} is in the LEF only")
            continue
        layout = pins[name]
        if pin["direction"] != layout["direction"]:
            problems.append(f"pin {name} is {pin['direction']}, layout {layout['direction']}")
        if pin["use"] in signal_uses and pin["rects"] != layout["rects"]:
            problems.append(f"pin {name} shapes {sorted(pin['rects'])} against layout "
                            f"{sorted(layout['rects'])}")
        elif pin["use"] not in signal_uses and not layout["rects"] <= pin["rects"]:
            problems.append(f"supply pin {name} lacks layout shapes")

    supply = {pin["use"] for pin in macro["pins"].values()} & {"POWER", "GROUND"}
    if supply != {"POWER", "GROUND"}:
        problems.append(f"supply pins: {sorted(supply) or 'none'}")

    # Sides and layers of the signal pins
    sides = {}
    pin_layers = {}
    for name, pin in macro["pins"].items():
        if pin["use"] not in signal_uses:
            continue
        if not pin["rects"]:
            problems.append(f"pin {name} has no shape")
        for rect in pin["rects"]:
            pin_layers[rect[0]] = pin_layers.get(rect[0], 0) + 1
            touched = edges_touched(rect, die)
            for edge in touched or {"inside"}:
                sides[edge] = sides.get(edge, 0) + 1
            if touched != {side}:
                problems.append(f"pin {name} shape on {sorted(touched) or 'no edge'}, not {side} alone")
    signal_count = sum(1 for pin in macro["pins"].values() if pin["use"] in signal_uses)
    print(f"lef: {signal_count} signal pins, {len(macro['pins']) - signal_count} supply pins, "
          f"shapes by edge {dict(sorted(sides.items()))}, by layer {dict(sorted(pin_layers.items()))}")

    # Obstructions: every layout blockage carried on its layer
    routed = sorted(layer for layer, kind in layers.items() if kind in ("ROUTING", "CUT"))
    obs_layers = sorted(macro["obs"])
    print(f"lef: obstructions on {len(obs_layers)} layers: {' '.join(obs_layers)}")
    layout_blocked = {}
    for layer, *box in blockages:
        if layer == "PLACEMENT":
            continue
        layout_blocked.setdefault(layer, []).append(tuple(box))
        if not covered(box, macro["obs"].get(layer, [])):
            problems.append(f"layout blockage on {layer} {box} is not an obstruction in the LEF")
    if every_layer:
        boxes = {box for found in layout_blocked.values() for box in found}
        if not boxes:
            problems.append("the layout has no blockage to carry on every layer")
        for box in sorted(boxes):
            absent = [layer for layer in routed if not covered(box, macro["obs"].get(layer, []))]
            lacking = [layer for layer in routed if box not in layout_blocked.get(layer, [])]
            print(f"lef: blockage {[value / unit for value in box]} um: "
                  f"on {len(routed) - len(absent)} of {len(routed)} routing and cut layers in the LEF")
            if absent:
                problems.append(f"blockage {box} missing from the LEF on {' '.join(absent)}")
            if lacking:
                problems.append(f"blockage {box} missing from the layout on {' '.join(lacking)}")
            for name, pin in macro["pins"].items():
                for rect in pin["rects"]:
                    if rect[1] < box[2] and rect[3] > box[0] and rect[2] < box[3] and rect[4] > box[1]:
                        problems.append(f"pin {name} lies in the blockage {box}")
    elif not obs_layers:
        problems.append("no obstructions")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--side", required=True, choices=EDGES)
    parser.add_argument("--every-layer", action="store_true",
                        help="each layout blockage must stand on every routing and cut layer")
    args = parser.parse_args()

    try:
        for path in (args.lef, args.layout, args.tech_lef):
            if not path.is_file():
                raise ParseError(f"missing input {path}")
        layers = tech_layers(args.tech_lef)
        if not layers:
            raise ParseError(f"no layers in {args.tech_lef}")
        unit, die, pins, blockages = parse_def(args.layout)
        macro = parse_lef(args.lef, unit)
        problems = compare(macro, args.design, unit, die, pins, blockages, layers,
                           args.side, args.every_layer)
    except (ParseError, ValueError, IndexError) as error:
        print(f"lef: {error}")
        print(f"LEF FAIL: {args.design}: could not be read")
        sys.exit(1)
    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        print(f"LEF FAIL: {args.design}: {len(problems)} problems")
        sys.exit(1)
    print(f"LEF PASS: {args.design}")


if __name__ == "__main__":
    main()
