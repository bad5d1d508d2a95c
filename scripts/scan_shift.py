#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SYNC_BITS = 64
PATTERN_MARGIN = 64


def log(message):
    print(f"scan: {message}", flush=True)


def fail(message):
    print(f"SCAN FAIL {message}", flush=True)
    sys.exit(1)


def parse_args():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlists", nargs="+", type=Path, help="netlist files, the top's and any hardened block's")
    parser.add_argument("--top", help="top module (default: the module that no other instantiates)")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", action="append", help="clock input, repeatable (default: inputs named *clk)")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="constant input, repeatable; inputs not named are held at 0")
    parser.add_argument("--models", action="append", default=[], type=Path,
                        help="cell and macro model files, repeatable")
    parser.add_argument("--scan-cell", default=r"sg13g2_sdf\w*", help="pattern of scan flop cell names")
    parser.add_argument("--unchained", default=r"spare_\w+",
                        help="pattern of scan flop instance names that stand on no chain, the spare flops")
    parser.add_argument("--max-length", type=int, help="longest possible chain (default: every scan flop)")
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period in ns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", type=Path, required=True, help="folder for the bench, pattern and log")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIM"),
                        help="simulator command with {filelist} and {top} in it (default: $SCAN_SIM)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    return parser.parse_args()


# netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.names = []


def read_modules(paths):
    modules = {}
    for path in paths:
        if not path.is_file():
            fail(f"netlist {path} not found")
        text = path.read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\\\S+", "ESCAPED", text)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule\b", text, flags=re.S):
            module = parse_module(match.group(1), match.group(2))
            if module.name in modules:
                fail(f"module {module.name} is defined twice, again in {path}")
            modules[module.name] = module
    return modules


def parse_module(name, body):
    module = Module(name)
    statements = body.split(";")
    header = statements[0]
    ansi = re.search(r"\b(input|output|inout)\b", header) is not None
    if ansi:
        declarations = header.strip().lstrip("(").rstrip(")").split(",")
        direction = None
        width = 1
        for item in declarations:
            item = item.strip()
            found = re.match(r"(input|output|inout)?\s*(?:wire|logic|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)$", item)
            if not found:
                fail(f"can't read the port '{item}' of module {name}")
            if found.group(1):
                direction = found.group(1)
                width = abs(int(found.group(3)) - int(found.group(4))) + 1 if found.group(2) else 1
            add_port(module, found.group(5), direction, width)
        statements = statements[1:]
    else:
        module.ports = re.findall(r"\w+", header)
        statements = statements[1:]

    for statement in statements:
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                               statement, flags=re.S)
        if declaration:
            width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
            for port in re.findall(r"\w+", declaration.group(5)):
                add_port(module, port, declaration.group(1), width)
            continue
        instance = re.match(r"(\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", statement, flags=re.S)
        if instance and instance.group(1) not in ("wire", "assign", "reg", "supply0", "supply1", "tri"):
            module.instances.append(instance.group(1))
            module.names.append(instance.group(2))

    for port in module.ports:
        if port not in module.direction:
            fail(f"port {port} of module {name} has no direction")
    return module


def add_port(module, port, direction, width):
    if port not in module.ports:
        module.ports.append(port)
    module.direction[port] = direction
    module.width[port] = width


def count_cells(modules, name, pattern, unchained, cache):
    """Cells of a pattern below a module: those that stand on a chain, and those whose names say they do not."""
    if name in cache:
        return cache[name]
    chained = 0
    spare = 0
    for cell, instance in zip(modules[name].instances, modules[name].names):
        if cell in modules:
            below = count_cells(modules, cell, pattern, unchained, cache)
            chained += below[0]
            spare += below[1]
        elif pattern.fullmatch(cell) and unchained.fullmatch(instance):
            spare += 1
        elif pattern.fullmatch(cell):
            chained += 1
    cache[name] = (chained, spare)
    return cache[name]


