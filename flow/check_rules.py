# ===========================================================================
# check_rules.py : floorplan and scan rules of a placed level
# ===========================================================================

# Run as: openroad -python -no_splash -exit flow/check_rules.py LEVEL DATABASE [FLOW]
# LEVEL is icp_tile or icp_top. The flow settings are read from the Tcl
# scripts in FLOW/common and FLOW/tile or FLOW/top (FLOW defaults to flow).

import glob
import os
import re
import sys

try:
    import odb
except ImportError:
    print("check_rules: FAIL: no odb module; run under openroad -python")
    sys.exit(2)


# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Utilization of the placed tile is held at 52% with 2 points either way.
# The outline is drawn from the synthesized area and moves only at RTL
# freeze, while placement buffering and later RTL changes shift the cell
# area by a few percent. The clock tree and hold repair add more after
# placement, so a later database reads higher.
TILE_UTILIZATION = 52.0
TILE_UTILIZATION_TOLERANCE = 2.0

TILE_PIN_SPAN_UM = 90.0
TILE_CHAINS = 4
TOP_SCAN_PORTS = 20
TOP_PIN_LAYER = "M6"
CHANNEL_LIMIT_UM = 12.0
DIE_ASPECT = (2.15, 2.25)
NOTCH_SHARE = 0.2
NOTCH_SHARE_TOLERANCE = 0.005
MIN_HALO_UM = 1.0

SIGNAL_TOP_LAYER = {"icp_tile": "M5", "icp_top": "M7"}
FLOW_FOLDER = {"icp_tile": "tile", "icp_top": "top"}
TILE_ORIENTATION = {
    "u_tile_nw": "R0",
    "u_tile_ne": "R0",
    "u_tile_sw": "MX",
    "u_tile_se": "MX",
}

SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
ASYNC_FLOP = re.compile(r"^(DFFASR|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
TRANSPARENT = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


# ---------------------------------------------------------------------------
# Reporting
# ---------------------------------------------------------------------------

results = []


def rule(name, passed, figure):
    results.append(passed)
    print("%-4s  %-22s %s" % ("PASS" if passed else "FAIL", name, figure))


def um(value):
    return value / dbu


def layer_level(name):
    layer = tech.findLayer(name)
    if layer is None:
        raise RuntimeError("no layer %s in the technology" % name)
    return layer.getRoutingLevel()


# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

def read_settings(level, flow):
    folders = [os.path.join(flow, "common"), os.path.join(flow, FLOW_FOLDER[level])]
    files = []
    for folder in folders:
        files += sorted(glob.glob(os.path.join(folder, "*.tcl")))
    if not files:
        raise RuntimeError("no flow scripts in %s" % " or ".join(folders))
    text = ""
    for path in files:
        with open(path) as handle:
            text += handle.read() + "\n"

    # comments out, continuation lines joined
    text = re.sub(r"\\\n\s*", " ", text)
    lines = [line for line in text.splitlines() if not line.lstrip().startswith("#")]
    text = "\n".join(lines)

    # Plain values of "set NAME VALUE", for arguments given as $NAME
    values = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+([^\s;\[\]{}]+)\s*$", text, re.M):
        values[match.group(1)] = match.group(2)

    def resolve(word):
        if word.startswith("$"):
            return values.get(word[1:].strip("{}"), word)
        return word

    settings = {"files": files, "signal_layers": [], "halos": []}
    for match in re.finditer(r"set_routing_layers[^\n]*-signal\s+\{?\s*(\S+?)\s*\}?(\s|$)", text):
        span = resolve(match.group(1))
        settings["signal_layers"].append(span.split("-")[-1])
    # Placement keep-outs: tap and row halos, and the macro placer's halo.
    # A power grid's -halo is not one.
    for line in text.splitlines():
        if not re.match(r"\s*(tapcell|cut_rows|rtl_macro_placer|macro_placement)\b", line):
            continue
        for match in re.finditer(r"-halo_(width|height)(_[xy])?\s+(\S+)", line):
            value = resolve(match.group(3))
            try:
                settings["halos"].append(float(value))
            except ValueError:
                raise RuntimeError("halo %s in the flow settings is not a number" % value)
    return settings


# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------

def macros(master_name=None):
    found = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if master_name is None or master.getName() == master_name:
            found.append(inst)
    return found


def standard_cells():
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()]


