#!/usr/bin/env python3
# ===========================================================================
# view_limits.py : pin slew and load limits for a timing view
# ===========================================================================

# A view from write_timing_model carries no pin limits, so the parent's
# repair and electrical check would pass any slew into the block and any
# load on its outputs. Each input gets the tightest max_transition of the
# cell pins that it drives inside the block. Each output gets its driver's
# max_capacitance less the wire and pin load already on the net inside.
# An output driven by a tie cell is a constant: it has no timing arc, and
# the library gives the tie cell no max_capacitance, so it gets no limit
# and is listed by name.

import argparse
import gzip
import re
import sys
from pathlib import Path

GROUP = re.compile(r'^\s*([\w.]+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;\s*$')


class LimitError(Exception):
    pass


# ---------------------------------------------------------------------------
# Cell libraries
# ---------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def unit_scale(text, attribute, base):
    """Factor from the library's unit to ps or fF."""
    match = re.search(rf'{attribute}\s*:\s*"?(\d*\.?\d*)\s*(\w+)"?\s*;', text)
    if attribute == "capacitive_load_unit":
        match = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)', text)
    if not match:
        raise LimitError(f"no {attribute}")
    value = float(match.group(1) or 1)
    unit = match.group(2).lower()
    factors = {"ps": 1.0, "ns": 1e3, "ff": 1.0, "pf": 1e3}
    if unit not in factors:
        raise LimitError(f"unknown {attribute} {unit}")
    return value * factors[unit] / base


def read_cells(paths):
    """Per cell and pin: max_transition (ps), max_capacitance and capacitance (fF)."""
    pins = {}
    for path in paths:
        text = read_text(path)
        time = unit_scale(text, "time_unit", 1.0)
        load = unit_scale(text, "capacitive_load_unit", 1.0)
        default_transition = None
        match = re.search(r'default_max_transition\s*:\s*([\d.]+)\s*;', text)
        if match:
            default_transition = float(match.group(1)) * time
        stack = []
        for line in text.splitlines():
            group = GROUP.match(line)
            if group:
                stack.append((group.group(1), group.group(2)))
                if group.group(1) == "pin" and len(stack) >= 2 and stack[-2][0] == "cell":
                    pins[(stack[-2][1], group.group(2))] = {"max_transition": default_transition}
                continue
            if line.strip().startswith("}"):
                if stack:
                    stack.pop()
                continue
            attribute = ATTRIBUTE.match(line)
            if not attribute or len(stack) < 2 or stack[-1][0] != "pin" or stack[-2][0] != "cell":
                continue
            entry = pins[(stack[-2][1], stack[-1][1])]
            name, value = attribute.group(1), attribute.group(2)
            if name == "max_transition":
                entry["max_transition"] = float(value) * time
            elif name in ("max_capacitance", "capacitance"):
                entry[name] = float(value) * load
            elif name == "function":
                entry[name] = value.strip()
    return pins


def cell_pin(pins, master, terminal):
    if (master, terminal) not in pins:
        raise LimitError(f"no Liberty pin {master}/{terminal}")
    return pins[(master, terminal)]


# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

def read_wire_loads(path, nets):
    """Total capacitance of each named net in a SPEF, in fF."""
    text = read_text(path)
    match = re.search(r'^\*C_UNIT\s+([\d.]+)\s+(\w+)', text, re.M)
    if not match:
        raise LimitError(f"{path}: no *C_UNIT")
    scale = float(match.group(1)) * {"FF": 1.0, "PF": 1e3}[match.group(2).upper()]
    names = {}
    section = re.search(r'^\*NAME_MAP\s*$(.*?)^\*(?:PORTS|D_NET|POWER_NETS|GROUND_NETS)', text, re.M | re.S)
    if section:
        for line in section.group(1).splitlines():
            fields = line.split()
            if len(fields) == 2:
                names[fields[0]] = fields[1].replace("\\", "")
    loads = {}
    for found in re.finditer(r'^\*D_NET\s+(\S+)\s+([\d.eE+-]+)', text, re.M):
        name = names.get(found.group(1), found.group(1).replace("\\", ""))
        if name in nets:
            loads[name] = float(found.group(2)) * scale
    missing = sorted(set(nets) - set(loads))
    if missing:
        raise LimitError(f"{path}: no parasitics for {len(missing)} port nets, such as {missing[0]}")
    return loads


# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

