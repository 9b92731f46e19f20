#!/usr/bin/env python3
# ===========================================================================
# check_bus_latency.py : register count on every spine bus bit
# ===========================================================================

import argparse
import collections
import glob
import gzip
import json
import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")

TILES = ("nw", "sw", "ne", "se")


def station_side(tile):
    return "west" if tile in ("nw", "sw") else "east"


# ---------------------------------------------------------------------------
# Bus plan
# ---------------------------------------------------------------------------

# A route is one bit from its start register to one end register. Every
# name is a register bit of the elaborated RTL (flattened, hierarchy joined
# by dots); the end of the map write is a pin of the bank macro.
Route = collections.namedtuple("Route", "bit start stations end")
Path = collections.namedtuple("Path", "name cycles bound routes reserved")


def broadcast_end(tile, bit):
    ingress = f"u_tile_{tile}.u_ingress"
    if bit == 79:
        return f"{ingress}.bcast_valid"
    if bit >= 77:
        return f"{ingress}.bcast_kind[{bit - 77}]"
    if bit >= 75:
        # The tile field is compared with tile_id ahead of the input register
        return f"{ingress}.bcast_mine"
    if bit >= 64:
        return f"{ingress}.bcast_index[{bit - 64}]"
    return f"{ingress}.bcast_payload[{bit}]"


def station_bit(station, bit, valid_bit):
    return f"{station}.valid_q" if bit == valid_bit else f"{station}.word_q[{bit}]"


def broadcast_path():
    routes = []
    for tile in TILES:
        station = f"u_bcast_{station_side(tile)}"
        for bit in range(80):
            if 48 <= bit <= 63:
                continue
            routes.append(Route(f"{tile} {bit}", f"u_query_issue.bcast_q[{bit}]",
                                [station_bit(station, bit, 79)], broadcast_end(tile, bit)))
    reserved = [f"u_query_issue.bcast_q[{bit}]" for bit in range(48, 64)]
    return Path("broadcast", 2, 3, routes, reserved)


def result_path(index, tile):
    routes = []
    queue = f"u_tile_{tile}.u_result_queue"
    station = f"u_result_{tile}"
    for bit in range(84):
        if bit == 83:
            start = f"{queue}.out_valid"
            ends = [f"u_result_merge.write_pointer_q[{4 * index}]"]
        else:
            start = f"{queue}.out_word[{bit}]"
            ends = [f"u_result_merge.g_tile[{index}].g_entry[{entry}].word_q[{bit}]"
                    for entry in range(8)]
        for end in ends:
            routes.append(Route(str(bit), start, [station_bit(station, bit, 83)], end))
    return Path(f"result {tile}", 2, 3, routes, [])


def credit_paths(index, tile):
    query = Route("0", f"u_tile_{tile}.u_query_queue.qry_credit",
                  [f"u_result_{tile}.query_credit_q"],
                  f"u_query_issue.credit_q[{4 * index}]")
    result = Route("0", f"u_result_merge.credit_q[{index}]",
                   [f"u_result_{tile}.result_credit_q"],
                   f"u_tile_{tile}.u_result_queue.credits[0]")
    return [Path(f"qry_credit {tile}", 2, 2, [query], []),
            Path(f"res_credit {tile}", 2, 2, [result], [])]


def reset_path(tile):
    route = Route("0", "u_control.tile_rst_n_q",
                  [f"u_bcast_{station_side(tile)}.tile_rst_n_q"],
                  f"u_tile_{tile}.reset")
    return Path(f"rst_n {tile}", 2, 2, [route], [])


def map_write_bits(tile, bank):
    """Label, stream register, issue bit and bank pin of every map write bit."""
    ram = f"u_tile_{tile}.g_bank[{bank}].u_bank.u_ram"
    bits = []
    for bit in range(48):
        bits.append((f"data {bit}", f"u_stream_in.beat_data_q[{bit}]", bit, f"{ram}.wd_in[{bit}]"))
    bits.append(("valid", "u_stream_in.beat_valid_q", 79, f"{ram}.we_in[0]"))
    for bit in range(3):
        bits.append((f"index {bit}", f"u_stream_in.beat_q[{bit}]", 64 + bit, f"{ram}.we_in[0]"))
    for bit in range(3, 11):
        bits.append((f"index {bit}", f"u_stream_in.beat_q[{bit}]", 64 + bit,
                     f"{ram}.addr_in[{bit - 3}]"))
    return bits


