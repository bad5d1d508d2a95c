#!/usr/bin/env python3
# Reset-domain crossings of a netlist

import argparse
import fnmatch
import re
import sys
import time
import traceback
from pathlib import Path


class Unreadable(Exception):
    pass


def say(text):
    print(f"reset_crossing: {text}", flush=True)


LIBERTY_SKIP = re.compile(r"(?:\s+|/\*.*?\*/|//[^\n]*|\\\r?\n)+", re.S)
LIBERTY_NAME = re.compile(r"[A-Za-z_][\w.]*")
LIBERTY_VALUE = re.compile(r"[^;\n}]*")
LIBERTY_PAREN = re.compile(r'[()"]')


def parse_liberty(path):
    """The groups of a Liberty file, each as (kind, argument, simple attributes, child groups)."""
    text = Path(path).read_text()
    top = ("file", "", {}, [])
    stack = [top]
    position = 0

    def where():
        return f"{path}, line {text.count(chr(10), 0, position) + 1}"

    while True:
        skip = LIBERTY_SKIP.match(text, position)
        if skip:
            position = skip.end()
        if position >= len(text):
            break
        mark = text[position]
        if mark == "}":
            stack.pop()
            if not stack:
                raise Unreadable(f"{where()}: unbalanced braces")
            position += 1
            continue
        if mark == ";":
            position += 1
            continue
        name = LIBERTY_NAME.match(text, position)
        if not name:
            raise Unreadable(f"{where()}: cannot read '{text[position:position + 20]}'")
        position = name.end()
        skip = LIBERTY_SKIP.match(text, position)
        if skip:
            position = skip.end()
        mark = text[position:position + 1]

        # Simple attribute
        if mark == ":":
            position += 1
            skip = LIBERTY_SKIP.match(text, position)
            if skip:
                position = skip.end()
            if text[position:position + 1] == '"':
                end = text.find('"', position + 1)
                if end < 0:
                    raise Unreadable(f"{where()}: unterminated string")
                value = text[position + 1:end]
                position = end + 1
            else:
                match = LIBERTY_VALUE.match(text, position)
                value = match.group(0).strip()
                position = match.end()
            stack[-1][2][name.group(0)] = value
            continue

        # Group or complex attribute
        if mark != "(":
            raise Unreadable(f"{where()}: '{name.group(0)}' is followed by neither ':' nor '('")
        depth = 0
        start = position
        while True:
            match = LIBERTY_PAREN.search(text, position)
            if not match:
                raise Unreadable(f"{where()}: unbalanced parentheses")
            position = match.end()
            if match.group(0) == '"':
                end = text.find('"', position)
                if end < 0:
                    raise Unreadable(f"{where()}: unterminated string")
                position = end + 1
            elif match.group(0) == "(":
                depth += 1
            else:
                depth -= 1
                if depth == 0:
                    break
        argument = text[start + 1:position - 1].strip().strip('"')
        skip = LIBERTY_SKIP.match(text, position)
        if skip:
            position = skip.end()
        if text[position:position + 1] == "{":
            group = (name.group(0), argument, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            position += 1
    if len(stack) != 1:
        raise Unreadable(f"{path}: the file ends inside a group")
    return top


def names_in(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression or ""))


def plain(expression):
    return re.sub(r"[\s()]", "", expression or "")


