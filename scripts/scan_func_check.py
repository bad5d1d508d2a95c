#!/usr/bin/env python3
# Scan inputs in functional mode

import argparse
import itertools
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def say(text):
    print(f"scan_func_check: {text}", flush=True)


def read_liberty(path):
    """Buffers, inverters and scan flops of the cell library, by their functions."""
    text = Path(path).read_text()
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)]
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), "")]):
        body = text[start:end]
        pins = {}
        for match in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body, re.M):
            # Skip the second description of each pin in the cell's test_cell group
            if match.group(1) in pins:
                continue
            block = body[match.end():match.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)', block)
            function = re.search(r'^\s*function\s*:\s*"([^"]*)"', block.split("pin (")[0], re.M)
            kind = re.search(r'nextstate_type\s*:\s*"?(\w+)', block.split("timing")[0])
            pins[match.group(1)] = {"direction": direction.group(1) if direction else "",
                                    "function": function.group(1) if function else "",
                                    "nextstate": kind.group(1) if kind else ""}
        state = re.search(r'next_state\s*:\s*"([^"]*)"', body)
        inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
        outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
        cell = {"pins": pins, "inputs": inputs, "outputs": outputs, "kind": "other"}
        if state:
            cell["next_state"] = state.group(1)
            scan_data = [pin for pin in inputs if pins[pin]["nextstate"] == "scan_in"]
            scan_enable = [pin for pin in inputs if pins[pin]["nextstate"] == "scan_enable"]
            if len(scan_data) == 1 and len(scan_enable) == 1:
                cell.update(kind="scan_flop", scan_data=scan_data[0], scan_enable=scan_enable[0])
        elif inputs and not outputs:
            # An antenna diode or another cell without outputs, which captures nothing
            cell["kind"] = "diode"
        elif not inputs and len(outputs) == 1 and pins[outputs[0]]["function"].strip() in ("0", "1"):
            cell["kind"] = "tie_low" if pins[outputs[0]]["function"].strip() == "0" else "tie_high"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = pins[outputs[0]]["function"].replace(" ", "")
            if function in (inputs[0], f"({inputs[0]})"):
                cell["kind"] = "buffer"
            elif function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'", f"(!{inputs[0]})"):
                cell["kind"] = "inverter"
        cells[name] = cell
    if not cells:
        raise Unreadable(f"{path} holds no cells")
    return cells