def map_write_path():
    routes = []
    for tile in TILES:
        side = station_side(tile)
        for bank in range(8):
            for label, start, issue_bit, end in map_write_bits(tile, bank):
                stations = [f"u_query_issue.bcast_q[{issue_bit}]",
                            station_bit(f"u_bcast_{side}", issue_bit, 79),
                            broadcast_end(tile, issue_bit)]
                routes.append(Route(f"{tile} bank {bank} {label}", start, stations, end))
    return Path("map write", 4, 5, routes, [])


def bus_plan():
    paths = [broadcast_path()]
    for index, tile in enumerate(TILES):
        paths.append(result_path(index, tile))
    for index, tile in enumerate(TILES):
        paths.extend(credit_paths(index, tile))
    for tile in TILES:
        paths.append(reset_path(tile))
    paths.append(map_write_path())
    return paths


# Synthesis renames registers and moves them across the boundaries of the
# flattened modules, so a netlist route is followed from a tile pin, whose
# name and bit order the netlist keeps. On the top a register is placed by
# its unit (its instance name up to the first "/"), because every unit of
# the top keeps its boundary in synthesis. Inside the tile the route ends
# at the register that the pin loads or that drives it, or at a bank pin.
# A pin route's units run from the pin outward; the last is the far end.
PinRoute = collections.namedtuple("PinRoute", "bit tile pin direction units end")


def netlist_plan():
    routes = []
    reserved = []
    for tile in TILES:
        station = f"u_bcast_{station_side(tile)}"
        for bit in range(80):
            if 48 <= bit <= 63:
                reserved.append((tile, f"bcast_in[{bit}]"))
                continue
            routes.append(PinRoute(f"{tile} {bit}", tile, f"bcast_in[{bit}]", "in",
                                   [station, "u_query_issue"], None))
    paths = [Path("broadcast", 2, 3, routes, reserved)]

    for tile in TILES:
        routes = [PinRoute(str(bit), tile, f"res_out[{bit}]", "out",
                           [f"u_result_{tile}", "u_result_merge"], None) for bit in range(84)]
        paths.append(Path(f"result {tile}", 2, 3, routes, []))

    for tile in TILES:
        station = f"u_result_{tile}"
        query = PinRoute("0", tile, "qry_credit", "out", [station, "u_query_issue"], None)
        result = PinRoute("0", tile, "res_credit", "in", [station, "u_result_merge"], None)
        paths.append(Path(f"qry_credit {tile}", 2, 2, [query], []))
        paths.append(Path(f"res_credit {tile}", 2, 2, [result], []))

    for tile in TILES:
        route = PinRoute("0", tile, "rst_n", "in", [f"u_bcast_{station_side(tile)}", "u_control"],
                         None)
        paths.append(Path(f"rst_n {tile}", 2, 2, [route], []))

    routes = []
    for tile in TILES:
        units = [f"u_bcast_{station_side(tile)}", "u_query_issue", "u_stream_in"]
        for bank in range(8):
            for label, _, issue_bit, end in map_write_bits(tile, bank):
                routes.append(PinRoute(f"{tile} bank {bank} {label}", tile,
                                       f"bcast_in[{issue_bit}]", "in", units, end))
    paths.append(Path("map write", 4, 5, routes, []))
    return paths


# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------

def rtl_sources(rtl, solver):
    sources = [os.path.join(rtl, "common/icp_pkg.sv")]
    for folder in ("common", "tile", "top"):
        for name in sorted(glob.glob(os.path.join(rtl, folder, "*.sv"))):
            if name in sources:
                continue
            if not solver and os.path.basename(name).startswith("solver"):
                continue
            sources.append(name)
    return sources


# Ports of the solver, read as a black box when its RTL is missing or does
# not elaborate. No bus passes through the solver.
SOLVER_BLACKBOX = """(* blackbox *)
module solver (
  input           clk,
  input           reset,
  input           scan_en,
  input           start,
  input  [1023:0] sums,
  input  [383:0]  pose,
  input  [31:0]   eigen_gap,
  output          done,
  output          degenerate,
  output [383:0]  new_pose
);
endmodule
"""