def cell_model(cell):
    """What each pin of a library cell is, from its Liberty groups."""
    _, name, attributes, children = cell
    pins = {}
    for kind, argument, pin_attributes, members in children:
        if kind == "pin":
            pins.setdefault(argument, dict(pin_attributes))
        elif kind in ("bus", "bundle"):
            merged = dict(pin_attributes)
            for member in members:
                if member[0] == "pin":
                    for key, value in member[2].items():
                        merged.setdefault(key, value)
            pins.setdefault(argument, merged)
    inputs = [pin for pin, info in pins.items() if info.get("direction") == "input"]
    outputs = [pin for pin, info in pins.items() if info.get("direction") == "output"]
    model = {"name": name, "pins": pins, "inputs": inputs, "outputs": outputs, "kind": "unknown"}

    # Scan pins, named on the pins or in the test cell
    scan = {pin for pin in inputs if pins[pin].get("nextstate_type") in ("scan_in", "scan_enable")}
    for group in children:
        if group[0] == "test_cell":
            for kind, argument, pin_attributes, _ in group[3]:
                if kind == "pin" and pin_attributes.get("signal_type") in ("test_scan_in", "test_scan_enable"):
                    scan.add(argument)
    storage = [group for group in children if group[0] in ("ff", "latch", "ff_bank", "latch_bank", "statetable")]

    if attributes.get("clock_gating_integrated_cell"):
        model.update(kind="clock_gate",
                     clock=[pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true"],
                     data=[pin for pin in inputs if pins[pin].get("clock_gate_enable_pin") == "true"],
                     scan=[pin for pin in inputs if pins[pin].get("clock_gate_test_pin") == "true"],
                     outputs=[pin for pin in outputs if pins[pin].get("clock_gate_out_pin") == "true"])
        if len(model["clock"]) != 1 or len(model["outputs"]) != 1 or not model["data"]:
            model["kind"] = "unknown"
    elif len(storage) == 1 and storage[0][0] in ("ff", "latch"):
        kind, _, state, _ = storage[0]
        clock = names_in(state.get("clocked_on" if kind == "ff" else "enable"))
        data = names_in(state.get("next_state" if kind == "ff" else "data_in")) - scan
        reset = names_in(state.get("clear")) | names_in(state.get("preset"))
        used = clock | data | reset | scan
        if not clock or not data or not used <= set(inputs):
            return model
        model.update(kind="flop" if kind == "ff" else "latch", clock=sorted(clock),
                     data=sorted(data | (set(inputs) - used)), reset=sorted(reset),
                     scan=sorted(scan & set(inputs)))
    elif storage:
        return model
    elif not outputs:
        model["kind"] = "none"
    elif not inputs and len(outputs) == 1 and plain(pins[outputs[0]].get("function")) in ("0", "1"):
        model.update(kind="tie", value=plain(pins[outputs[0]]["function"]))
    elif all(pins[pin].get("function") for pin in outputs):
        depends = {}
        for pin in outputs:
            used = (names_in(pins[pin]["function"]) | names_in(pins[pin].get("three_state"))) & set(inputs)
            depends[pin] = sorted(used) if used else list(inputs)
        model.update(kind="logic", depends=depends)
        if len(inputs) == 1 and len(outputs) == 1:
            function = plain(pins[outputs[0]]["function"])
            if function == inputs[0]:
                model["kind"] = "buffer"
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                model["kind"] = "inverter"
    return model


def read_libraries(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        found = [group for top in library[3] if top[0] == "library" for group in top[3] if group[0] == "cell"]
        if not found:
            raise Unreadable(f"{path} holds no cells")
        for cell in found:
            cells.setdefault(cell[1], cell_model(cell))
        say(f"{path}: {counted(len(found), 'cell')}")
    return cells


VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<mark>[()\[\]{}:;,.#=])
    """, re.X | re.S)


def tokenize(path):
    text = Path(path).read_text()
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"{path}, line {line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(0)
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


class Netlist:
    """A flat gate-level module: its ports, instances and their pin-to-net connections."""

    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0
        self.vectors = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = []
        self.read_module()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise Unreadable(f"{self.path}: the file ends inside the module")
        if expected is not None and token[1] != expected:
            raise Unreadable(f"{self.path}: expected '{expected}' but read '{token[1]}' "
                             f"after '{' '.join(value for _, value in self.tokens[self.position - 6:self.position])}'")
        self.position += 1
        return token[1]

    def take_name(self):
        kind, value = self.peek()
        if kind != "name":
            raise Unreadable(f"{self.path}: expected a name but read '{value}'")
        self.position += 1
        return value

    def take_number(self):
        kind, value = self.peek()
        if kind != "number" or not value.isdigit():
            raise Unreadable(f"{self.path}: expected a number but read '{value}'")
        self.position += 1
        return int(value)

    def take_range(self):
        self.take("[")
        high = self.take_number()
        self.take(":")
        low = self.take_number()
        self.take("]")
        return high, low

    def read_module(self):
        modules = sum(1 for kind, value in self.tokens if kind == "name" and value == "module")
        if modules != 1:
            raise Unreadable(f"{self.path} holds {modules} modules; this check reads one flat module")
        self.take("module")
        self.design = self.take_name()
        if self.peek()[1] == "#":
            raise Unreadable(f"{self.path}: {self.design} has parameters")
        self.take("(")
        while self.peek()[1] != ")":
            self.take_name()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        pending = []
        while self.peek()[1] != "endmodule":
            word = self.take_name()
            if word in ("input", "output", "inout", "wire"):
                self.read_declaration(word)
            elif word == "assign":
                left = self.read_expression()
                self.take("=")
                right = self.read_expression()
                self.take(";")
                pending.append(("assign", left, right))
            elif word in ("reg", "always", "initial", "generate", "supply0", "supply1", "tri", "defparam"):
                raise Unreadable(f"{self.path}: '{word}' is not a gate-level statement")
            else:
                pending.append(("instance", word) + self.read_instance(word))
        self.take("endmodule")

        # Expand the connections once every vector is declared
        for item in pending:
            if item[0] == "assign":
                left, right = self.bits(item[1]), self.bits(item[2])
                if len(left) != len(right):
                    raise Unreadable(f"{self.path}: an assign joins {len(left)} bits to {len(right)}")
                self.aliases.extend(zip(left, right))
                continue
            _, master, name, connections = item
            pins = {}
            for pin, expression in connections:
                nets = self.bits(expression)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            if name in self.instances:
                raise Unreadable(f"{self.path}: instance {name} is declared twice")
            self.instances[name] = (master, pins)

        scalars = {net for _, pins in self.instances.values() for net in pins.values() if "[" in net}
        for net in scalars:
            base = net.split("[")[0]
            if base in self.vectors and not re.fullmatch(rf"{re.escape(base)}\[\d+\]", net):
                raise Unreadable(f"{self.path}: the name {net} cannot be told from a bit of {base}")

    def read_declaration(self, word):
        width = self.take_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take_name()
            if width:
                self.vectors[name] = width
            high, low = width or (None, None)
            bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)] if width else [name]
            if word == "input":
                self.inputs.update(bits)
            elif word == "output":
                self.outputs.update(bits)
            elif word == "inout":
                raise Unreadable(f"{self.path}: inout port {name}")
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def read_instance(self, master):
        if self.peek()[1] == "#":
            raise Unreadable(f"{self.path}: an instance of {master} has parameters")
        name = self.take_name()
        self.take("(")
        connections = []
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise Unreadable(f"{self.path}: {name} ({master}) is connected by position")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            expression = self.read_expression() if self.peek()[1] != ")" else None
            self.take(")")
            if expression is not None:
                connections.append((pin, expression))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return name, connections

    def read_expression(self):
        """A net expression as a nested tuple, expanded to bits later."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = self.take_number()
                inner = self.read_expression()
                self.take("}")
                return ("repeat", count, inner)
            parts = [self.read_expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.read_expression())
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            self.position += 1
            return ("constant", value)
        name = self.take_name()
        if self.peek()[1] != "[":
            return ("name", name)
        self.take("[")
        high = self.take_number()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.take_number()
            self.take("]")
            return ("range", name, high, low)
        self.take("]")
        return ("bit", name, high)

    def bits(self, expression):
        """The nets of an expression, the most significant first."""
        kind = expression[0]
        if kind == "concat":
            return [net for part in expression[1] for net in self.bits(part)]
        if kind == "repeat":
            return self.bits(expression[2]) * expression[1]
        if kind == "constant":
            match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-F_]+)", expression[1])
            if not match:
                raise Unreadable(f"{self.path}: constant {expression[1]} has no width or holds x or z")
            width = int(match.group(1) or 32)
            value = int(match.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
            return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
        name = expression[1]
        if kind == "name":
            if name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        if name not in self.vectors:
            raise Unreadable(f"{self.path}: {name} is indexed but not declared as a vector")
        if kind == "bit":
            return [f"{name}[{expression[2]}]"]
        high, low = expression[2], expression[3]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def counted(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def register_name(name):
    return re.sub(r"\$.*$", "", name)


def module_of(name):
    """The hierarchy that a flattened register name was in."""
    if "/" in name:
        return name.split("/")[0]
    path = register_name(name)
    return path.rsplit(".", 1)[0] if "." in path else "(top)"


class Design:
    def __init__(self, netlist, cells, boxes, clocks, homes, static):
        self.netlist = netlist
        self.cells = cells
        self.clocks = clocks
        self.homes = homes
        self.static = static
        self.models = {}
        self.boxes = {}
        missing = set()

        # Classify every instance
        for name, (master, _) in netlist.instances.items():
            box = next((spec for pattern, spec in boxes if fnmatch.fnmatchcase(master, pattern)), None)
            if box is not None:
                if master not in cells:
                    raise Unreadable(f"black box {master} ({name}) has no Liberty view to give its pin directions")
                self.boxes[name] = box
                self.models[name] = dict(cells[master], kind="box")
            elif master not in cells:
                missing.add(master)
            elif cells[master]["kind"] == "unknown":
                raise Unreadable(f"cell {master} ({name}) is neither combinational, a tie, a flip-flop, a latch "
                                 f"nor a clock gate in the Liberty")
            else:
                self.models[name] = cells[master]
        if missing:
            example = next(name for name, (master, _) in netlist.instances.items() if master in missing)
            more = f" and {counted(len(missing) - 1, 'other')}" if len(missing) > 1 else ""
            raise Unreadable(f"unknown cell {sorted(missing)[0]} ({example}){more}: "
                             f"not in the Liberty and not a black box")

        # Join the nets of each assign
        self.parent = {}
        for left, right in netlist.aliases:
            self.parent[self.find(left)] = self.find(right)

        # Find each net's driver and loads
        self.drivers = {}
        self.loads = {}
        for port in netlist.inputs:
            self.drive(self.find(port), ("port", port))
        for constant in ("1'b0", "1'b1"):
            self.drive(self.find(constant), ("constant", constant[-1]))
        for name, (master, pins) in netlist.instances.items():
            model = self.models[name]
            for pin, net in pins.items():
                base = pin.split("[")[0] if model["kind"] == "box" else pin
                info = model["pins"].get(base)
                if info is None:
                    raise Unreadable(f"{name} ({master}) has no pin {pin} in the Liberty")
                direction = info.get("direction")
                net = self.find(net)
                pins[pin] = net
                if direction == "output":
                    if model["kind"] == "tie":
                        self.drive(net, ("constant", model["value"]))
                    else:
                        self.drive(net, ("cell", name, pin))
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                elif model["kind"] not in ("none", "box"):
                    raise Unreadable(f"{name} ({master}) pin {pin} has direction '{direction}'")
        self.outputs = {self.find(port) for port in netlist.outputs}
        self.domain_memo = {}
        self.cone_memo = {}
        self.sources = []
        self.source_ids = {}
        self.root_memo = {}

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def drive(self, net, driver):
        if net in self.drivers:
            raise Unreadable(f"net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def pin_net(self, name, pin, what):
        net = self.netlist.instances[name][1].get(pin)
        if net is None:
            raise Unreadable(f"{name} ({self.netlist.instances[name][0]}): its {what} pin {pin} is unconnected")
        return net

    # Clock domains
    def clock_of(self, net, reader):
        start = net
        path = []
        while net not in self.domain_memo:
            path.append(net)
            if len(path) > 10000:
                raise Unreadable(f"the clock of {reader} loops at {net}")
            driver = self.drivers.get(net)
            if driver is None:
                raise Unreadable(f"the clock of {reader} reaches net {net}, which has no driver")
            if driver[0] == "port":
                if driver[1] not in self.clocks:
                    raise Unreadable(f"the clock of {reader} comes from port {driver[1]}, which is no clock "
                                     f"({', '.join(sorted(self.clocks))})")
                self.domain_memo[net] = driver[1]
                break
            if driver[0] == "constant":
                raise Unreadable(f"the clock of {reader} is tied to {driver[1]}")
            name, pin = driver[1], driver[2]
            model = self.models[name]
            master = self.netlist.instances[name][0]
            if model["kind"] in ("buffer", "inverter"):
                net = self.pin_net(name, model["inputs"][0], "input")
            elif model["kind"] == "clock_gate":
                net = self.pin_net(name, model["clock"][0], "clock")
            else:
                raise Unreadable(f"the clock of {reader} passes through {name}/{pin} ({master}), "
                                 f"which is no buffer, inverter or clock gate")
        domain = self.domain_memo[net]
        for seen in path:
            self.domain_memo[seen] = domain
        return self.domain_memo[start]

    # Combinational cones
    def source_id(self, key):
        if key not in self.source_ids:
            self.source_ids[key] = len(self.sources)
            self.sources.append(key)
        return self.source_ids[key]

    def leaf(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            raise Unreadable(f"net {net} has no driver")
        if driver[0] == "port":
            return frozenset([self.source_id(("port", driver[1]))])
        if driver[0] == "constant":
            return frozenset()
        name, pin = driver[1], driver[2]
        kind = self.models[name]["kind"]
        if kind in ("flop", "latch"):
            return frozenset([self.source_id(("register", name))])
        if kind == "box":
            return frozenset([self.source_id(("box", name, pin))])
        if kind == "clock_gate":
            raise Unreadable(f"the gated clock of {name} reaches logic at net {net}")
        return None

    def cone(self, net):
        """The flops, black-box outputs and ports behind a net, through combinational cells."""
        if net in self.cone_memo:
            return self.cone_memo[net]
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in self.cone_memo:
                stack.pop()
                continue
            found = self.leaf(current)
            if found is not None:
                self.cone_memo[current] = found
                stack.pop()
                continue
            name, pin = self.drivers[current][1], self.drivers[current][2]
            inputs = [self.pin_net(name, used, "input") for used in self.models[name]["depends"][pin]]
            pending = [each for each in inputs if each not in self.cone_memo]
            if pending:
                for each in pending:
                    if each in active:
                        master = self.netlist.instances[name][0]
                        raise Unreadable(f"a combinational loop runs through {name} ({master})")
                active.add(current)
                stack.extend(pending)
                continue
            sets = [self.cone_memo[each] for each in inputs]
            self.cone_memo[current] = sets[0] if len(sets) == 1 else frozenset().union(*sets)
            active.discard(current)
            stack.pop()
        return self.cone_memo[net]

    # Reset roots
    def roots_of_source(self, key, reader):
        if key[0] == "register":
            return self.roots(key[1])
        if key[0] == "box":
            return self.boxes[key[1]]["roots"]
        port = key[1]
        if port in self.homes:
            return frozenset([port])
        if port in self.static:
            return frozenset()
        raise Unreadable(f"the reset of {reader} comes from port {port}, which is neither a reset port "
                         f"({', '.join(sorted(self.homes))}) nor static ({', '.join(sorted(self.static))})")

    def roots(self, name):
        """The reset ports whose assertion reaches the clear or preset pins of a flop."""
        if name in self.root_memo:
            return self.root_memo[name] or frozenset()
        self.root_memo[name] = None
        model = self.models[name]
        found = set()
        for pin in model.get("reset", []):
            for source in self.cone(self.pin_net(name, pin, "reset")):
                found |= self.roots_of_source(self.sources[source], f"{name}/{pin}")
        self.root_memo[name] = frozenset(found)
        return self.root_memo[name]

    # Synchronizer first stages
    def through_buffers(self, net):
        while True:
            driver = self.drivers.get(net)
            if driver is None or driver[0] != "cell" or self.models[driver[1]]["kind"] != "buffer":
                return net
            net = self.pin_net(driver[1], self.models[driver[1]]["inputs"][0], "input")

    def through_one_signal(self, net):
        """Back through buffers, inverters and gates whose other inputs are static ports or constants."""
        while True:
            driver = self.drivers.get(net)
            if driver is None or driver[0] != "cell":
                return net
            name, pin = driver[1], driver[2]
            model = self.models[name]
            if model["kind"] in ("buffer", "inverter"):
                net = self.pin_net(name, model["inputs"][0], "input")
                continue
            if model["kind"] != "logic":
                return net
            live = []
            for used in model["depends"][pin]:
                each = self.pin_net(name, used, "input")
                source = self.drivers.get(each)
                if source is not None and (source[0] == "constant"
                                           or (source[0] == "port" and source[1] in self.static)):
                    continue
                live.append(each)
            if len(live) != 1:
                return net
            net = live[0]

    def first_stage(self, name, domains):
        """A flop whose D comes from one signal, gated at most by static ports, and feeds one flop's D alone."""
        model = self.models[name]
        if model["kind"] != "flop" or len(model["data"]) != 1:
            return False
        origin = self.through_one_signal(self.pin_net(name, model["data"][0], "data"))
        driver = self.drivers.get(origin)
        if driver is None or driver[0] == "constant":
            return False
        if driver[0] == "cell" and self.models[driver[1]]["kind"] not in ("flop", "latch", "box"):
            return False
        ends = []
        pending = [self.netlist.instances[name][1][pin] for pin in model["outputs"]
                   if pin in self.netlist.instances[name][1]]
        while pending:
            net = pending.pop()
            if net in self.outputs:
                return False
            for load, pin in self.loads.get(net, []):
                kind = self.models[load]["kind"]
                if kind == "buffer":
                    output = self.netlist.instances[load][1].get(self.models[load]["outputs"][0])
                    if output is not None:
                        pending.append(output)
                elif kind == "none" or (kind == "flop" and pin in self.models[load]["scan"]):
                    continue
                else:
                    ends.append((load, pin))
        if len(ends) != 1:
            return False
        load, pin = ends[0]
        return (self.models[load]["kind"] == "flop" and pin in self.models[load]["data"]
                and domains.get(load) == domains[name])


def parse_box(text):
    cell, separator, rest = text.partition("=")
    domain, _, roots = rest.partition(":")
    if not separator or not cell or not domain:
        raise argparse.ArgumentTypeError(f"'{text}' is not CELL=CLOCK:ROOT,ROOT")
    return cell, {"domain": domain, "roots": frozenset(root for root in roots.split(",") if root)}


def main():
    parser = argparse.ArgumentParser(description="Find flip-flops that a reset of another clock domain, asserted "
                                                 "asynchronously, can change while they sample it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the cell library first, then black boxes")
    parser.add_argument("--reset", action="append", metavar="PORT=CLOCK",
                        help="a reset port and the clock of its home domain (default rst_n=clk and presetn=pclk)")
    parser.add_argument("--static", default="scan_mode,scan_en",
                        help="ports that hold still in functional mode, which are no reset roots")
    parser.add_argument("--black-box", action="append", default=[], type=parse_box, metavar="CELL=CLOCK:ROOT,ROOT",
                        help="a macro or partition (a glob), the clock of its outputs and inputs and the reset "
                             "ports that clear its outputs, such as hpic_part=clk:rst_n or RM_IHPSG13_*=clk:")
    args = parser.parse_args()
    started = time.time()

    homes = {}
    for text in args.reset or ["rst_n=clk", "presetn=pclk"]:
        port, separator, clock = text.partition("=")
        if not separator or not port or not clock:
            parser.error(f"--reset '{text}' is not PORT=CLOCK")
        homes[port] = clock
    static = {port for port in args.static.split(",") if port}
    boxes = args.black_box
    clocks = set(homes.values()) | {box["domain"] for _, box in boxes}
    for cell, box in boxes:
        unknown = box["roots"] - set(homes)
        if unknown:
            parser.error(f"--black-box {cell}: {', '.join(sorted(unknown))} is no reset port")

    # Read the library and the netlist
    cells = read_libraries(args.liberty)
    kinds = {}
    for model in cells.values():
        kinds[model["kind"]] = kinds.get(model["kind"], 0) + 1
    say("library cells by kind: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    netlist = Netlist(args.netlist)
    design = Design(netlist, cells, boxes, clocks, homes, static)
    say(f"{args.netlist}: {netlist.design}, {len(netlist.instances)} instances, "
        f"{len(netlist.inputs)} input and {len(netlist.outputs)} output bits ({time.time() - started:.1f} s)")
    for port in sorted(homes):
        if port in netlist.inputs:
            say(f"reset port {port}: home domain {homes[port]}")
        else:
            say(f"reset port {port}: not a port of {netlist.design}")
    for port in sorted(static):
        say(f"static port {port}: {'no reset root' if port in netlist.inputs else 'not a port'}")
    for clock in sorted(clocks):
        if clock not in netlist.inputs:
            say(f"clock {clock}: not a port of {netlist.design}")

    # Trace every clock pin to its port
    registers = [name for name, model in design.models.items() if model["kind"] in ("flop", "latch", "clock_gate")]
    domains = {}
    for name in registers:
        model = design.models[name]
        clocks_seen = {design.clock_of(design.pin_net(name, pin, "clock"), f"{name}/{pin}") for pin in model["clock"]}
        if len(clocks_seen) != 1:
            raise Unreadable(f"{name} is clocked by {', '.join(sorted(clocks_seen))}")
        domains[name] = clocks_seen.pop()
    for name, box in design.boxes.items():
        master, pins = netlist.instances[name]
        for pin, net in pins.items():
            info = design.models[name]["pins"][pin.split("[")[0]]
            if info.get("direction") != "input" or info.get("clock") != "true":
                continue
            if design.drivers.get(net, ("",))[0] == "constant":
                continue
            clock = design.clock_of(net, f"{name}/{pin}")
            if clock != box["domain"]:
                raise Unreadable(f"{name}/{pin} ({master}) is clocked by {clock}, not by {box['domain']} "
                                 f"as its black-box option says")
    counts = {}
    for name in registers:
        key = (domains[name], design.models[name]["kind"])
        counts[key] = counts.get(key, 0) + 1
    for (clock, kind), count in sorted(counts.items()):
        say(f"clock {clock}: {counted(count, kind.replace('_', ' '))}")
    for name, box in sorted(design.boxes.items()):
        say(f"black box {name} ({netlist.instances[name][0]}): clock {box['domain']}, "
            f"roots {', '.join(sorted(box['roots'])) or 'none'}")
    say(f"every clock pin traced ({time.time() - started:.1f} s)")

    # Reset roots of every flop
    rooted = {}
    for name in registers:
        roots = design.roots(name)
        rooted[roots] = rooted.get(roots, 0) + 1
    for roots, count in sorted(rooted.items(), key=lambda item: sorted(item[0])):
        say(f"reset roots {{{', '.join(sorted(roots))}}}: {counted(count, 'register')}")
    say(f"every clear and preset pin traced ({time.time() - started:.1f} s)")

    # The sinks: every register's data pins and every black-box input
    sinks = []
    for name in registers:
        model = design.models[name]
        nets = [design.pin_net(name, pin, "data") for pin in model["data"]]
        sinks.append((name, domains[name], design.roots(name), nets))
    for name, box in design.boxes.items():
        for pin, net in netlist.instances[name][1].items():
            info = design.models[name]["pins"][pin.split("[")[0]]
            if info.get("direction") == "input" and info.get("clock") != "true":
                sinks.append((f"{name}/{pin}", box["domain"], box["roots"], [net]))

    def source_facts(key):
        if key[0] == "register":
            return key[1], domains[key[1]], design.roots(key[1])
        if key[0] == "box":
            box = design.boxes[key[1]]
            return f"{key[1]}/{key[2]}", box["domain"], box["roots"]
        return key[1], None, frozenset([key[1]]) if key[1] in homes else frozenset()

    facts = {}
    violations = []
    stages = []
    for sink, domain, roots, nets in sinks:
        sources = frozenset().union(*[design.cone(net) for net in nets])
        found = []
        for source in sources:
            if source not in facts:
                facts[source] = source_facts(design.sources[source])
            name, source_domain, source_roots = facts[source]
            for root in sorted(source_roots - roots):
                if homes[root] != domain:
                    found.append(("foreign root", root, name, source_domain))
                elif source_domain is not None and homes[root] != source_domain:
                    found.append(("foreign-reset source", root, name, source_domain))
        if not found:
            continue
        if "/" not in sink and design.first_stage(sink, domains):
            stages.append((sink, domain, found))
            continue
        for kind, root, name, source_domain in found:
            violations.append((kind, sink, domain, root, name, source_domain))
    say(f"{len(sinks)} sinks and {len(facts)} sources of their data cones traced ({time.time() - started:.1f} s)")

    for sink, domain, found in sorted(stages):
        roots = sorted({root for _, root, _, _ in found})
        sources = sorted({name for _, _, name, _ in found})
        say(f"synchronizer first stage {sink} ({domain}) takes {', '.join(roots)} "
            f"from {', '.join(sources)}")

    # Report by sink and source module
    groups = {}
    for violation in violations:
        kind, sink, domain, root, source, source_domain = violation
        groups.setdefault((module_of(sink), domain, module_of(source), source_domain or "port"), []).append(violation)
    for (sink_module, domain, source_module, source_domain), members in sorted(groups.items()):
        say(f"group {sink_module} ({domain}) from {source_module} ({source_domain}): "
            f"{counted(len(members), 'violation')}")
        for kind, sink, domain, root, source, _ in sorted(members):
            say(f"VIOLATION {kind}: {sink} ({domain}) root {root} from {source}")
    say(f"{counted(len(stages), 'synchronizer first stage')} with foreign data, {counted(len(groups), 'group')} "
        f"of violations ({time.time() - started:.1f} s)")
    if groups:
        say("violations by group:")
    for (sink_module, domain, source_module, source_domain), members in sorted(groups.items()):
        roots = sorted({member[3] for member in members})
        sinks_hit = len({member[1] for member in members})
        say(f"  {len(members):6d}  {sink_module} ({domain}) from {source_module} ({source_domain}), "
            f"root {', '.join(roots)}, {counted(sinks_hit, 'sink')}")
    if violations:
        by_kind = {}
        for violation in violations:
            by_kind[violation[0]] = by_kind.get(violation[0], 0) + 1
        say(f"FAIL {counted(len(violations), 'violation')} ("
            + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items()))
            + f") in {counted(len(groups), 'group')}, {counted(len({v[1] for v in violations}), 'sink')}, "
            f"{counted(len({v[4] for v in violations}), 'source')}, {time.time() - started:.1f} s")
        return 1
    say(f"PASS no reset reaches another domain's flops except through a synchronizer first stage, "
        f"{time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        say(f"ERROR {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        say("ERROR the check crashed")
        sys.exit(2)
