# ===========================================================================
# bus_report.py : spine buses of the routed top by layer
# ===========================================================================

# Run as: openroad -python -no_splash -exit flow/bus_report.py DATABASE REPORT [RUN] [RST]
# RUN names the run that made DATABASE in the report's heading. RST, when
# given, receives the same tables in the bus plan's reStructuredText form.

import collections
import os
import re
import sys

try:
    import odb
except ImportError:
    print("bus_report: FAIL: no odb module; run under openroad -python")
    sys.exit(2)

TILES = ("u_tile_nw", "u_tile_sw", "u_tile_ne", "u_tile_se")
SIDE = {"u_tile_nw": "west", "u_tile_sw": "west", "u_tile_ne": "east", "u_tile_se": "east"}
STATIONS = ("u_bcast_west", "u_bcast_east", "u_result_nw", "u_result_sw", "u_result_ne", "u_result_se")
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
TRANSPARENT = re.compile(r"^(BUF|INV|HB)")

# A wire at a tile pin reaches a little into the tile's box; within this
# distance of the pin it is the pin's access, not a pass over the tile.
PIN_ACCESS_UM = 0.5

# Bus groups in report order, and the tile pin groups of the master
GROUPS = (
    "broadcast, issue to stations",
    "broadcast west, station to tiles",
    "broadcast east, station to tiles",
    "tile reset, control to stations",
    "tile reset west, station to tiles",
    "tile reset east, station to tiles",
) + tuple(f"result {tile[7:]}, tile to station" for tile in TILES) \
  + tuple(f"result {tile[7:]}, station to merge" for tile in TILES) \
  + tuple(f"credits {tile[7:]}" for tile in TILES) \
  + tuple(f"scan chains {tile[7:]}" for tile in TILES) + (
    "tile ID ties",
    "tile clock trunk",
    "scan_en and scan_mode, whole fanout",
    "stream port",
    "AXI4-Lite port",
    "top scan chain ports",
    "reset port",
)
PIN_GROUPS = ("bcast_in", "tile_id", "rst_n", "clk", "scan_en", "scan_mode", "scan_in",
              "scan_out", "qry_credit", "res_credit", "res_out")


def unit(inst_name):
    return inst_name.split("/")[0] if "/" in inst_name else ""


def um(value):
    return value / dbu


# ---------------------------------------------------------------------------
# Buffer trees
# ---------------------------------------------------------------------------

# Nets joined through buffers and inverters form one tree from a driving
# register, gate or port to its loads. Repair and hold buffers then stay
# with the bus that they serve.
def buffer_trees(nets):
    parent = {}

    def find(net_id):
        while parent[net_id] != net_id:
            parent[net_id] = parent[parent[net_id]]
            net_id = parent[net_id]
        return net_id

    for net in nets:
        parent[net.getId()] = net.getId()
    for inst in block.getInsts():
        if not TRANSPARENT.match(inst.getMaster().getName()):
            continue
        joined = [iterm.getNet() for iterm in inst.getITerms()
                  if iterm.isInputSignal() or iterm.isOutputSignal()]
        ids = [net.getId() for net in joined if net is not None and net.getId() in parent]
        for other in ids[1:]:
            parent[find(other)] = find(ids[0])
    trees = collections.defaultdict(list)
    for net in nets:
        trees[find(net.getId())].append(net)
    return list(trees.values())


def tree_ends(tree):
    """Drivers and loads of a tree that are not its own buffers."""
    drivers, loads = [], []
    for net in tree:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if TRANSPARENT.match(inst.getMaster().getName()):
                continue
            end = (inst.getName(), iterm.getMTerm().getName(), inst.getMaster().getName())
            if iterm.isOutputSignal():
                drivers.append(end)
            elif iterm.isInputSignal():
                loads.append(end)
        for bterm in net.getBTerms():
            end = ("port", bterm.getName(), "")
            (drivers if bterm.getIoType() == "INPUT" else loads).append(end)
    return drivers, loads