def run_yosys(script, log):
    with open(log, "w") as output:
        try:
            status = subprocess.run(["yosys", "-q", "-s", script], stdout=output,
                                    stderr=subprocess.STDOUT)
        except OSError as error:
            output.write(f"{error}\n")
            return False
    return status.returncode == 0


def elaborate_rtl(rtl, build):
    # The SRAM models are read as black boxes, so a bank write ends at the
    # macro's pins. The clock gate cell comes from its Liberty view.
    icg_lib = os.path.join(LIB_DIR, "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")
    srams = sorted(glob.glob(os.path.join(rtl, "sram/*.v")))
    netlist = os.path.join(build, "bus_latency.json")
    stub = os.path.join(build, "solver_blackbox.v")
    with open(stub, "w") as output:
        output.write(SOLVER_BLACKBOX)
    notes = []
    for solver in (True, False):
        script = os.path.join(build, "bus_latency.ys")
        with open(script, "w") as output:
            output.write(f"read_liberty -lib {icg_lib}\n")
            output.write(f"read_verilog -lib {' '.join(srams)}\n")
            if not solver:
                output.write(f"read_verilog -lib {stub}\n")
            output.write(f"read_slang -D SYNTHESIS --top icp_top --ignore-assertions "
                         f"{' '.join(rtl_sources(rtl, solver))}\n")
            output.write("hierarchy -top icp_top\n")
            output.write("proc\n")
            output.write("flatten\n")
            output.write("memory_map\n")
            output.write("pmuxtree\n")
            output.write("bmuxmap\n")
            output.write("demuxmap\n")
            output.write("simplemap\n")
            output.write("opt_clean\n")
            output.write(f"write_json {netlist}\n")
        log = os.path.join(build, "bus_latency.log" if solver else "bus_latency_blackbox.log")
        if run_yosys(script, log):
            if not solver:
                notes.append("solver read as a black box")
            return netlist, notes
        notes.append(f"elaboration {'with' if solver else 'without'} the solver's RTL failed, "
                     f"see {log}")
    return None, notes


# Scan flops read SI only while SE is high, in shift mode, so neither pin
# starts a functional register path.
SCAN_PINS = {"SE", "SI"}

LibertyCell = collections.namedtuple("LibertyCell", "kind data")