def read_netlist(path):
    """Ports and the pin-to-net connections of every instance of a flat gate-level netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise Unreadable(f"{path} holds no module")
    body = module.group(3)
    ports = {"input": set(), "output": set()}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        direction, high, low, name = match.groups()
        if high:
            high, low = int(high), int(low)
            ports[direction].update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
        else:
            ports[direction].add(name)
    if re.search(r"^\s*assign\b", body, re.M):
        raise Unreadable(f"{path} has assign statements, which this check does not follow")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s{}]+)?\s*\)", connections):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip()
        # A block's bus pins are joined to a list of nets, the highest bit first
        for pin in re.finditer(r"\.(\w+)\s*\(\s*\{([^{}]*)\}\s*\)", connections):
            nets = [net.strip() for net in pin.group(2).split(",")]
            for index, net in enumerate(reversed(nets)):
                if net:
                    pins[f"{pin.group(1)}[{index}]"] = net
        instances[name] = (master, pins)
    if not instances:
        raise Unreadable(f"{path} holds no instances")
    return module.group(1), ports, instances


def independent_of(expression, variable, held, others):
    """Whether a Liberty function stays the same for both values of variable, with held fixed."""
    python = expression
    for name in sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True):
        python = re.sub(rf"\b{name}\b'", f"(not {name})", python)
    python = python.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("&", " and ") \
        .replace("|", " or ")
    names = sorted(set(re.findall(r"\b(?!and\b|or\b|not\b)[A-Za-z_]\w*", python)))
    free = [name for name in names if name not in held and name != variable]
    unknown = [name for name in free if name not in others]
    if unknown:
        raise Unreadable(f"next state '{expression}' names {unknown}, which are no inputs of the cell")
    for values in itertools.product((False, True), repeat=len(free)):
        scope = dict(zip(free, values), **held)
        results = {eval(python, {}, dict(scope, **{variable: value})) for value in (False, True)}
        if len(results) != 1:
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Prove that scan_in, or a block's scan outputs, reach only scan "
                                                 "data pins that scan_en deselects when held low")
    parser.add_argument("--netlist", default="build/hpic_part/6_final.v")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--inputs", default="scan_in")
    parser.add_argument("--block-outputs", metavar="BLOCK:PIN",
                        help="start instead at these output pins of every instance of BLOCK, such as "
                             "hpic_part:scan_out; each may also end at BLOCK's pins named by --block-inputs "
                             "and at the design's outputs named by --outputs")
    parser.add_argument("--block-inputs", metavar="PIN", default="scan_in",
                        help="the block's scan data inputs, which the block's own run of this check covers")
    parser.add_argument("--outputs", default="scan_out", help="the design's scan outputs")
    args = parser.parse_args()

    def named(pin, base):
        return re.fullmatch(rf"{re.escape(base)}(\[\d+\])?", pin) is not None

    try:
        cells = read_liberty(args.liberty)
        design, ports, instances = read_netlist(args.netlist)
        say(f"{args.netlist}: {design}, {len(instances)} instances; {args.liberty}: {len(cells)} cells")
        loads = {}
        drivers = {}
        block_pins = {}
        for name, (master, pins) in instances.items():
            if master not in cells:
                for pin, net in pins.items():
                    block_pins.setdefault(net, []).append((name, pin, master))
                continue
            for pin, net in pins.items():
                info = cells[master]["pins"].get(pin)
                if info is None:
                    raise Unreadable(f"{name} ({master}) has no pin {pin} in the library")
                if info["direction"] == "input":
                    loads.setdefault(net, []).append((name, pin))
                elif info["direction"] == "output":
                    drivers[net] = (name, pin)
        missing = sorted({master for master, _ in instances.values() if master not in cells})
        if missing:
            say(f"instances of {len(missing)} masters outside the library, such as {missing[0]}, are no scan flops")

        # The starts: the design's scan inputs, or the scan outputs of each instance of a block
        if args.block_outputs:
            block, _, base = args.block_outputs.partition(":")
            starts = sorted((f"{name}/{pin}", net) for name, (master, pins) in instances.items() if master == block
                            for pin, net in pins.items() if named(pin, base))
            if not starts:
                raise Unreadable(f"{args.netlist} has no instance of {block} with pins {base}")
        else:
            starts = sorted((port, port) for port in ports["input"] if named(port, args.inputs))
            if not starts:
                raise Unreadable(f"{args.netlist} has no input {args.inputs}")
        faults = []
        heads = set()
        ends = {"block inputs": 0, "outputs": 0}
        # Trace each start forward through buffers and inverters
        for start, first in starts:
            reached = []
            pending = [first]
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                for name, pin in loads.get(net, []):
                    master = instances[name][0]
                    cell = cells[master]
                    if cell["kind"] in ("buffer", "inverter"):
                        pending.append(instances[name][1][cell["outputs"][0]])
                    elif cell["kind"] == "scan_flop" and pin == cell["scan_data"]:
                        reached.append(name)
                    elif cell["kind"] == "diode":
                        continue
                    else:
                        faults.append(f"{start} reaches {name}/{pin} ({master}), which is no scan data pin")
                for name, pin, master in block_pins.get(net, []):
                    if f"{name}/{pin}" == start:
                        continue
                    if args.block_outputs and master == block and named(pin, args.block_inputs):
                        reached.append(f"{name}/{pin}")
                        ends["block inputs"] += 1
                    else:
                        faults.append(f"{start} reaches {name}/{pin} ({master}), which is no scan data pin")
                if net in ports["output"]:
                    if args.block_outputs and named(net, args.outputs):
                        reached.append(net)
                        ends["outputs"] += 1
                    else:
                        faults.append(f"{start} reaches the output {net}")
            if not reached:
                faults.append(f"{start} reaches no scan flop")
            heads.update(reached)
            say(f"{start}: reaches {len(reached)} scan data pin(s) or scan output(s), "
                f"{', '.join(sorted(reached)[:3])}, through {len(seen) - 1} buffered net(s)")

        # Trace every scan flop's enable back to the port, counting inversions
        flops = [name for name, (master, _) in instances.items()
                 if master in cells and cells[master]["kind"] == "scan_flop"]
        # A spare flop's enable is tied low, which deselects its scan data in every mode
        inverted = []
        tied_low = []
        for name in flops:
            master, pins = instances[name]
            net = pins.get(cells[master]["scan_enable"])
            inversions = 0
            for _ in range(1000):
                if net == args.enable:
                    break
                if net not in drivers:
                    faults.append(f"{name}: its scan enable net {net} comes from no buffer, inverter or {args.enable}")
                    break
                driver, _ = drivers[net]
                cell = cells[instances[driver][0]]
                if cell["kind"] in ("tie_low", "tie_high"):
                    if (cell["kind"] == "tie_high") != bool(inversions % 2):
                        faults.append(f"{name}: its scan enable is tied high through {driver}")
                    else:
                        tied_low.append(name)
                    break
                if cell["kind"] not in ("buffer", "inverter"):
                    faults.append(f"{name}: its scan enable passes through {driver} ({instances[driver][0]})")
                    break
                inversions += cell["kind"] == "inverter"
                net = instances[driver][1][cell["inputs"][0]]
            else:
                faults.append(f"{name}: its scan enable does not reach {args.enable}")
            if net == args.enable and inversions % 2:
                inverted.append(name)
        for name in inverted[:5]:
            faults.append(f"{name}: its scan enable is {args.enable} inverted, so it is high in functional mode")
        say(f"{len(flops)} scan flops: every scan enable checked back to {args.enable} or a tie, "
            f"{len(inverted)} inverted, {len(tied_low)} tied low")

        # Check the flops' own function with the enable low
        for master in sorted({instances[name][0] for name in flops}):
            cell = cells[master]
            held = {cell["scan_enable"]: False}
            if not independent_of(cell["next_state"], cell["scan_data"], held, cell["inputs"]):
                faults.append(f"{master}: next state '{cell['next_state']}' reads {cell['scan_data']} "
                              f"with {cell['scan_enable']} low")
            else:
                say(f"{master}: next state '{cell['next_state']}' does not read {cell['scan_data']} "
                    f"with {cell['scan_enable']} low")
    except (OSError, KeyError, IndexError, Unreadable) as error:
        say(f"FAIL {error}")
        return 1
    for fault in faults[:20]:
        say(f"FAIL {fault}")
    if faults:
        say(f"FAIL {len(faults)} faults in all")
        return 1
    names = [start for start, _ in starts]
    if args.block_outputs:
        say(f"PASS with {args.enable} low, {', '.join(names)} reach only {ends['outputs']} scan output(s) "
            f"of the design, {ends['block inputs']} scan input(s) of {block}, which its own run of this "
            f"check covers, and the scan data pins of {len(heads) - ends['block inputs'] - ends['outputs']} "
            f"flop(s), which then load D")
    else:
        say(f"PASS with {args.enable} low, {', '.join(names)} reach only the scan data pins of {len(heads)} "
            f"flop(s), which then load D")
    return 0


if __name__ == "__main__":
    sys.exit(main())