def check_utilization():
    cell_area = 0
    for inst in standard_cells():
        if not inst.isPlaced():
            rule("utilization", False, "%s is not placed" % inst.getName())
            return
        master = inst.getMaster()
        cell_area += master.getWidth() * master.getHeight()
    row_area = 0
    for row in block.getRows():
        box = row.getBBox()
        row_area += box.dx() * box.dy()
    if row_area == 0:
        rule("utilization", False, "no placement rows")
        return
    value = 100.0 * cell_area / row_area
    low = TILE_UTILIZATION - TILE_UTILIZATION_TOLERANCE
    high = TILE_UTILIZATION + TILE_UTILIZATION_TOLERANCE
    rule("utilization", low <= value <= high,
         "%.1f%% of %.0f um2 of rows (target %.0f +- %.0f)"
         % (value, row_area / dbu / dbu, TILE_UTILIZATION, TILE_UTILIZATION_TOLERANCE))


def clearance(box, other):
    dx = max(other.xMin() - box.xMax(), box.xMin() - other.xMax(), 0)
    dy = max(other.yMin() - box.yMax(), box.yMin() - other.yMax(), 0)
    return max(dx, dy)


def check_keepout(settings):
    if not settings["halos"]:
        rule("macro keep-out", False, "no halo setting in %s" % ", ".join(settings["files"]))
        return
    halo = min(settings["halos"])
    if halo < MIN_HALO_UM:
        rule("macro keep-out", False, "flow halo %.2f um is under %.2f um" % (halo, MIN_HALO_UM))
        return
    limit = int(round(halo * dbu))
    window = limit + int(5 * dbu)
    worst = None
    worst_name = ""
    cells = [inst.getBBox() for inst in standard_cells() if inst.isPlaced()]
    rows = [row.getBBox() for row in block.getRows()]
    blocks = macros()
    if not blocks:
        rule("macro keep-out", False, "no macro in the database")
        return
    for inst in blocks:
        box = inst.getBBox()
        for other in cells + rows:
            if other.xMin() > box.xMax() + window or other.xMax() < box.xMin() - window:
                continue
            if other.yMin() > box.yMax() + window or other.yMax() < box.yMin() - window:
                continue
            gap = clearance(box, other)
            if worst is None or gap < worst:
                worst = gap
                worst_name = inst.getName()
    if worst is None:
        rule("macro keep-out", True,
             "%d macros, nothing within %.2f um of them (halo %.2f um)"
             % (len(blocks), um(window), halo))
        return
    rule("macro keep-out", worst >= limit - 1,
         "%d macros, nearest row or cell %.3f um from %s (halo %.2f um)"
         % (len(blocks), um(worst), worst_name, halo))