def liberty_cells(paths):
    """Every cell of the Liberty files as a register, logic or a sink."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = os.path.basename(path).startswith("fakeram")
        cell = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = LibertyCell("sink" if macro else "logic", set())
                    continue
                if cell is None or macro:
                    continue
                if re.match(r"\s*(statetable\s*\(|clock_gating_integrated_cell\s*:)", line):
                    cells[cell] = LibertyCell("sink", set())
                elif re.match(r"\s*(ff|latch)\s*\(", line) and cells[cell].kind == "logic":
                    cells[cell] = LibertyCell("register", set())
                match = re.match(r"\s*(next_state|data_in)\s*:\s*\"([^\"]*)\"", line)
                if match and cells[cell].kind == "register":
                    cells[cell].data.update(set(re.findall(r"[A-Za-z_]\w*", match.group(2)))
                                            - SCAN_PINS)
    return cells


def elaborate_netlists(netlists, build):
    libs = sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_TT_*.lib*")))
    libs += sorted(glob.glob(os.path.join(LIB_DIR, "fakeram_*.lib")))
    missing = [name for name in netlists if not os.path.isfile(name)]
    if missing:
        return None, [f"no netlist {name}" for name in missing], {}
    netlist = os.path.join(build, "bus_latency_netlist.json")
    script = os.path.join(build, "bus_latency_netlist.ys")

    # Filler and tap cells have no signal pins and, for the tap cell, no
    # Liberty view, so they are dropped before the hierarchy is checked.
    with open(script, "w") as output:
        for lib in libs:
            output.write(f"read_liberty -lib {lib}\n")
        output.write(f"read_verilog {' '.join(netlists)}\n")
        output.write("delete t:FILLER* t:TAPCELL* t:DECAP*\n")
        output.write("hierarchy -check -top icp_top\n")
        output.write("flatten -noscopeinfo\n")
        output.write("setattr -unset src\n")
        output.write(f"write_json {netlist}\n")
    log = os.path.join(build, "bus_latency_netlist.log")
    if not run_yosys(script, log):
        return None, [f"netlist read failed, see {log}"], {}
    cells = liberty_cells(libs)
    broken = sorted(name for name, cell in cells.items() if cell.kind == "register" and not cell.data)
    if broken:
        return None, [f"no data pin found in the Liberty view of {', '.join(broken)}"], {}
    return netlist, [], cells


# ---------------------------------------------------------------------------
# Register graph
# ---------------------------------------------------------------------------

# Data pins of the internal flip-flops: the clock and the asynchronous
# controls start no register path.
GATE_FF = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ADFF|ADFFE|ALDFF|ALDFFE|DFFSR|DFFSRE|DLATCH)_")
GATE_FF_DATA = {"D", "E"}
GATE_SDFF_DATA = {"D", "E", "R"}

TILE_CELL = re.compile(r"^(u_tile_(?:nw|sw|ne|se))\.")


def pin_bits(bits):
    return [bit for bit in bits if isinstance(bit, int)]


class Graph:
    """Bit-level netlist: registers, combinational cells and sink pins."""

    def __init__(self, netlist, liberty):
        module = json.load(open(netlist))["modules"]["icp_top"]
        self.readers = collections.defaultdict(list)
        self.drivers = {}
        self.registers = {}
        self.register_inputs = {}
        self.register_names = {}
        self.names = {}
        self.combinational = {}
        self.cell_inputs = {}
        self.net_bits = {}
        self.unknown = collections.Counter()
        self.regions = {}

        bit_names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            bits = net["bits"]
            offset = net.get("offset", 0)
            for position, bit in enumerate(bits):
                self.net_bits[f"{name}[{offset + position}]"] = bit
                if len(bits) == 1:
                    self.net_bits[name] = bit
                if isinstance(bit, int):
                    bit_names[bit].append(f"{name}[{offset + position}]")
                    if len(bits) == 1:
                        bit_names[bit].append(name)

        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            directions = cell.get("port_directions", {})
            inputs = {pin: pin_bits(bits) for pin, bits in cell["connections"].items()
                      if directions.get(pin) == "input"}
            outputs = [bit for pin, bits in cell["connections"].items()
                       if directions.get(pin) == "output" for bit in pin_bits(bits)]

            # RTL: internal cells, black boxes for the rest. Netlist: the
            # Liberty views, and a cell of no view fails the check.
            if not liberty:
                if GATE_FF.match(kind):
                    data = GATE_SDFF_DATA if kind.startswith("$_SDFF") else GATE_FF_DATA
                    if kind.startswith("$_DLATCH"):
                        data = {"D"}
                    role = "register"
                else:
                    role = "logic" if kind.startswith("$") else "sink"
            elif kind in liberty:
                role = liberty[kind].kind
                data = liberty[kind].data
            else:
                self.unknown[kind] += 1
                continue

            if role == "register":
                self.add_register(cell_name, outputs, [b for pin, bits in inputs.items()
                                                       if pin in data for b in bits], bit_names)
            elif role == "logic":
                self.combinational[cell_name] = outputs
                self.cell_inputs[cell_name] = [b for bits in inputs.values() for b in bits]
                for bit in outputs:
                    self.drivers[bit] = ("cell", cell_name)
                for bits in inputs.values():
                    for bit in bits:
                        self.readers[bit].append(("cell", cell_name))
            else:
                # A black box (SRAM macro, clock gate): each input pin bit
                # ends a path as if it were a register.
                for pin, bits in cell["connections"].items():
                    if directions.get(pin) != "input":
                        continue
                    for position, bit in enumerate(bits):
                        if isinstance(bit, int):
                            sink = f"{cell_name.lstrip(chr(92))}.{pin}[{position}]"
                            self.registers[sink] = []
                            self.register_names[sink] = [sink]
                            self.names.setdefault(sink, sink)
                            self.readers[bit].append(("register", sink))
        self.cone_cache = {}
        self.walk_cache = {}

    def add_register(self, cell_name, outputs, data_bits, bit_names):
        self.registers[cell_name] = outputs
        self.register_inputs[cell_name] = data_bits
        names = []
        if not cell_name.startswith("$"):
            names.append(re.sub(r"_reg$", "", cell_name.lstrip("\\")))
        for bit in outputs:
            names.extend(bit_names.get(bit, []))
        self.register_names[cell_name] = names
        for name in names:
            self.names.setdefault(name, cell_name)
        for bit in outputs:
            self.drivers[bit] = ("register", cell_name)
        for bit in data_bits:
            self.readers[bit].append(("register", cell_name))

    def find(self, name):
        return self.names.get(name)

    def label(self, node):
        names = self.register_names.get(node, [])
        return names[0] if names else node

    def next_registers(self, node):
        """Registers and sink pins that node reaches through logic alone."""
        if node in self.cone_cache:
            return self.cone_cache[node]
        reached = set()
        seen_cells = set()
        stack = list(self.registers.get(node, []))
        seen_bits = set(stack)
        while stack:
            bit = stack.pop()
            for kind, target in self.readers.get(bit, []):
                if kind == "register":
                    reached.add(target)
                elif target not in seen_cells:
                    seen_cells.add(target)
                    for output in self.combinational[target]:
                        if output not in seen_bits:
                            seen_bits.add(output)
                            stack.append(output)
        self.cone_cache[node] = reached
        return reached

    def shortest(self, start, stops, depth):
        """Breadth-first register distances from start, halted at stops."""
        parent = {start: None}
        distance = {start: 0}
        frontier = [start]
        for level in range(1, depth + 1):
            following = []
            for node in frontier:
                if node in stops and node != start:
                    continue
                for target in self.next_registers(node):
                    if target not in distance:
                        distance[target] = level
                        parent[target] = node
                        following.append(target)
            frontier = following
        return distance, parent

    def region(self, node):
        """The tile instance that holds a node, or top."""
        if node not in self.regions:
            match = TILE_CELL.match(node)
            self.regions[node] = match.group(1) if match else "top"
        return self.regions[node]

    def unit(self, node):
        return node.split("/", 1)[0] if "/" in node else ""

    def cone(self, node, direction, region):
        """Registers and sink pins of one region that a register or a net
        bit reaches through logic alone, forward or backward."""
        key = (node, direction, region)
        if key in self.walk_cache:
            return self.walk_cache[key]
        if isinstance(node, int):
            stack = [node]
        elif direction == "forward":
            stack = list(self.registers.get(node, []))
        else:
            stack = list(self.register_inputs.get(node, []))
        seen_bits = set(stack)
        seen_cells = set()
        reached = set()
        while stack:
            bit = stack.pop()
            if direction == "forward":
                targets = self.readers.get(bit, [])
            else:
                targets = [self.drivers[bit]] if bit in self.drivers else []
            for kind, target in targets:
                if self.region(target) != region:
                    continue
                if kind == "register":
                    reached.add(target)
                    continue
                if target in seen_cells:
                    continue
                seen_cells.add(target)
                following = (self.combinational[target] if direction == "forward"
                             else self.cell_inputs[target])
                for other in following:
                    if other not in seen_bits:
                        seen_bits.add(other)
                        stack.append(other)
        self.walk_cache[key] = reached
        return reached


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def check_path(graph, path):
    failures = []
    counts = []
    route_names = None
    ends = set()
    for route in path.routes:
        node = graph.find(route.end)
        if node is not None:
            ends.add(node)

    searches = {}
    for route in path.routes:
        start = graph.find(route.start)
        end = graph.find(route.end)
        if start is None or end is None:
            missing = route.start if start is None else route.end
            failures.append(f"bit {route.bit}: no register named {missing}")
            continue
        if start not in searches:
            searches[start] = graph.shortest(start, ends, path.bound + 3)
        distance, parent = searches[start]
        if end not in distance:
            failures.append(f"bit {route.bit}: {route.end} not reached from {route.start} "
                            f"within {path.bound + 3} registers")
            continue
        counts.append(distance[end])
        chain = []
        node = parent[end]
        while node is not None and node != start:
            chain.append(node)
            node = parent[node]
        chain.reverse()
        names = []
        for position, node in enumerate(chain):
            expected = route.stations[position] if position < len(route.stations) else None
            if expected is not None and graph.find(expected) == node:
                names.append(expected)
            else:
                names.append(graph.label(node))
                if distance[end] == path.cycles:
                    failures.append(f"bit {route.bit}: route passes {graph.label(node)}, "
                                    f"not {expected}")
        if route_names is None:
            route_names = [route.start] + names + [route.end]

    for name in path.reserved:
        start = graph.find(name)
        if start is None:
            continue
        distance, _ = graph.shortest(start, ends, path.bound + 3)
        if any(node in distance for node in ends):
            failures.append(f"reserved bit {name} reaches a tile register")

    low = min(counts) if counts else None
    high = max(counts) if counts else None
    if counts and (low != path.cycles or high != path.cycles):
        failures.insert(0, f"cycles {low} to {high} differ from the plan's {path.cycles}")
    if counts and high > path.bound:
        failures.insert(0, f"cycles {high} exceed the bound {path.bound}")
    return low, high, len(counts), failures, route_names


def top_walk(graph, pin, direction, units, depth):
    """Registers of the route's units out from a pin, up to the far unit."""
    level = {}
    parent = {}
    failures = []
    frontier = [pin]
    for step in range(1, depth + 1):
        following = []
        reached = []
        for node in frontier:
            targets = graph.cone(node, direction, "top")

            # A station has no logic in front of it, so its data cone holds
            # exactly one register of the route. A second one is the mark
            # of a bypassed start register.
            if direction == "backward" and node != pin and graph.unit(node) == units[0]:
                ahead = [target for target in targets if graph.unit(target) in units]
                if len(ahead) != 1:
                    failures.append(f"station {node} has {len(ahead)} registers of the route "
                                    f"ahead of it, not 1")

            for target in sorted(targets):
                if target in level or graph.unit(target) not in units:
                    continue
                level[target] = step
                parent[target] = node
                (reached if graph.unit(target) == units[-1] else following).append(target)
        if reached:
            chains = {}
            for target in reached:
                chain = [target]
                while parent[chain[-1]] != pin:
                    chain.append(parent[chain[-1]])
                chains[target] = chain[::-1]
            return step, chains, failures
        frontier = following
    return None, {}, failures


