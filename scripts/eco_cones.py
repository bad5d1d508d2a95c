#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists.

    eco_cones.py --old OLD.v --new NEW.v --lef CELLS.lef [--lef MACRO.lef ...]
                 --top hpic_top --out PATCH.tcl --summary SUMMARY.json

Compares the fan-in cone of every register, macro and output port in the two
netlists of one synthesis, structurally, with registers, ports and macros as
named leaves. Each endpoint whose cone differs, and each new register, is
written to PATCH.tcl as the new netlist's cone: the combinational cells to
create and how their leaves reach nets that the routed database already has.
The ECO stage sources the patch; equivalence of the result with the new
netlist is left to sign-off.
"""
import argparse
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|s?dfrbpq|dll|dlh|sdfbb|dfrbpq|s?lgcp|slgcp|sighold)")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
PREFIX = "eco13_"
PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def read_liberty_functions(path):
    """Output functions of the combinational cells, as Python expressions."""
    functions = defaultdict(dict)
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin:
                text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = text
    if not functions:
        raise SystemExit(f"eco_cones: no cell function read from {path}")
    return functions


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not directions:
        raise SystemExit("eco_cones: no pin directions read from the LEF files")
    return directions


CONSTANT = re.compile(r"(\d+)'([bh])([0-9a-fA-F_]+)")


def expand(value, widths):
    """Bits of a connection, most significant first."""
    value = value.strip()
    if value.startswith("{"):
        if not value.endswith("}"):
            raise SystemExit(f"eco_cones: unreadable concatenation {value[:60]}")
        bits = []
        for item in re.findall(r"\\\S+\s|[^,\s{}][^,{}]*", value[1:-1]):
            bits.extend(expand(item, widths))
        return bits
    constant = CONSTANT.fullmatch(value)
    if constant:
        width = int(constant.group(1))
        number = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
        return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    name = unescape(value)
    part = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
    if part and not value.startswith("\\"):
        high, low = int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f"{part.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_netlist(path, top, directions):
    """Ports with directions and instances with their connections, bit by bit."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise SystemExit(f"eco_cones: no module {top} in {path}")
    body = match.group(1)
    ports = {}
    widths = {}
    instances = {}
    for statement in body.split(";"):
        words = statement.strip()
        if not words:
            continue
        head = words.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire", "reg"):
            rest = words[len(head):].strip()
            width = None
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            if bus:
                width = (int(bus.group(1)), int(bus.group(2)))
                rest = bus.group(3)
            for name in [unescape(item) for item in re.findall(r"\\\S+\s|[^,\s]+", rest)]:
                if width:
                    widths[name] = width
                if head in ("input", "output", "inout"):
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        for bit in range(width[0], width[1] + step, step):
                            ports[f"{name}[{bit}]"] = head
                    else:
                        ports[name] = head
            continue
        if head == "module" or head.startswith("("):
            continue
        if head == "assign":
            raise SystemExit(f"eco_cones: {path} has an assign statement, which this patch reader does not take: {words[:80]}")
        cell = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", words, re.S)
        if not cell:
            raise SystemExit(f"eco_cones: unreadable statement in {path}: {words[:80]}")
        master, name, connections = cell.group(1), unescape(cell.group(2)), cell.group(3)
        if master not in directions:
            raise SystemExit(f"eco_cones: no LEF pin directions for {master}")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", connections + " "):
            if value.strip() == "":
                continue
            bits = expand(value, widths)
            if len(bits) == 1 and pin in directions[master]:
                pins[pin] = bits[0]
                continue
            names = sorted((int(bit.group(1)), key) for key in directions[master]
                           for bit in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", key)] if bit)
            if len(names) != len(bits):
                raise SystemExit(f"eco_cones: {name}/{pin} has {len(bits)} bits, its LEF {len(names)}")
            for (_, key), bit in zip(reversed(names), bits):
                pins[key] = bit
        instances[name] = (master, pins)
    if not instances:
        raise SystemExit(f"eco_cones: no instance read from {path}")
    return ports, instances


class Netlist:
    def __init__(self, path, top, directions):
        self.ports, self.instances = read_netlist(path, top, directions)
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            elif direction == "output":
                self.loads[name].append(("port", name))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_cones: {master} has no pin {pin} in the LEF")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}

    def is_leaf(self, name):
        master = self.instances[name][0]
        return bool(SEQUENTIAL.match(master)) or master in TIE or not master.startswith("sg13g2_")

    def inputs(self, name):
        master, pins = self.instances[name]
        return sorted((pin, net) for pin, net in pins.items() if self.directions[master].get(pin) != "OUTPUT")

    def value(self, net, leaves, functions):
        """Value of net on the random patterns that leaves gives its leaves."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            constant = re.fullmatch(r"1'b([01])", current)
            if constant:
                self.memo[current] = MASK if constant.group(1) == "1" else 0
                stack.pop()
                continue
            if current not in self.driver:
                raise SystemExit(f"eco_cones: net {current} has no driver")
            name, pin = self.driver[current]
            master = "port" if name == "port" else self.instances[name][0]
            if name == "port":
                self.memo[current] = leaves(("port", pin))
            elif master in TIE:
                self.memo[current] = MASK if TIE[master] == "1" else 0
            elif self.is_leaf(name):
                if pin == "Q_N":
                    self.memo[current] = ~leaves((name, "Q")) & MASK
                else:
                    self.memo[current] = leaves((name, pin))
            else:
                missing = [input_net for _, input_net in self.inputs(name) if input_net not in self.memo]
                if missing:
                    if len(stack) > 1000000:
                        raise SystemExit("eco_cones: combinational loop")
                    stack.extend(missing)
                    continue
                if pin not in functions.get(master, {}):
                    raise SystemExit(f"eco_cones: no function of {master}/{pin}")
                names = {input_pin: self.memo[input_net] for input_pin, input_net in self.inputs(name)}
                self.memo[current] = eval(functions[master][pin], {"__builtins__": {}}, names) & MASK
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        """Every input pin of a leaf cell and every output port, with its net."""
        found = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_leaf(name) or master in TIE:
                continue
            for pin, net in self.inputs(name):
                found[(name, pin)] = net
        for name, direction in self.ports.items():
            if direction == "output":
                found[("port", name)] = name
        return found

    def cone(self, net, cells):
        """Collect the combinational cells that drive net, leaves excluded."""
        stack = [net]
        while stack:
            net = stack.pop()
            if net not in self.driver:
                continue
            name, _ = self.driver[net]
            if name == "port" or self.is_leaf(name) or name in cells:
                continue
            cells.add(name)
            stack.extend(input_net for _, input_net in self.inputs(name))


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True, help="netlist of the frozen design's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched design's synthesis")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for their functions")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    print(f"eco_cones: reading {args.old}", flush=True)
    old = Netlist(args.old, args.top, directions)
    print(f"eco_cones: reading {args.new}", flush=True)
    new = Netlist(args.new, args.top, directions)
    if set(old.ports) != set(new.ports):
        raise SystemExit("eco_cones: the ports differ; a port change is not an ECO this script makes")

    # Registers and macros that the patch adds or removes
    added = sorted(name for name in new.instances if new.is_leaf(name) and name not in old.instances
                   and new.instances[name][0] not in TIE)
    removed = sorted(name for name in old.instances if old.is_leaf(name) and name not in new.instances
                     and old.instances[name][0] not in TIE)
    if removed:
        raise SystemExit(f"eco_cones: the patch removes registers or macros, which this script does not take: {removed[:10]}")
    for name in added:
        if not SEQUENTIAL.match(new.instances[name][0]):
            raise SystemExit(f"eco_cones: the patch adds {name} ({new.instances[name][0]}), which is no register")

    # Endpoints whose function differs on random values of the leaves
    functions = read_liberty_functions(args.liberty)
    generator = random.Random(args.seed)
    drawn = {}

    def leaves(key):
        if key not in drawn:
            drawn[key] = generator.getrandbits(PATTERNS)
        return drawn[key]

    old_endpoints = old.endpoints()
    changed = []
    for endpoint, net in sorted(new.endpoints().items()):
        if endpoint[0] in added:
            changed.append(endpoint)
        elif endpoint not in old_endpoints:
            raise SystemExit(f"eco_cones: endpoint {endpoint} is new on an old cell")
        elif new.value(net, leaves, functions) != old.value(old_endpoints[endpoint], leaves, functions):
            changed.append(endpoint)
    print(f"eco_cones: {len(added)} registers added, {len(changed)} endpoints changed", flush=True)

    # Clock and reset pins of new registers ride on the net of an old register
    # that shares them; the ECO stage picks the nearest with room
    riding = {"CLK", "RESET_B"}
    siblings = {}
    for name in added:
        master, pins = new.instances[name]
        for pin in sorted(riding & set(pins)):
            net = pins[pin]
            candidates = sorted(load for load, load_pin in new.loads[net]
                                if load_pin == pin and load not in added and load in old.instances)
            if not candidates:
                raise SystemExit(f"eco_cones: no old register shares {name}/{pin}")
            siblings[(name, pin)] = candidates

    # Cones of the changed data endpoints
    cells = set()
    data_endpoints = [endpoint for endpoint in changed
                      if not (endpoint[0] in added and endpoint[1] in riding)]
    for endpoint in data_endpoints:
        if endpoint[0] == "port":
            raise SystemExit(f"eco_cones: output port {endpoint[1]} changed, which this script does not take")
        if endpoint[1] in riding:
            raise SystemExit(f"eco_cones: the clock or reset of old register {endpoint[0]} changed")
        new.cone(new.instances[endpoint[0]][1][endpoint[1]], cells)

    # Nets: made anew inside the patch, or leaves found in the database
    def net_ref(net):
        constant = re.fullmatch(r"1'b([01])", net)
        if constant:
            return f"const {constant.group(1)}"
        name, pin = new.driver.get(net, (None, None))
        if name is None:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        if name == "port":
            return f"port {tcl_quote(pin)}"
        if name in cells or name in added:
            return f"new {tcl_quote(PREFIX + 'net_' + net)}"
        if new.instances[name][0] in TIE:
            return f"const {TIE[new.instances[name][0]]}"
        return f"pin {tcl_quote(name)} {pin}"

    lines = ["# Functional ECO patch, generated by scripts/eco_cones.py from", f"#   {args.old}", f"#   {args.new}", ""]
    for name in sorted(cells):
        master, pins = new.instances[name]
        connections = " ".join(f"{pin} {{{net_ref(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"eco_cell {tcl_quote(PREFIX + name)} {master} {{{connections}}}")
    for name in added:
        master, pins = new.instances[name]
        connections = []
        riders = []
        for pin, net in sorted(pins.items()):
            if pin in riding:
                riders.append(f"{pin} {{{' '.join(tcl_quote(other) for other in siblings[(name, pin)])}}}")
            else:
                connections.append(f"{pin} {{{net_ref(net)}}}")
        lines.append(f"eco_register {tcl_quote(name)} {master} {{{' '.join(connections)}}} {{{' '.join(riders)}}}")
    for name, pin in data_endpoints:
        if name in added:
            continue
        lines.append(f"eco_endpoint {tcl_quote(name)} {pin} {{{net_ref(new.instances[name][1][pin])}}}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for name in cells:
        masters[new.instances[name][0]] += 1
    nets = set()
    for name in list(cells) + added:
        nets.update(new.instances[name][1].values())
    summary = {
        "registers_added": added,
        "endpoints_changed": [f"{name}/{pin}" for name, pin in changed],
        "cone_cells": len(cells),
        "cone_masters": dict(sorted(masters.items())),
        "cells_added": len(cells) + len(added),
        "nets_touched": len(nets),
        "sibling_candidates": {f"{name}/{pin}": len(others) for (name, pin), others in sorted(siblings.items())},
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    print(f"eco_cones: {len(cells)} cone cells and {len(added)} registers, {len(nets)} nets, patch in {args.out}")
    for endpoint in summary["endpoints_changed"]:
        print(f"eco_cones: changed {endpoint}")
    return 0


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


if __name__ == "__main__":
    sys.exit(main())