def pin_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def classify(drivers, loads):
    ends = drivers + loads
    tile_pins = [(inst, pin_base(pin)) for inst, pin, _ in ends if inst in TILES]
    units_out = {unit(inst) for inst, _, _ in drivers}
    units_in = {unit(inst) for inst, _, _ in loads}
    ports = [pin for inst, pin, _ in ends if inst == "port"]

    for tile, pin in tile_pins:
        name = tile[7:]
        if pin == "bcast_in":
            return f"broadcast {SIDE[tile]}, station to tiles"
        if pin == "rst_n":
            return f"tile reset {SIDE[tile]}, station to tiles"
        if pin == "res_out":
            return f"result {name}, tile to station"
        if pin in ("qry_credit", "res_credit"):
            return f"credits {name}"
        if pin in ("scan_en", "scan_mode"):
            return "scan_en and scan_mode, whole fanout"
        if pin in ("scan_in", "scan_out"):
            return f"scan chains {name}"
        if pin == "tile_id":
            return "tile ID ties"

    if "u_query_issue" in units_out and units_in & {"u_bcast_west", "u_bcast_east"}:
        return "broadcast, issue to stations"
    if "u_control" in units_out and units_in & {"u_bcast_west", "u_bcast_east"}:
        return "tile reset, control to stations"
    for station in STATIONS[2:]:
        name = station[9:]
        if station in units_out and "u_result_merge" in units_in:
            return f"result {name}, station to merge"
        if station in units_out and "u_query_issue" in units_in:
            return f"credits {name}"
        if "u_result_merge" in units_out and station in units_in:
            return f"credits {name}"

    if any(port.startswith("s_axis_") for port in ports):
        return "stream port"
    if any(port.startswith("s_axil_") or port == "irq" for port in ports):
        return "AXI4-Lite port"
    if any(re.match(r"^scan_(in|out)\[", port) for port in ports):
        return "top scan chain ports"
    if "rst_n" in ports:
        return "reset port"
    return None


# Clock nets are kept out of the trees, so the tile trunk is traced on its
# own: from each tile's clk pin back through buffers to the clk port.
def tile_clock_trunk():
    found = {}
    for tile in TILES:
        net = block.findInst(tile).findITerm("clk").getNet()
        while net is not None and net.getId() not in found:
            found[net.getId()] = net
            if net.getBTerms():
                break
            driver = net.getFirstOutput()
            if driver is None:
                break
            inst = driver.getInst()
            if not TRANSPARENT.match(inst.getMaster().getName()):
                break
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet() if inputs else None
    return list(found.values())


# ---------------------------------------------------------------------------
# Wire shapes
# ---------------------------------------------------------------------------