def find_top(modules, first_path):
    used = {cell for module in modules.values() for cell in module.instances}
    first = read_modules([first_path])
    candidates = [name for name in first if name not in used]
    if len(candidates) != 1:
        fail(f"can't tell the top module of {first_path} (candidates: {', '.join(candidates) or 'none'}); give --top")
    return candidates[0]


# bench and pattern

def parse_holds(items):
    holds = {}
    for item in items:
        if "=" not in item:
            fail(f"--hold {item} is not PORT=VALUE")
        port, value = item.split("=", 1)
        holds[port] = int(value, 0)
    return holds


def write_bench(path, top, module, scan_ports, clocks, holds, chains, cycles, period, pattern_file):
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        width = module.width[port]
        if port == scan_ports[0]:
            connections.append(f"    .{port} (scan_in)")
        elif port == scan_ports[1]:
            connections.append(f"    .{port} (scan_out)")
        elif direction == "input" and port in clocks:
            connections.append(f"    .{port} (shift_clock)")
        elif direction == "input":
            connections.append(f"    .{port} ({width}'d{holds.get(port, 0)})")
        else:
            connections.append(f"    .{port} ()")

    half = period / 2.0
    text = f"""// Scan shift bench of {top}

`timescale 1ns/1ps

module hpic_scan_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];

  {top} u_dut (
{(","+chr(10)).join(connections)}
  );

  // shift one bit a cycle into every chain and print what leaves it ahead of the edge
  initial begin
    $readmemb("{pattern_file}", pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #({half - 1.0:.3f});
      $display("SHIFT %0d %b", cycle, scan_out);
      #(1.000);
      shift_clock = 1'b1;
      #({half:.3f});
      shift_clock = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""
    path.write_text(text)


def write_pattern(path, chains, cycles, seed):
    generator = random.Random(seed)
    bits = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    with path.open("w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(bits[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    return bits


# chain analysis

def measure_chain(sent, seen, max_length):
    """Return the chain's length (None where the pattern never arrived), its first bad bit and a note."""
    expected = "".join(str(bit) for bit in sent)
    inverted = "".join(str(1 - bit) for bit in sent)
    sync = min(SYNC_BITS, len(seen))

    # take the first delay at which the pattern's start appears
    length = seen.find(expected[:sync], 0, max_length + sync)
    if length == 0:
        return None, 0, "scan_out follows scan_in through no flop"
    if length > 0:
        for index in range(len(seen) - length):
            if seen[length + index] != expected[index]:
                return length, index, f"came out as {seen[length + index]}, sent {expected[index]}"
        return length, None, ""

    # describe what left the chain instead
    length = seen.find(inverted[:sync], 0, max_length + sync)
    if length >= 0:
        return None, 0, f"the pattern arrives inverted after {length} cycles"
    states = sorted(set(seen[max_length:]))
    if len(states) == 1:
        return None, 0, f"scan_out stays {states[0]}"
    best_length, best_prefix = 0, 0
    for length in range(max_length + 1):
        prefix = 0
        while length + prefix < len(seen) and seen[length + prefix] == expected[prefix]:
            prefix += 1
        if prefix > best_prefix:
            best_length, best_prefix = length, prefix
    return None, best_prefix, f"at most {best_prefix} bits match, after {best_length} cycles"