def read_ports(path):
    """Ports with their nets and the cell pins on those nets."""
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "port" and len(fields) == 4:
            ports[fields[1]] = {"direction": fields[2], "net": fields[3], "pins": []}
        elif fields[0] == "pin" and len(fields) == 5 and fields[1] in ports:
            ports[fields[1]]["pins"].append((fields[2], fields[3], fields[4]))
        else:
            raise LimitError(f"{path}:{number}: unparsed line: {line}")
    if not ports:
        raise LimitError(f"{path}: no ports")
    return ports


def port_limits(ports, pins, wire_loads):
    limits = {}
    constants = {}
    for name, port in sorted(ports.items()):
        if port["direction"] == "input":
            transitions = [cell_pin(pins, master, terminal).get("max_transition")
                           for master, terminal, direction in port["pins"] if direction == "INPUT"]
            # an input that the block leaves unread has nothing to protect
            if not port["pins"]:
                continue
            if not transitions or None in transitions:
                raise LimitError(f"input {name}: no max_transition on its loads")
            limits[name] = ("max_transition", min(transitions))
        elif port["direction"] == "output":
            drivers = [(master, terminal) for master, terminal, direction in port["pins"]
                       if direction == "OUTPUT"]
            if len(drivers) != 1:
                raise LimitError(f"output {name}: {len(drivers)} drivers")
            driver = cell_pin(pins, *drivers[0])
            # a tie cell: constant, no arc, and no limit in the library
            if "max_capacitance" not in driver and driver.get("function") in ("0", "1"):
                constants[name] = drivers[0][0]
                continue
            if "max_capacitance" not in driver:
                raise LimitError(f"output {name}: no max_capacitance on {drivers[0][0]}")
            inside = wire_loads[port["net"]]
            inside += sum(cell_pin(pins, master, terminal).get("capacitance", 0.0)
                          for master, terminal, direction in port["pins"] if direction == "INPUT")
            spare = driver["max_capacitance"] - inside
            if spare <= 0:
                raise LimitError(f"output {name}: {inside:.2f} fF inside already exceeds its driver")
            limits[name] = ("max_capacitance", spare)
        else:
            raise LimitError(f"port {name}: direction {port['direction']}")
    return limits, constants


# ---------------------------------------------------------------------------
# View
# ---------------------------------------------------------------------------

def write_view(path, limits):
    text = Path(path).read_text()
    time = unit_scale(text, "time_unit", 1.0)
    load = unit_scale(text, "capacitive_load_unit", 1.0)
    out = []
    stack = []
    placed = set()
    for line in text.splitlines():
        group = GROUP.match(line)
        if group:
            stack.append((group.group(1), group.group(2)))
        elif line.strip().startswith("}") and stack:
            stack.pop()
        out.append(line)
        attribute = ATTRIBUTE.match(line)
        if not attribute or attribute.group(1) != "direction" or not stack or stack[-1][0] != "pin":
            continue
        name = stack[-1][1].replace("\\", "")
        if name not in limits:
            continue
        kind, value = limits[name]
        scale = time if kind == "max_transition" else load
        indent = re.match(r"\s*", line).group(0)
        out.append(f"{indent}{kind} : {value / scale:.4f};")
        placed.add(name)
    missing = sorted(set(limits) - placed)
    if missing:
        raise LimitError(f"{path}: {len(missing)} ports without a pin group, such as {missing[0]}")
    Path(path).write_text("\n".join(out) + "\n")
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    try:
        ports = read_ports(args.ports)
        pins = read_cells(args.libs)
        outputs = [port["net"] for port in ports.values() if port["direction"] == "output"]
        limits, constants = port_limits(ports, pins, read_wire_loads(args.spef, outputs))
        write_view(args.view, limits)
    except (LimitError, OSError, ValueError, KeyError) as error:
        print(f"view_limits: FAIL {error}")
        return 1
    with open(args.report, "w") as report:
        for name, (kind, value) in sorted(limits.items()):
            unit = "ps" if kind == "max_transition" else "fF"
            report.write(f"{name} {kind} {value:.2f} {unit}\n")
        for name, master in sorted(constants.items()):
            report.write(f"{name} constant {master} no limit\n")
    unread = sum(1 for port in ports.values() if port["direction"] == "input" and not port["pins"])
    print(f"view_limits: {unread} unread inputs without a limit")
    if constants:
        print(f"view_limits: {len(constants)} constant outputs without a limit (tie cells): "
              + ", ".join(f"{name} ({master})" for name, master in sorted(constants.items())))
    for kind in ("max_transition", "max_capacitance"):
        values = [value for k, value in limits.values() if k == kind]
        if values:
            print(f"view_limits: {kind} on {len(values)} pins, {min(values):.2f} to {max(values):.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