def tile_walk(graph, pin, direction, region, wanted, depth):
    """Register distances from a pin into its tile, up to the wanted sinks."""
    level = {}
    parent = {}
    frontier = [pin]
    for step in range(1, depth + 1):
        following = []
        for node in frontier:
            for target in sorted(graph.cone(node, direction, region)):
                if target not in level:
                    level[target] = step
                    parent[target] = node
                    following.append(target)
        if all(name in level for name in wanted):
            break
        frontier = following
    return level, parent


def chain_to(parent, pin, node):
    chain = [node]
    while parent[chain[-1]] != pin:
        chain.append(parent[chain[-1]])
    return chain[::-1]


def check_netlist_path(graph, path):
    failures = []
    counts = []
    route_names = None
    depth = path.bound + 3

    groups = collections.OrderedDict()
    for route in path.routes:
        groups.setdefault((route.tile, route.pin), []).append(route)

    for (tile, pin), routes in groups.items():
        first = routes[0]
        name = f"u_tile_{tile}.{pin}"
        region = f"u_tile_{tile}"
        bit = graph.net_bits.get(name)
        if not isinstance(bit, int):
            problem = f"no pin {name}" if bit is None else f"pin {name} is tied to {bit}"
            failures.extend(f"bit {route.bit}: {problem}" for route in routes)
            continue
        inward, outward = ("forward", "backward") if first.direction == "in" else ("backward", "forward")

        # Top side, through the stations to the far unit
        top_level, chains, problems = top_walk(graph, bit, outward, first.units, depth)
        failures.extend(f"bit {first.bit}: {problem}" for problem in problems)
        if top_level is None:
            failures.extend(f"bit {route.bit}: no register of {first.units[-1]} within {depth} "
                            f"registers of {name}" for route in routes)
            continue
        passed = sorted({" > ".join(graph.unit(node) for node in chain) for chain in chains.values()})
        for units in passed:
            if units != " > ".join(first.units):
                failures.append(f"bit {first.bit}: route passes {units}, "
                                f"not {' > '.join(first.units)}")

        # Tile side, to the register at the pin or to a bank pin
        wanted = [route.end for route in routes if route.end in graph.registers]
        level, parent = tile_walk(graph, bit, inward, region, wanted, depth)
        at_pin = sorted(node for node, step in level.items() if step == 1)
        for route in routes:
            if route.end is not None:
                if route.end not in graph.registers:
                    failures.append(f"bit {route.bit}: no bank pin named {route.end}")
                    continue
                if route.end not in level:
                    failures.append(f"bit {route.bit}: {route.end} not reached from {name} "
                                    f"within {depth} registers")
                    continue
                ends = [route.end]
            elif not at_pin:
                failures.append(f"bit {route.bit}: {name} "
                                f"{'loads' if first.direction == 'in' else 'is driven by'} "
                                f"no tile register")
                continue
            else:
                ends = at_pin
                if first.direction == "out" and len(at_pin) != 1:
                    failures.append(f"bit {route.bit}: {name} is driven by {len(at_pin)} tile "
                                    f"registers, not 1")
            for end in ends:
                counts.extend(top_level + level[end] - 1 for _ in chains)
            if route_names is None:
                top_chain = chains[min(chains)]
                tile_chain = chain_to(parent, bit, ends[0])
                if first.direction == "in":
                    route_names = top_chain[::-1] + [f"{name} (pin)"] + tile_chain
                else:
                    route_names = tile_chain[::-1] + [f"{name} (pin)"] + top_chain

    for tile, pin in path.reserved:
        name = f"u_tile_{tile}.{pin}"
        bit = graph.net_bits.get(name)
        if bit is None:
            failures.append(f"no pin {name}")
        elif isinstance(bit, int) and graph.cone(bit, "forward", f"u_tile_{tile}"):
            failures.append(f"reserved pin {name} loads a tile register")

    low = min(counts) if counts else None
    high = max(counts) if counts else None
    if counts and (low != path.cycles or high != path.cycles):
        failures.insert(0, f"cycles {low} to {high} differ from the plan's {path.cycles}")
    if counts and high > path.bound:
        failures.insert(0, f"cycles {high} exceed the bound {path.bound}")
    return low, high, len(counts), failures, route_names