def main():
    args = parse_args()
    started = time.time()

    if not args.simulator:
        fail("no simulator command (set SCAN_SIM or give --simulator)")
    if "{filelist}" not in args.simulator or "{top}" not in args.simulator:
        fail("the simulator command needs {filelist} and {top}")
    for model in args.models:
        if not model.is_file():
            fail(f"model {model} not found")

    # read the netlist
    log(f"reading {', '.join(str(path) for path in args.netlists)}")
    modules = read_modules(args.netlists)
    top = args.top or find_top(modules, args.netlists[0])
    if top not in modules:
        fail(f"module {top} is not in the netlist")
    module = modules[top]
    for port, direction in ((args.scan_in, "input"), (args.scan_out, "output")):
        if module.direction.get(port) != direction:
            fail(f"{top} has no {direction} {port}")
    chains = module.width[args.scan_in]
    if module.width[args.scan_out] != chains:
        fail(f"{args.scan_in} has {chains} bits and {args.scan_out} {module.width[args.scan_out]}")
    clocks = args.clock or [port for port in module.ports
                            if module.direction[port] == "input" and port.endswith("clk")]
    for clock in clocks:
        if module.direction.get(clock) != "input":
            fail(f"{top} has no clock input {clock}")
    holds = parse_holds(args.hold)
    for port in holds:
        if module.direction.get(port) != "input":
            fail(f"{top} has no input {port} to hold")
    scan_flops, spare_flops = count_cells(modules, top, re.compile(args.scan_cell), re.compile(args.unchained), {})
    if scan_flops == 0:
        fail(f"no cell of {args.scan_cell} in {top}: the netlist is not scan-stitched")
    max_length = args.max_length or scan_flops
    log(f"{top}: {chains} chains, {scan_flops} scan flops and {spare_flops} spare flops that stand on no chain, "
        f"clocks {' '.join(clocks)}, held {' '.join(f'{port}={value}' for port, value in holds.items())}")

    # write the bench and the pattern
    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.resolve()
    pattern_length = max_length + PATTERN_MARGIN
    cycles = max_length + pattern_length
    sent = write_pattern(work / "pattern.mem", chains, cycles, args.seed)
    write_bench(work / "hpic_scan_tb.sv", top, module, (args.scan_in, args.scan_out), clocks, holds, chains, cycles, args.period,
                work / "pattern.mem")
    files = [path.resolve() for path in args.models + args.netlists] + [work / "hpic_scan_tb.sv"]
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))

    # simulate
    command = [word.replace("{filelist}", str(work / "files.f")).replace("{top}", "hpic_scan_tb")
               for word in shlex.split(args.simulator)]
    log(f"shifting {cycles} cycles at {args.period} ns, at least {pattern_length} bits through each chain")
    log_path = work / "simulation.log"
    try:
        with log_path.open("w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s (log {log_path})")
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    simulated = time.time() - started
    output = log_path.read_text(errors="replace").splitlines()
    if result.returncode != 0:
        for line in output[-20:]:
            print(line)
        fail(f"the simulator exited with {result.returncode} (log {log_path})")

    # collect scan_out per chain
    seen = [[] for _ in range(chains)]
    done = False
    for line in output:
        found = re.match(r"SHIFT (\d+) ([01xzXZ]+)$", line.strip())
        if found:
            cycle = int(found.group(1))
            bits = found.group(2).lower()
            if cycle != len(seen[0]) or len(bits) != chains:
                fail(f"unexpected line in {log_path}: {line.strip()}")
            for chain in range(chains):
                seen[chain].append(bits[chains - 1 - chain])
        elif line.strip() == "SHIFT DONE":
            done = True
    if not done or len(seen[0]) != cycles:
        fail(f"the simulation printed {len(seen[0])} of {cycles} cycles (log {log_path})")
    log(f"simulated in {simulated:.1f} s")

    # measure and compare every chain
    failures = []
    total = 0
    for chain in range(chains):
        length, bad_bit, note = measure_chain(sent[chain], "".join(seen[chain]), max_length)
        if length is not None and bad_bit is None:
            total += length
            log(f"chain {chain}: length {length}, {cycles - length} bits checked")
        elif length is not None:
            total += length
            failures.append(chain)
            log(f"chain {chain}: length {length}, first bad bit {bad_bit}: {note}")
        else:
            failures.append(chain)
            log(f"chain {chain}: no length, first bad bit {bad_bit}: {note}")

    if failures:
        fail(f"chains {' '.join(str(chain) for chain in failures)} of {top}")
    if total != scan_flops:
        fail(f"the chains of {top} hold {total} flops, and it has {scan_flops} scan flops besides "
             f"{spare_flops} spare flops")
    print(f"SCAN PASS {top}: {chains} chains hold all {total} scan flops; {spare_flops} spare flops stand on none",
          flush=True)


if __name__ == "__main__":
    main()