def wire_shapes(net):
    """(layer, is_via, box) of every shape of the net's routed wire."""
    wire = net.getWire()
    if wire is None:
        return None
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            shapes.append((shape.layer.getName() if shape.layer else "?", box.isVia(),
                           (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def segment_length(box):
    dx, dy = box[2] - box[0], box[3] - box[1]
    return abs(dx - dy)


def overlap(box, other):
    x0, y0 = max(box[0], other[0]), max(box[1], other[1])
    x1, y1 = min(box[2], other[2]), min(box[3], other[3])
    if x0 >= x1 or y0 >= y1:
        return None
    return (x0, y0, x1, y1)


def inside(box, other):
    return box[0] >= other[0] and box[1] >= other[1] and box[2] <= other[2] and box[3] <= other[3]


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def main():
    global block, dbu
    if len(sys.argv) not in (3, 4, 5):
        print("usage: openroad -python -no_splash -exit flow/bus_report.py DATABASE REPORT [RUN] [RST]")
        return 2
    database_path, report_path = sys.argv[1], sys.argv[2]
    run = sys.argv[3] if len(sys.argv) > 3 else database_path
    rst_path = sys.argv[4] if len(sys.argv) > 4 else None

    if not os.path.isfile(database_path):
        print(f"bus_report: FAIL: no database {database_path}")
        return 1
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, database_path)
    except Exception as error:
        print(f"bus_report: FAIL: cannot read {database_path}: {error}")
        return 1
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"bus_report: FAIL: {database_path} holds no design")
        return 1
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    problems = []

    tiles = {}
    for name in TILES:
        inst = block.findInst(name)
        if inst is None:
            problems.append(f"no tile instance {name}")
            continue
        box = inst.getBBox()
        tiles[name] = (inst, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    master = database.findMaster("icp_tile")
    if master is None or len(tiles) != len(TILES):
        problems.append("the database does not hold four instances of icp_tile")
        for problem in problems:
            print(f"bus_report: FAIL: {problem}")
        return 1

    lines = []
    rst = []
    die = block.getDieArea()
    lines.append(f"Bus report of {database_path}")
    lines.append(f"Run: {run}")
    lines.append(f"Die {um(die.xMax()):.3f} x {um(die.yMax()):.3f} um")
    for name, (inst, box) in tiles.items():
        lines.append(f"  {name:<10} {inst.getOrient():<3} x {um(box[0]):8.3f} to {um(box[2]):8.3f}, "
                     f"y {um(box[1]):8.3f} to {um(box[3]):8.3f}")

    # Tile pins of the master
    lines.append("")
    lines.append("Tile pins (master, from its west edge)")
    lines.append(f"  {'pins':<12} {'count':>5}  {'layer':<6} {'edge':<6} {'from um':>8} {'to um':>8}")
    spans = collections.OrderedDict((group, []) for group in PIN_GROUPS)
    inout_pins = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        base = pin_base(mterm.getName())
        if base not in spans:
            problems.append(f"tile pin {mterm.getName()} is in no pin group of the bus plan")
            spans[base] = []
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                edge = "south" if shape.yMin() == 0 else "north" if shape.yMax() == master.getHeight() else \
                    "west" if shape.xMin() == 0 else "east" if shape.xMax() == master.getWidth() else "inside"
                spans[base].append((shape.getTechLayer().getName(), edge,
                                    (shape.xMin() + shape.xMax()) / 2, mterm.getName()))
        if mterm.getIoType() == "INOUT":
            inout_pins += 1
    pin_rows = []
    for base, shapes in spans.items():
        if not shapes:
            problems.append(f"tile master has no {base} pin")
            continue
        layers = "/".join(sorted({layer for layer, _, _, _ in shapes}))
        edges = "/".join(sorted({edge for _, edge, _, _ in shapes}))
        first = min(x for _, _, x, _ in shapes)
        last = max(x for _, _, x, _ in shapes)
        count = len({name for _, _, _, name in shapes})
        pin_rows.append((base, count, layers, edges, um(first), um(last)))
        lines.append(f"  {base:<12} {count:>5}  {layers:<6} {edges:<6} {um(first):8.2f} {um(last):8.2f}")
    lines.append(f"  pins of direction inout (possible feedthroughs): {inout_pins}")

    # Top ports
    lines.append("")
    lines.append("Top ports")
    lines.append(f"  {'ports':<14} {'count':>5}  {'side':<6} {'layer':<6} {'from um':>8} {'to um':>8}")
    port_groups = collections.OrderedDict()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        group = "s_axis_*" if name.startswith("s_axis_") else \
            "s_axil_*, irq" if name.startswith("s_axil_") or name == "irq" else pin_base(name)
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                side = "west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax() else \
                    "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside"
                along = (box.yMin() + box.yMax()) / 2 if side in ("west", "east") else (box.xMin() + box.xMax()) / 2
                port_groups.setdefault(group, []).append((side, box.getTechLayer().getName(), along, name))
    port_rows = []
    for group, shapes in port_groups.items():
        sides = "/".join(sorted({side for side, _, _, _ in shapes}))
        layers = "/".join(sorted({layer for _, layer, _, _ in shapes}))
        first = min(along for _, _, along, _ in shapes)
        last = max(along for _, _, along, _ in shapes)
        count = len({name for _, _, _, name in shapes})
        port_rows.append((group, count, sides, layers, um(first), um(last)))
        lines.append(f"  {group:<14} {count:>5}  {sides:<6} {layers:<6} {um(first):8.2f} {um(last):8.2f}")

    # Stations as placed
    lines.append("")
    lines.append("Stations (cells of the unit, buffers included)")
    lines.append(f"  {'station':<14} {'cells':>5}  {'x from':>8} {'x to':>8} {'y from':>8} {'y to':>8}")
    station_rows = []
    for station in STATIONS:
        boxes = [inst.getBBox() for inst in block.getInsts() if unit(inst.getName()) == station]
        if not boxes:
            problems.append(f"no cells of station {station}")
            continue
        x0, x1 = min(box.xMin() for box in boxes), max(box.xMax() for box in boxes)
        y0, y1 = min(box.yMin() for box in boxes), max(box.yMax() for box in boxes)
        station_rows.append((station, len(boxes), um(x0), um(x1), um(y0), um(y1)))
        lines.append(f"  {station:<14} {len(boxes):>5}  {um(x0):8.2f} {um(x1):8.2f} {um(y0):8.2f} {um(y1):8.2f}")

    # Group every signal net
    signal_nets = [net for net in block.getNets() if net.getSigType() == "SIGNAL"]
    group_of = {}
    for tree in buffer_trees(signal_nets):
        drivers, loads = tree_ends(tree)
        group = classify(drivers, loads)
        if group is None:
            continue
        for net in tree:
            group_of[net.getId()] = group
    for net in tile_clock_trunk():
        group_of[net.getId()] = "tile clock trunk"

    # The issue-to-station tree is shared by both stations: each of its nets
    # is counted toward the station or stations that it leads to.
    def leads_to(net, seen):
        found = set()
        if net is None or net.getId() in seen:
            return found
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if unit(inst.getName()) in ("u_bcast_west", "u_bcast_east"):
                found.add(unit(inst.getName())[8:])
            elif TRANSPARENT.match(inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        found |= leads_to(output.getNet(), seen)
        return found

    lengths = collections.defaultdict(lambda: collections.Counter())
    vias = collections.Counter()
    net_counts = collections.Counter()
    unrouted = collections.Counter()
    issue_split = collections.defaultdict(lambda: collections.Counter())
    over = collections.defaultdict(lambda: collections.Counter())
    over_nets = collections.defaultdict(set)
    access = int(PIN_ACCESS_UM * dbu)

    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        group = group_of.get(net.getId())
        shapes = wire_shapes(net)
        if group is not None:
            net_counts[group] += 1
            if shapes is None:
                unrouted[group] += 1
        if shapes is None:
            continue
        pins = {}
        for iterm in net.getITerms():
            if iterm.getInst().getName() in tiles:
                box = iterm.getBBox()
                pins.setdefault(iterm.getInst().getName(), []).append(
                    (box.xMin() - access, box.yMin() - access, box.xMax() + access, box.yMax() + access))
        split = None
        if group == "broadcast, issue to stations":
            split = " and ".join(sorted(leads_to(net, set()))) or "neither"
        for layer, is_via, box in shapes:
            if group is not None:
                if is_via:
                    vias[group] += 1
                else:
                    lengths[group][layer] += segment_length(box)
                    if split:
                        issue_split[split][layer] += segment_length(box)
            for tile, (_, tile_box) in tiles.items():
                part = overlap(box, tile_box)
                if part is None:
                    continue
                if any(inside(part, pin) for pin in pins.get(tile, [])):
                    continue
                key = (group or "other top nets", tile, layer)
                dx, dy = part[2] - part[0], part[3] - part[1]
                over[key]["via" if is_via else "wire"] += 1 if is_via else \
                    (dx if box[2] - box[0] >= box[3] - box[1] else dy)
                over_nets[key].add(net.getName())

    for group in GROUPS:
        if net_counts[group] == 0:
            problems.append(f"no nets found for {group}")

    # Wire length by layer
    lines.append("")
    lines.append("Bus wire length by layer (um), vias counted")
    header = f"  {'bus':<38} {'nets':>5} " + " ".join(f"{layer:>7}" for layer in LAYERS) + \
        f" {'total':>8} {'vias':>6} {'unrouted':>8}"
    lines.append(header)
    length_rows = []
    for group in GROUPS:
        per_layer = [um(lengths[group][layer]) for layer in LAYERS]
        total = sum(per_layer)
        length_rows.append((group, net_counts[group], per_layer, total, vias[group]))
        lines.append(f"  {group:<38} {net_counts[group]:>5} " + " ".join(f"{value:7.0f}" for value in per_layer) +
                     f" {total:8.0f} {vias[group]:>6} {unrouted[group]:>8}")
    lines.append("")
    lines.append("Broadcast, issue to stations, by the station that each net leads to (um)")
    for split in sorted(issue_split):
        per_layer = [um(issue_split[split][layer]) for layer in LAYERS]
        lines.append(f"  to {split:<35} " + " ".join(f"{value:7.0f}" for value in per_layer) +
                     f" {sum(per_layer):8.0f}")

    # Passes over the tiles
    lines.append("")
    lines.append(f"Wires over the tiles (shapes inside a tile's box, pin access within {PIN_ACCESS_UM} um aside)")
    lines.append(f"  {'net group':<38} {'tile':<10} {'layer':<5} {'wire um':>8} {'vias':>5} {'nets':>5}  example")
    over_rows = []
    for key in sorted(over, key=lambda item: (GROUPS.index(item[0]) if item[0] in GROUPS else len(GROUPS),
                                              item[1], item[2])):
        group, tile, layer = key
        wire_um = um(over[key]["wire"])
        example = sorted(over_nets[key])[0]
        over_rows.append((group, tile, layer, wire_um, over[key]["via"], len(over_nets[key])))
        lines.append(f"  {group:<38} {tile:<10} {layer:<5} {wire_um:8.1f} {over[key]['via']:>5} "
                     f"{len(over_nets[key]):>5}  {example}")
    bus_over = sum(row[3] for row in over_rows if row[0] in GROUPS)
    other_over = sum(row[3] for row in over_rows if row[0] not in GROUPS)
    lines.append(f"  bus wire over tiles {bus_over:.1f} um, other top nets {other_over:.1f} um")

    lines.append("")
    for problem in problems:
        lines.append(f"problem: {problem}")
    verdict = "BUS REPORT FAIL" if problems else "BUS REPORT DONE"
    lines.append(f"{verdict}: {len(GROUPS)} bus groups, {len(problems)} problems")
    with open(report_path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if rst_path:
        write_rst(rst_path, run, pin_rows, station_rows, length_rows, over_rows)
    return 1 if problems else 0


# ---------------------------------------------------------------------------
# Tables for the bus plan
# ---------------------------------------------------------------------------

def rst_table(title, columns, rows):
    widths = [max(len(str(cell)) for cell in [name] + [row[index] for row in rows])
              for index, name in enumerate(columns)]
    rule = "   " + "  ".join("=" * width for width in widths)
    text = [f".. table:: {title}", "", rule,
            "   " + "  ".join(name.ljust(width) for name, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        text.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text += [rule, ""]
    return "\n".join(text)


def write_rst(path, run, pin_rows, station_rows, length_rows, over_rows):
    blocks = [f".. Tables written by flow/bus_report.py from the run: {run}", ""]
    blocks.append(rst_table("Stations as placed", ["Station", "Cells", "x (um)", "y (um)"],
                            [(f"``{row[0]}``", row[1], f"{row[2]:.1f} to {row[3]:.1f}",
                              f"{row[4]:.1f} to {row[5]:.1f}") for row in station_rows]))
    blocks.append(rst_table("Tile pins", ["Pins", "Count", "Layer", "Edge", "From the west edge (um)"],
                            [(f"``{row[0]}``", row[1], row[2], row[3], f"{row[4]:.2f} to {row[5]:.2f}")
                             for row in pin_rows]))
    blocks.append(rst_table("Bus wire length by layer (um)", ["Bus", "Nets"] + list(LAYERS[1:]) + ["Total"],
                            [(row[0], row[1]) + tuple(f"{value:,.0f}" for value in row[2][1:]) +
                             (f"{row[3]:,.0f}",) for row in length_rows]))
    over_tiles = collections.defaultdict(lambda: [0.0, 0.0])
    for group, tile, layer, wire_um, _, _ in over_rows:
        over_tiles[(tile, layer)][0 if group in GROUPS else 1] += wire_um
    blocks.append(rst_table("Wire over the tiles (um)", ["Tile", "Layer", "Bus nets", "Other top nets"],
                            [(f"``{tile}``", layer, f"{bus:,.1f}", f"{other:,.1f}")
                             for (tile, layer), (bus, other) in sorted(over_tiles.items())]))
    with open(path, "w") as output:
        output.write("\n".join(blocks))


if __name__ == "__main__":
    sys.exit(main())