def signal_bterms():
    return [bterm for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND")]


def check_tile_pins():
    die = block.getDieArea()
    off_edge = []
    far = []
    unplaced = []
    east_end = 0
    for bterm in signal_bterms():
        pins = bterm.getBPins()
        if not pins:
            unplaced.append(bterm.getName())
            continue
        for pin in pins:
            box = pin.getBBox()
            if box.yMin() != die.yMin():
                off_edge.append(bterm.getName())
            span = box.xMax() - die.xMin()
            east_end = max(east_end, span)
            if span > TILE_PIN_SPAN_UM * dbu:
                far.append(bterm.getName())
    rule("pins on south edge", not off_edge and not unplaced,
         "%d ports, %d off the south edge%s, %d unplaced"
         % (len(signal_bterms()), len(off_edge), sample(off_edge), len(unplaced)))
    rule("pin span", not far,
         "east end of the pins at %.3f um from the west end (limit %.0f)%s"
         % (um(east_end), TILE_PIN_SPAN_UM, sample(far)))


def check_top_pins():
    die = block.getDieArea()
    off_edge = []
    other_layer = []
    unplaced = []
    for bterm in signal_bterms():
        pins = bterm.getBPins()
        if not pins:
            unplaced.append(bterm.getName())
            continue
        for pin in pins:
            box = pin.getBBox()
            if box.xMin() != die.xMin():
                off_edge.append(bterm.getName())
            for shape in pin.getBoxes():
                if shape.getTechLayer().getName() != TOP_PIN_LAYER:
                    other_layer.append(bterm.getName())
    rule("pins on west edge", not off_edge and not unplaced,
         "%d ports, %d off the west edge%s, %d unplaced"
         % (len(signal_bterms()), len(off_edge), sample(off_edge), len(unplaced)))
    rule("pin layer", not other_layer,
         "%d ports off %s%s" % (len(other_layer), TOP_PIN_LAYER, sample(other_layer)))


def sample(names):
    if not names:
        return ""
    return " (" + ", ".join(sorted(set(names))[:4]) + ")"


def check_facing_pairs(label, insts, axis):
    # Macros sharing a row (axis x) or a column pair (axis y): sorted west to
    # east, each pair is a mirrored left macro and a plain right one.
    if not insts or len(insts) % 2:
        rule(label, False, "%d macros, an even count is needed" % len(insts))
        return
    ordered = sorted(insts, key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
    wrong = []
    if axis == "x":
        rows = set(inst.getBBox().yMin() for inst in insts)
        if len(rows) != 1:
            wrong.append("%d rows" % len(rows))
        for index, inst in enumerate(ordered):
            expected = "MY" if index % 2 == 0 else "R0"
            if inst.getOrient() != expected:
                wrong.append("%s %s" % (inst.getName(), inst.getOrient()))
        gaps = []
        for index in range(0, len(ordered), 2):
            gaps.append(ordered[index + 1].getBBox().xMin() - ordered[index].getBBox().xMax())
        figure = "%d in one row, pin channels %.2f to %.2f um" % (
            len(insts), um(min(gaps)), um(max(gaps)))
    else:
        columns = sorted(set(inst.getBBox().xMin() for inst in insts))
        if len(columns) != 2:
            wrong.append("%d columns" % len(columns))
        for inst in insts:
            expected = "MY" if inst.getBBox().xMin() == columns[0] else "R0"
            if inst.getOrient() != expected:
                wrong.append("%s %s" % (inst.getName(), inst.getOrient()))
        figure = "%d in two columns" % len(insts)
        if len(columns) == 2:
            left = [inst for inst in insts if inst.getBBox().xMin() == columns[0]]
            figure += ", channel %.2f um" % um(columns[1] - left[0].getBBox().xMax())
    rule(label, not wrong, figure + ("; wrong: " + ", ".join(wrong) if wrong else ""))


def check_tile_orientation():
    banks = macros("fakeram_256x64")
    if len(banks) != 8:
        rule("bank orientation", False, "%d banks, 8 expected" % len(banks))
        return
    check_facing_pairs("bank orientation", banks, "x")
    die = block.getDieArea()
    top = max(inst.getBBox().yMax() for inst in banks)
    rule("bank row at north", um(die.yMax() - top) < 5.0,
         "bank row %.2f um below the north edge" % um(die.yMax() - top))


def check_top_orientation():
    rams = macros("fakeram_256x128")
    if len(rams) != 4:
        rule("scan RAM orientation", False, "%d scan RAMs, 4 expected" % len(rams))
    else:
        check_facing_pairs("scan RAM orientation", rams, "y")
    wrong = []
    tiles = {inst.getName(): inst for inst in macros("icp_tile")}
    for name, expected in TILE_ORIENTATION.items():
        inst = tiles.get(name)
        if inst is None:
            wrong.append("%s missing" % name)
        elif inst.getOrient() != expected:
            wrong.append("%s %s" % (name, inst.getOrient()))
    if not wrong:
        if tiles["u_tile_nw"].getBBox().yMin() <= tiles["u_tile_sw"].getBBox().yMax():
            wrong.append("north tiles not above south tiles")
    rule("tile orientation", not wrong,
         "%d tiles%s" % (len(tiles), "; wrong: " + ", ".join(wrong) if wrong else ", R0 north, MX south"))


def check_outline():
    die = block.getDieArea()
    width, height = um(die.dx()), um(die.dy())
    aspect = width / height
    rule("die aspect", DIE_ASPECT[0] <= aspect <= DIE_ASPECT[1],
         "%.3f x %.3f um, %.3f:1 (limits %.2f to %.2f)"
         % (width, height, aspect, DIE_ASPECT[0], DIE_ASPECT[1]))

    # The notch is the hard blockage that meets the middle of the east edge
    notches = [blockage.getBBox() for blockage in block.getBlockages()
               if not blockage.isSoft() and blockage.getBBox().xMax() >= die.xMax()
               and blockage.getBBox().yMin() > die.yMin()
               and blockage.getBBox().yMax() < die.yMax()]
    if len(notches) != 1:
        rule("notch", False, "%d hard blockages on the east edge, 1 expected" % len(notches))
        return
    notch = notches[0]
    depth = um(notch.xMax() - notch.xMin()) / width
    tall = um(notch.yMax() - notch.yMin()) / height
    centre = um(notch.yMin() + notch.yMax() - die.yMin() - die.yMax()) / 2
    low = NOTCH_SHARE - NOTCH_SHARE_TOLERANCE
    high = NOTCH_SHARE + NOTCH_SHARE_TOLERANCE
    rule("notch", low <= depth <= high and low <= tall <= high and abs(centre) <= 1.0,
         "%.3f x %.3f um, %.3f of the width and %.3f of the height, centre %+.2f um "
         "off the middle (limits %.3f to %.3f, 1 um)"
         % (um(notch.xMax() - notch.xMin()), um(notch.yMax() - notch.yMin()), depth, tall,
            centre, low, high))


def check_channels():
    tiles = {inst.getName(): inst.getBBox() for inst in macros("icp_tile")}
    if len(tiles) != 4:
        rule("tile channels", False, "%d tiles, 4 expected" % len(tiles))
        return
    west_east = max(tiles["u_tile_ne"].xMin() - tiles["u_tile_nw"].xMax(),
                    tiles["u_tile_se"].xMin() - tiles["u_tile_sw"].xMax())
    rule("west-east channel", um(west_east) <= CHANNEL_LIMIT_UM,
         "%.3f um (limit %.0f)" % (um(west_east), CHANNEL_LIMIT_UM))

    # The spine between the tile rows must hold cells along its length, so
    # that no empty band in it is wider than a plain channel.
    bottom = max(tiles["u_tile_sw"].yMax(), tiles["u_tile_se"].yMax())
    top = min(tiles["u_tile_nw"].yMin(), tiles["u_tile_ne"].yMin())
    if top <= bottom:
        rule("spine empty span", False, "the tile rows overlap by %.2f um" % um(bottom - top))
        return
    # The spine ends at the notch, which stands in its middle; the rows
    # that run on above and below the notch are not part of it
    west = min(box.xMin() for box in tiles.values())
    east = max(box.xMax() for box in tiles.values())
    middle = (bottom + top) // 2
    for obstruction in block.getBlockages():
        box = obstruction.getBBox()
        if box.yMin() <= middle <= box.yMax():
            east = min(east, box.xMin())
    placed = [inst.getBBox() for inst in standard_cells()
              if inst.isPlaced() and not inst.getMaster().isEndCap()
              and not inst.getMaster().getName().startswith("TAPCELL")]
    if not placed:
        rule("spine empty span", False, "no placed cells")
        return
    band = int(dbu)
    step = int(dbu)
    widest = 0
    widest_x = west
    x = west
    while x < east:
        spans = sorted((max(box.yMin(), bottom), min(box.yMax(), top)) for box in placed
                       if box.xMax() >= x - band and box.xMin() <= x + band
                       and box.yMax() > bottom and box.yMin() < top)
        reach = bottom
        gap = 0
        for low, high in spans:
            gap = max(gap, low - reach)
            reach = max(reach, high)
        gap = max(gap, top - reach)
        if gap > widest:
            widest = gap
            widest_x = x
        x += step
    rule("spine empty span", um(widest) <= CHANNEL_LIMIT_UM,
         "widest empty span %.2f um at x %.1f (limit %.0f)"
         % (um(widest), um(widest_x), CHANNEL_LIMIT_UM))


def check_routing_layers(level, settings):
    limit = SIGNAL_TOP_LAYER[level]
    limit_level = layer_level(limit)
    if not settings["signal_layers"]:
        rule("routing layers", False, "no set_routing_layers -signal in %s"
             % ", ".join(settings["files"]))
        return
    highest = max(settings["signal_layers"], key=layer_level)
    problems = []
    if layer_level(highest) > limit_level:
        problems.append("setting up to %s" % highest)
    pin_top = 0
    for bterm in signal_bterms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                pin_top = max(pin_top, shape.getTechLayer().getRoutingLevel())
    if pin_top > limit_level:
        problems.append("pins up to level %d" % pin_top)
    routed = 0
    wire_top = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            routed += 1
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > wire_top:
                    wire_top = layer.getRoutingLevel()
        for guide in net.getGuides():
            wire_top = max(wire_top, guide.getLayer().getRoutingLevel())
    if wire_top > limit_level:
        problems.append("signal wires or guides up to level %d" % wire_top)
    figure = "setting %s, pins to level %d, %d routed nets" % (highest, pin_top, routed)
    if wire_top:
        figure += " to level %d" % wire_top
    rule("routing layers", not problems,
         "%s (limit %s)%s" % (figure, limit, "; " + ", ".join(problems) if problems else ""))


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

def output_iterms(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]


def input_iterm(inst, name):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == name:
            return iterm
    return None


def chain_successors(net, seen):
    # Scan inputs and scan outputs reached from a net, through buffers and
    # inverters (chains invert at each SDFH, and repair adds hold buffers)
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(("port", bterm))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.isBlock() and pin.startswith("scan_in"):
            found.append(("block", iterm))
        elif SCAN_FLOP.match(master.getName()) and pin == "SI":
            found.append(("flop", inst))
        elif TRANSPARENT.match(master.getName()):
            for output in output_iterms(inst):
                found += chain_successors(output.getNet(), seen)
    return found


def clock_root(iterm, depth=0):
    # Port that a clock pin hangs from, through buffers and clock gates
    net = iterm.getNet() if iterm is not None else None
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    driver = net.getFirstOutput()
    if driver is None:
        return None
    inst = driver.getInst()
    name = inst.getMaster().getName()
    if CLOCK_GATE.match(name):
        return clock_root(input_iterm(inst, "CLK"), depth + 1)
    if TRANSPARENT.match(name):
        for candidate in inst.getITerms():
            if candidate.isInputSignal():
                return clock_root(candidate, depth + 1)
    return "%s/%s" % (inst.getName(), driver.getMTerm().getName())


def trace_chain(port):
    # Returns (elements, clocks, end port name, problem)
    elements = []
    clocks = set()
    seen = set()
    net = port.getNet()
    while True:
        found = chain_successors(net, seen)
        if not found:
            return elements, clocks, None, "broken after %d elements" % len(elements)
        if len(found) > 1:
            return elements, clocks, None, "forks after %d elements" % len(elements)
        kind, item = found[0]
        if kind == "port":
            return elements, clocks, item.getName(), None
        if kind == "flop":
            elements.append(("flop", item.getName()))
            clocks.add(clock_root(input_iterm(item, "CLK")))
            outputs = output_iterms(item)
            net = outputs[0].getNet() if outputs else None
        else:
            inst = item.getInst()
            chain = item.getMTerm().getName().replace("scan_in", "scan_out")
            elements.append(("block", "%s/%s" % (inst.getName(), item.getMTerm().getName())))
            clocks.add(clock_root(input_iterm(inst, "clk")))
            exit_iterm = input_iterm(inst, chain)
            net = exit_iterm.getNet() if exit_iterm is not None else None


def check_scan(level):
    expected = TILE_CHAINS if level == "icp_tile" else TOP_SCAN_PORTS
    inputs = sorted((bterm for bterm in block.getBTerms()
                     if re.match(r"^scan_in\[\d+\]$", bterm.getName())),
                    key=lambda bterm: int(re.search(r"\d+", bterm.getName()).group()))
    outputs = [bterm for bterm in block.getBTerms()
               if re.match(r"^scan_out\[\d+\]$", bterm.getName())]
    rule("scan ports", len(inputs) == expected and len(outputs) == expected,
         "%d scan_in, %d scan_out (expected %d each)" % (len(inputs), len(outputs), expected))

    on_chain = set()
    lengths = []
    problems = []
    for bterm in inputs:
        index = re.search(r"\d+", bterm.getName()).group()
        elements, clocks, end, problem = trace_chain(bterm)
        on_chain.update(name for kind, name in elements if kind == "flop")
        lengths.append(len(elements))
        if problem:
            problems.append("chain %s %s" % (index, problem))
        elif end != "scan_out[%s]" % index:
            problems.append("chain %s ends at %s" % (index, end))
        elif not elements:
            problems.append("chain %s is empty" % index)
        elif len(clocks) != 1 or None in clocks:
            problems.append("chain %s clocks %s" % (index, sorted(str(clock) for clock in clocks)))
    rule("scan chains", not problems and len(inputs) == expected,
         "%d chains traced, lengths %s%s"
         % (len(inputs), format_lengths(lengths), "; " + "; ".join(problems[:6]) if problems else ""))

    # Every flop is on a chain but the reset synchronizers, which are the
    # only asynchronous flops
    off_chain = []
    plain = []
    asynchronous = 0
    latches = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if LATCH.match(name):
            latches += 1
        if not FLOP.match(name):
            continue
        if ASYNC_FLOP.match(name):
            asynchronous += 1
        elif not SCAN_FLOP.match(name):
            plain.append(inst.getName())
        elif inst.getName() not in on_chain:
            off_chain.append(inst.getName())
    rule("full scan", not off_chain and not plain and not latches,
         "%d flops on chains, %d scan flops off them%s, %d plain flops%s, %d latches, %d asynchronous"
         % (len(on_chain), len(off_chain), sample(off_chain), len(plain), sample(plain),
            latches, asynchronous))


def format_lengths(lengths):
    if not lengths:
        return "none"
    return "%d to %d" % (min(lengths), max(lengths))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    global block, tech, dbu
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in SIGNAL_TOP_LAYER:
        print("usage: check_rules.py icp_tile|icp_top DATABASE [FLOW]")
        return 2
    level, path = sys.argv[1], sys.argv[2]
    flow = sys.argv[3] if len(sys.argv) == 4 else "flow"
    if not os.path.isfile(path):
        print("FAIL  database              %s does not exist" % path)
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print("FAIL  database              %s holds no block" % path)
        return 1
    block = chip.getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    if block.getName() != level:
        print("FAIL  database              block %s, expected %s" % (block.getName(), level))
        return 1
    print("check_rules: %s from %s" % (level, path))

    settings = read_settings(level, flow)
    if level == "icp_tile":
        check_utilization()
        check_keepout(settings)
        check_tile_pins()
        check_tile_orientation()
    else:
        check_outline()
        check_keepout(settings)
        check_top_pins()
        check_top_orientation()
        check_channels()
    check_routing_layers(level, settings)
    check_scan(level)

    failed = results.count(False)
    print("check_rules: %d rules, %d failed" % (len(results), failed))
    return 1 if failed else 0


try:
    status = main()
except Exception as error:
    print("FAIL  check_rules           %s: %s" % (type(error).__name__, error))
    status = 1
sys.stdout.flush()
os._exit(status)