def main():
    parser = argparse.ArgumentParser(description="Count registers on every spine bus bit.")
    parser.add_argument("--rtl", default=os.path.join(REPO, "rtl"),
                        help="RTL folder (default: the repository's)")
    parser.add_argument("--netlist", nargs="+",
                        help="synthesized netlists of icp_top and icp_tile instead of RTL")
    parser.add_argument("--build", default=os.path.join(REPO, "build/checks"))
    parser.add_argument("--verbose", action="store_true", help="list every failing bit")
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    if arguments.netlist:
        netlist, notes, liberty = elaborate_netlists(arguments.netlist, arguments.build)
    else:
        netlist, notes = elaborate_rtl(arguments.rtl, arguments.build)
        liberty = {}
    for note in notes:
        print(f"bus_latency: {note}")
    if netlist is None:
        print("bus_latency: FAIL (design could not be read)")
        return 1

    graph = Graph(netlist, liberty)
    if graph.unknown:
        kinds = ", ".join(f"{kind} ({count})" for kind, count in sorted(graph.unknown.items()))
        print(f"bus_latency: cells of no Liberty view: {kinds}")
        print("bus_latency: FAIL (design could not be read)")
        return 1

    plan = netlist_plan() if arguments.netlist else bus_plan()
    check = check_netlist_path if arguments.netlist else check_path
    failed = 0
    print(f"{'path':<16} {'routes':>6}  {'min':>3}  {'max':>3}  {'plan':>4}  {'bound':>5}  result")
    details = []
    for path in plan:
        low, high, traced, failures, route_names = check(graph, path)
        verdict = "FAIL" if failures or not traced else "PASS"
        if verdict == "FAIL":
            failed += 1
        shown = lambda value: "-" if value is None else str(value)
        print(f"{path.name:<16} {traced:>6}  {shown(low):>3}  {shown(high):>3}  "
              f"{path.cycles:>4}  {path.bound:>5}  {verdict}")
        if route_names:
            details.append(f"  {path.name}: {' > '.join(route_names)}")
        for failure in failures[:None if arguments.verbose else 3]:
            details.append(f"  {path.name}: {failure}")
        if len(failures) > 3 and not arguments.verbose:
            details.append(f"  {path.name}: {len(failures) - 3} more failures")
    print("min and max: clock cycles (registers after the start) over every route")
    print("\n".join(details))
    print(f"bus_latency: {'FAIL' if failed else 'PASS'} ({failed} of {len(plan)} paths failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
