#!/usr/bin/env python3
# Flat timing driver

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

TOP = "hpic_top"
PART = "hpic_part"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# Corners whose slack is judged, and whose port pins are timed
JUDGED = {"slow": "setup", "fast": "hold"}

# Placement estimate of one level's wires, written as SPEF. The platform's layer RC is one set,
# so every corner gets the same estimate.
ESTIMATE_TCL = r"""
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(ESTIMATE_LEFS) { read_lef $lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(ESTIMATE_LIBS) { read_liberty $lib }
read_def $::env(ESTIMATE_DEF)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
"""


# The top's SDC takes its port delays' reference register from these, one for each clock
REFERENCE_VARIABLES = {"clk": "SDC_PORT_REFERENCE_CLK", "pclk": "SDC_PORT_REFERENCE_PCLK"}


class Unreadable(Exception):
    pass


def say(text):
    print(f"flat_timing: {text}", flush=True)


def layout_dir(name):
    """A level's flow folder; HPIC_TOP_LAYOUT names the top's where it is another, such as the ECO's."""
    if name == TOP and os.environ.get("HPIC_TOP_LAYOUT"):
        return Path(os.environ["HPIC_TOP_LAYOUT"])
    return Path(f"build/{name}")


def run_dir(name):
    """A level's sign-off run folder; HPIC_TOP_RUN names the top's where it is another."""
    if name == TOP and os.environ.get("HPIC_TOP_RUN"):
        return Path(os.environ["HPIC_TOP_RUN"])
    return Path(f"build/signoff/{name}")


def level_inputs(name, stage, netlist, spefs):
    """The netlist and per-corner SPEF of one level, and where they came from."""
    if stage == "placed":
        netlist = Path(netlist or layout_dir(name) / "3_place.v")
        if not netlist.is_file():
            raise Unreadable(f"no placed netlist {netlist}")
        return netlist, {corner: None for corner in CORNERS}, "placed database"
    if netlist:
        chosen = {corner: Path(spefs[corner]) if spefs[corner] else None for corner in CORNERS}
        missing = [str(path) for path in [Path(netlist)] + list(chosen.values()) if path and not path.is_file()]
        missing += [f"no {corner} SPEF was given" for corner, path in chosen.items() if path is None]
        if missing:
            raise Unreadable(f"{name}: cannot read {', '.join(missing)}")
        return Path(netlist), chosen, "given on the command line"

    # Take the sign-off run's layout first, then the flow's own final stage
    signoff = run_dir(name)
    candidates = [(signoff / "layout/final.v",
                   {corner: signoff / f"parasitics/{full}.spef" for corner, full in CORNERS.items()},
                   "sign-off run")]
    flow = layout_dir(name)
    flow_spefs = {}
    for corner, full in CORNERS.items():
        found = sorted(path for path in flow.glob("6_final*.spef") if corner in path.name or full in path.name)
        flow_spefs[corner] = found[0] if len(found) == 1 else None
    candidates.append((flow / "6_final.v", flow_spefs, "flow's final stage"))
    for netlist, chosen, source in candidates:
        if netlist.is_file() and all(path and path.is_file() for path in chosen.values()):
            return netlist, chosen, source
    looked = "; ".join(f"{netlist} with " + ", ".join(str(path) for path in chosen.values())
                       for netlist, chosen, _ in candidates)
    raise Unreadable(f"{name}: no final netlist with a SPEF at every corner (looked for {looked})")


def top_references(run, mode, corner):
    """{variable: pin} of the register that the top's own sign-off counts each clock's port delays from.

    Over both levels the mean clock arrival counts the partitions' registers too and picks another register,
    so a session that times the top with the partitions must be given the top's own. The sign-off run writes
    the constraints as its session resolved them, one file for each mode and corner.
    """
    path = Path(run) / "timing" / mode / CORNERS[corner] / "effective.sdc"
    if not path.is_file():
        raise Unreadable(f"{path} is missing, so the top's own reference registers in {mode} {corner} are unknown")
    delay = re.compile(r"set_(input|output)_delay\b")
    reference = re.compile(r"-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^{}]+)\}\]")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not delay.match(line) or "-clock " not in line:
            continue
        match = reference.search(line)
        if not match:
            raise Unreadable(f"{path}:{number}: a port delay without a readable reference pin: {line[:160]}")
        found.setdefault(match.group(1), set()).add(match.group(2))
    unknown = sorted(set(found) - set(REFERENCE_VARIABLES))
    if unknown:
        raise Unreadable(f"{path}: port delays on {', '.join(unknown)}, which the top's SDC takes no reference for")
    pins = {}
    for clock, variable in REFERENCE_VARIABLES.items():
        if len(found.get(clock, ())) != 1:
            raise Unreadable(f"{path}: {len(found.get(clock, ()))} reference pins for {clock}, expected one")
        pins[variable] = next(iter(found[clock]))
    return pins


def settings_masters(name):
    """Macro masters that the flow's settings name for one level."""
    result = subprocess.run(["tclsh"], input=f"source flow/settings/{name}.tcl\nputs $macro_masters\n",
                            text=True, capture_output=True)
    if result.returncode != 0 or not result.stdout.split():
        raise Unreadable(f"flow/settings/{name}.tcl: no macro_masters ({result.stderr.strip()})")
    return result.stdout.split()


def macro_view(master, kind):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram"
    name = f"{master}.lef" if kind == "lef" else f"{master}_slow_1p08V_125C.lib"
    for folder in (platform / kind, sram / kind):
        if (folder / name).is_file():
            return str(folder / name)
    raise Unreadable(f"no {kind} view of {master}")


def snapshot(files, folder):
    """Copy files that the flow may rewrite, and make sure that none changed while they were copied."""
    folder.mkdir(parents=True, exist_ok=True)
    for _ in range(3):
        before = [path.stat().st_mtime_ns for path in files]
        copies = []
        for path in files:
            copy = folder / path.name if path.parent.name == folder.name else folder / f"{path.parent.name}_{path.name}"
            copy.write_bytes(path.read_bytes())
            copies.append(copy)
        if [path.stat().st_mtime_ns for path in files] == before:
            return copies
        say("an input changed while it was copied; copying again")
    raise Unreadable(f"inputs keep changing: {', '.join(str(path) for path in files)}")


def estimate(out, defs):
    """Placement estimates of both levels' wires, from the placed DEF files."""
    folder = out / "estimate"
    folder.mkdir(parents=True, exist_ok=True)
    spefs = {}
    for name in (PART, TOP):
        masters = settings_masters(name)
        lefs = [macro_view(master, "lef") for master in masters]
        libs = [macro_view(master, "lib") for master in masters]
        if name == TOP:
            lefs.append(f"build/{PART}/{PART}.lef")
            libs.append(f"build/{PART}/{PART}_slow.lib")
        for path in lefs + libs + [defs[name]]:
            if not Path(path).is_file():
                raise Unreadable(f"cannot read {path}")
        spef = folder / f"{name}.spef"
        environment = dict(os.environ, ESTIMATE_LEFS=" ".join(lefs), ESTIMATE_LIBS=" ".join(libs),
                           ESTIMATE_DEF=str(defs[name]), ESTIMATE_SPEF=str(spef))
        (folder / "estimate.tcl").write_text(ESTIMATE_TCL)
        say(f"estimating the placed wires of {name} into {spef}")
        with open(folder / f"{name}.log", "w") as log:
            status = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", str(folder / "estimate.tcl")],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not spef.is_file():
            raise Unreadable(f"the estimate of {name} failed; see {folder / (name + '.log')}")
        spefs[name] = spef
    return spefs


def provenance(name):
    """Whether the sign-off run's layout is the flow's present final layout, and in what words."""
    report = run_dir(name) / "report.json"
    layout = layout_dir(name) / "6_final.def"
    if not report.is_file():
        return False, f"{report} is missing, so the layout that the run read is unknown"
    recorded = json.loads(report.read_text()).get("inputs", {}).get(str(layout))
    if recorded is None:
        return False, f"{report} names no {layout}"
    if not layout.is_file():
        return False, f"{layout} is missing"
    if hashlib.sha256(layout.read_bytes()).hexdigest() != recorded:
        return False, f"{layout} has changed since the sign-off run read it"
    return True, f"the sign-off run read the present {layout}"


def read_budgets(path, mode="func"):
    """Port groups of the partition's SDC, their patterns, clocks and input or output budgets in one mode.

    Delays inside an 'if {$hpic_mode eq "MODE"}' block count only in that mode, and their group is marked
    by_mode. A group may have no budget in a mode, where the SDC bounds or excepts its paths instead.
    """
    text = Path(path).read_text()
    groups = {}
    for match in re.finditer(r"^set (\w+) \[get_ports (\{[^}]*\}|\S+)\]", text, re.M):
        groups[match.group(1)] = {"patterns": match.group(2).strip("{}").split(), "budget": {}, "by_mode": False}
    block = None
    modes_seen = set()
    for number, line in enumerate(text.splitlines(), 1):
        opening = re.match(r'^if \{\$hpic_mode eq "(\w+)"\} \{\s*$', line)
        if opening:
            if block is not None:
                raise Unreadable(f"{path}:{number}: a mode block inside another")
            block = opening.group(1)
            modes_seen.add(block)
            continue
        if block is not None and line.startswith("}"):
            block = None
            continue
        match = re.match(r"^\s*set_(input|output)_delay\b.*?-(max|min) (-?[\d.]+) \$(\w+)\s*$", line)
        if not match:
            continue
        if block is None and line[0].isspace():
            raise Unreadable(f"{path}:{number}: a port delay inside a block that is not a mode block")
        direction, side, value, group = match.groups()
        if group not in groups:
            raise Unreadable(f"{path}: delay on unknown group {group}")
        groups[group]["direction"] = "input" if direction == "input" else "output"
        if block is not None:
            groups[group]["by_mode"] = True
            if block != mode:
                continue
        groups[group]["budget"][side] = float(value)
    if block is not None:
        raise Unreadable(f"{path}: the mode block {block} is not closed")
    if modes_seen and mode not in modes_seen:
        raise Unreadable(f"{path}: no block for mode {mode}, only {sorted(modes_seen)}")
    clocks = re.findall(r"^create_clock\b.*\[get_ports (\S+?)\]", text, re.M)
    if not groups or not clocks:
        raise Unreadable(f"{path}: found no port groups or no clock port")
    for name, group in groups.items():
        if set(group["budget"]) not in ({"min", "max"}, set()) or (not group["budget"] and not group["by_mode"]):
            raise Unreadable(f"{path}: group {name} lacks a -min or -max delay in {mode}")
    return groups, clocks


def pattern_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")


def group_of(port, groups, clocks):
    if port in clocks:
        return "clock"
    found = [name for name, group in groups.items() if any(pattern_regex(p).match(port) for p in group["patterns"])]
    if len(found) != 1:
        raise Unreadable(f"port {port} is in {len(found)} port groups of the partition's SDC")
    return found[0]


def read_session(folder):
    summary = {}
    path = folder / "summary.tsv"
    if not path.is_file():
        raise Unreadable(f"{path} is missing; see {folder / 'sta.log'}")
    annotation = []
    for line in path.read_text().splitlines():
        key, _, value = line.partition("\t")
        if key == "annotation":
            annotation.append(value.replace("\t", " "))
        else:
            summary[key] = value
    summary["annotation"] = annotation
    if summary.get("complete") != "yes":
        raise Unreadable(f"{path} is not complete")
    with open(folder / "ports.tsv") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    judged = summary.get("corner") in JUDGED
    if len(rows) != int(summary["port_pins"]) or judged != bool(rows):
        raise Unreadable(f"{folder / 'ports.tsv'} has {len(rows)} rows, the run timed {summary['port_pins']}")
    for check in summary.get("check", "").split():
        if f"{check}_wns_ns" not in summary:
            raise Unreadable(f"{path} has no {check} slack")
    return summary, rows


def clock_figures(folder, instances):
    """Insertion of each clock, and each partition's clock entry, own insertion and register skew."""
    latency = folder / "latency.tsv"
    entry = folder / "entry.tsv"
    if not latency.is_file() or not entry.is_file():
        raise Unreadable(f"{folder} has no latency.tsv or entry.tsv")
    with open(latency) as stream:
        pins = [(row["clock"], row["pin"], row["cell"], float(row["latency_ns"]))
                for row in csv.DictReader(stream, delimiter="\t")]
    with open(entry) as stream:
        entries = {row["instance"]: float(row["latency_ns"]) for row in csv.DictReader(stream, delimiter="\t")}
    if not pins:
        raise Unreadable(f"{latency} has no clock pins")
    clocks = {}
    for clock in sorted({pin[0] for pin in pins}):
        latest = max((pin for pin in pins if pin[0] == clock), key=lambda pin: pin[3])
        clocks[clock] = (latest[3], latest[1])
    partitions = {}
    for instance in instances:
        inside = [pin for pin in pins if pin[1].startswith(instance + "/")]
        registers = [pin[3] for pin in inside if not pin[2].startswith("RM_")]
        if instance not in entries or not registers:
            raise Unreadable(f"{folder}: no clock entry or register clock pin for {instance}")
        partitions[instance] = (entries[instance], max(pin[3] for pin in inside) - entries[instance],
                                max(registers) - min(registers))
    return clocks, partitions


def number(text):
    return None if text == "none" else float(text)


def worst(entries):
    """The lowest slack of (slack, where) pairs, or None when no path was found."""
    timed = [entry for entry in entries if entry is not None and entry[0] is not None]
    return min(timed, key=lambda entry: entry[0]) if timed else None


def show(entry):
    return "no path" if entry is None else f"{entry[0]:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Flat timing of hpic_top with every hpic_part instance")
    parser.add_argument("--stage", choices=["final", "placed"], default="final")
    parser.add_argument("--clocks", choices=["propagated", "ideal"])
    parser.add_argument("--parasitics", choices=["estimate", "none"], default="estimate",
                        help="placed stage only: placement estimates, or the cell library's wire-load model")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--part-sdc", default=f"constraints/{PART}.sdc")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--accept-stale", action="store_true",
                        help="time a sign-off run's layout even where it is not the flow's present one")
    parser.add_argument("--tables-only", action="store_true", help="only rebuild the tables from an earlier run")
    parser.add_argument("--top-run", default=str(run_dir(TOP)),
                        help="the top's sign-off run, whose resolved constraints give the port delays' reference")
    for level in ("top", "part"):
        parser.add_argument(f"--{level}-netlist")
        for corner in CORNERS:
            parser.add_argument(f"--{level}-spef-{corner}")
    args = parser.parse_args()

    # Find the inputs of both levels
    try:
        inputs = {}
        for level, name in (("top", TOP), ("part", PART)):
            spefs = {corner: getattr(args, f"{level}_spef_{corner}") for corner in CORNERS}
            inputs[level] = level_inputs(name, args.stage, getattr(args, f"{level}_netlist"), spefs)
        stale = []
        for level, name in (("top", TOP), ("part", PART)):
            if inputs[level][2] == "sign-off run":
                current, words = provenance(name)
                say(f"{level}: {words}")
                if not current:
                    stale.append(words)
        if stale and not args.accept_stale:
            raise Unreadable("the sign-off layout may not be the present one: " + "; ".join(stale))
        groups, clocks = read_budgets(args.part_sdc)
        for mode in args.modes:
            if not Path(f"constraints/{TOP}.{mode}.sdc").is_file():
                raise Unreadable(f"no constraints/{TOP}.{mode}.sdc")
    except (OSError, ValueError, Unreadable) as error:
        say(f"FAIL cannot read the inputs: {error}")
        return 2
    clock_mode = args.clocks or ("propagated" if args.stage == "final" else "ideal")
    out = Path(args.out) / args.stage

    # Take the top's port delay reference from its own sign-off at each mode and corner
    # Ideal clocks need none, because the budgets then count from the clock edge at both levels.
    references = {}
    if clock_mode == "propagated" and not args.tables_only:
        if args.stage == "placed":
            say("FAIL propagated clocks on the placed stage: the top's own reference register is known only "
                "from the sign-off run of its final layout")
            return 2
        try:
            for mode in args.modes:
                for corner in CORNERS:
                    references[(mode, corner)] = top_references(args.top_run, mode, corner)
                    say(f"{mode} {corner}: the top's reference registers "
                        + ", ".join(f"{variable}={pin}" for variable, pin in references[(mode, corner)].items()))
        except (OSError, Unreadable) as error:
            say(f"FAIL cannot read the top's reference registers: {error}")
            return 2

    # Copy the placed netlists and DEF files together, since the flow may rewrite them during the run
    if args.stage == "placed" and not args.tables_only:
        try:
            names = {"top": TOP, "part": PART}
            files = [inputs[level][0] for level in names] + [layout_dir(name) / "3_place.def" for name in names.values()]
            copies = snapshot(files, out / "inputs")
        except (OSError, Unreadable) as error:
            say(f"FAIL cannot copy the placed databases: {error}")
            return 2
        for index, level in enumerate(names):
            inputs[level] = (copies[index],) + inputs[level][1:]
        defs = {names[level]: copies[2 + index] for index, level in enumerate(names)}
        say(f"placed databases copied to {out / 'inputs'}")

    # Copy the final netlists and parasitics, since a new sign-off run empties its folder first
    if args.stage == "final" and not args.tables_only:
        try:
            for level in ("top", "part"):
                netlist, spefs, source = inputs[level]
                files = [netlist] + [spefs[corner] for corner in CORNERS]
                copies = snapshot(files, out / "inputs" / level)
                inputs[level] = (copies[0], dict(zip(CORNERS, copies[1:])), f"{source}, {netlist.parent.parent}")
        except (OSError, Unreadable) as error:
            say(f"FAIL cannot copy the final netlists and parasitics: {error}")
            return 2
        say(f"final netlists and parasitics copied to {out / 'inputs'}")
    if args.stage == "placed" and args.parasitics == "estimate":
        try:
            spefs = {name: out / "estimate" / f"{name}.spef" for name in (TOP, PART)} if args.tables_only \
                else estimate(out, defs)
        except (OSError, KeyError, Unreadable) as error:
            say(f"FAIL cannot estimate the placed wires: {error}")
            return 2
        for level, name in (("top", TOP), ("part", PART)):
            inputs[level] = (inputs[level][0], {corner: spefs[name] for corner in CORNERS},
                             "placed database, placement estimate of the wires")
    for level in ("top", "part"):
        netlist, spefs, source = inputs[level]
        say(f"{level}: {netlist} ({source})")
        for corner, spef in spefs.items():
            say(f"{level}: {corner} parasitics {spef or 'none'}")

    # Run one timing session for each mode and corner, side by side
    sessions = [(mode, corner) for mode in args.modes for corner in CORNERS]
    if not args.tables_only:
        running = {}
        for mode, corner in sessions:
            folder = out / f"{mode}_{corner}"
            folder.mkdir(parents=True, exist_ok=True)
            inherited = {name: value for name, value in os.environ.items() if name not in REFERENCE_VARIABLES.values()}
            environment = dict(inherited,
                               FLAT_TOP=TOP, FLAT_PART=PART, FLAT_MODE=mode, FLAT_CORNER=corner,
                               FLAT_CLOCKS=clock_mode, FLAT_OUT=str(folder),
                               FLAT_TOP_NETLIST=str(inputs["top"][0]), FLAT_PART_NETLIST=str(inputs["part"][0]),
                               FLAT_TOP_SPEF=str(inputs["top"][1][corner] or ""),
                               FLAT_PART_SPEF=str(inputs["part"][1][corner] or ""),
                               **references.get((mode, corner), {}))
            log = open(folder / "sta.log", "w")
            command = ["sta", "-no_splash", "-exit", "scripts/flat_timing.tcl"]
            running[(mode, corner)] = (subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT),
                                       log, time.time())
            say(f"started {mode} {corner}, log {folder / 'sta.log'}")
        failed = []
        for (mode, corner), (process, log, start) in running.items():
            try:
                status = process.wait(timeout=max(1, args.timeout - (time.time() - start)))
            except subprocess.TimeoutExpired:
                process.kill()
                status = "timed out"
            log.close()
            say(f"{mode} {corner} ended ({status}) after {time.time() - start:.0f} s")
            if status != 0:
                failed.append(f"{mode} {corner} ({status})")
        if failed:
            say(f"FAIL sessions did not finish: {', '.join(failed)}")
            return 2

    # Read every session's results, and refuse parasitics that do not fit the netlist
    try:
        results = {session: read_session(out / f"{session[0]}_{session[1]}") for session in sessions}
        for mode, corner in sessions:
            log = out / f"{mode}_{corner}" / "sta.log"
            misfits = [line for line in log.read_text().splitlines()
                       if line.startswith("Warning") and re.search(r"\.spef line \d+", line)]
            if misfits:
                raise Unreadable(f"{len(misfits)} SPEF lines do not fit the netlist in {log}, such as: {misfits[0]}")
        for (mode, corner), given in references.items():
            expected = " ".join(f"{variable}={pin}" for variable, pin in given.items())
            if results[(mode, corner)][0].get("reference") != expected:
                raise Unreadable(f"{mode} {corner} counted its port delays from "
                                 f"{results[(mode, corner)][0].get('reference')}, not from {expected}")
        port_group = {}
        for _, rows in results.values():
            for row in rows:
                port_group.setdefault(row["port"], group_of(row["port"], groups, clocks))
    except (OSError, KeyError, ValueError, Unreadable) as error:
        say(f"FAIL cannot read the results: {error}")
        return 2

    # Collect each port's slack by mode and check, with the instance it was seen in
    slack = {}
    for (mode, corner), (summary, rows) in results.items():
        for row in rows:
            value = number(row[f"{JUDGED[corner]}_slack_ns"])
            slack.setdefault((row["port"], mode, JUDGED[corner]), []).append((value, row["instance"], row))
    instances = sorted({row["instance"] for _, rows in results.values() for row in rows})
    ports = sorted(port_group, key=lambda port: (list(groups).index(port_group[port])
                                                 if port_group[port] in groups else -1, port))

    # Write each port's worst slack over the instances
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "port_slack.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        header = ["port", "group", "direction", "budget_max_ns", "budget_min_ns"]
        for mode in args.modes:
            for check in ("setup", "hold"):
                header += [f"{mode}_{check}_ns", f"{mode}_{check}_instance"]
        writer.writerow(header)
        for port in ports:
            group = groups.get(port_group[port], {"budget": {}, "direction": "clock"})
            line = [port, port_group[port], group.get("direction", ""), group["budget"].get("max", ""),
                    group["budget"].get("min", "")]
            for mode in args.modes:
                for check in ("setup", "hold"):
                    entry = worst([(value, instance) for value, instance, _ in slack.get((port, mode, check), [])])
                    line += ["" if entry is None else f"{entry[0]:.4f}", "" if entry is None else entry[1]]
            writer.writerow(line)

    # Write the budget table by port group
    table = []
    negative = []
    for name in list(groups) + ["clock"]:
        members = [port for port in ports if port_group[port] == name]
        if not members:
            continue
        group = groups.get(name, {"budget": {}, "direction": "clock", "patterns": clocks})
        row = {"group": name, "ports": " ".join(group["patterns"]), "direction": group.get("direction", "clock"),
               "max": group["budget"].get("max"), "min": group["budget"].get("min")}
        for mode in args.modes:
            for check in ("setup", "hold"):
                entry = worst([(value, f"{instance}/{port}", detail) for port in members
                               for value, instance, detail in slack.get((port, mode, check), [])])
                row[f"{mode}_{check}"] = entry
                if entry is not None and entry[0] < 0:
                    negative.append(f"{check} {mode} {entry[0]:.3f} ns through {entry[1]}")
        for check in ("setup", "hold"):
            row[check] = worst([row[f"{mode}_{check}"] for mode in args.modes])
        table.append(row)

    with open(out / "port_budgets.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["group", "ports", "direction", "budget_max_ns", "budget_min_ns"]
                        + [f"{mode}_{check}_ns" for mode in args.modes for check in ("setup", "hold")]
                        + ["worst_setup_ns", "worst_setup_through", "worst_hold_ns", "worst_hold_through"])
        for row in table:
            writer.writerow([row["group"], row["ports"], row["direction"],
                             "" if row["max"] is None else f"{row['max']:.2f}",
                             "" if row["min"] is None else f"{row['min']:.2f}"]
                            + ["" if row[f"{mode}_{check}"] is None else f"{row[f'{mode}_{check}'][0]:.4f}"
                               for mode in args.modes for check in ("setup", "hold")]
                            + [part for check in ("setup", "hold") for part in
                               (("", "") if row[check] is None else (f"{row[check][0]:.4f}", row[check][1]))])

    # Write the readable summary
    lines = [f"Flat timing of {TOP} with {len(instances)} instances of {PART} ({', '.join(instances)})", ""]
    if args.stage == "placed":
        wires = "placement estimates of the wires" if args.parasitics == "estimate" else \
            "the cell library's wire-load model"
        lines += [f"Stage: placed databases, with {wires} and {clock_mode} clocks; an estimate, not a sign-off figure.",
                  ""]
    for level in ("top", "part"):
        netlist, spefs, source = inputs[level]
        lines.append(f"{level:4} netlist    {netlist} ({source})")
    lines.append(f"clocks          {clock_mode}")
    for words in stale:
        lines.append(f"stale input     {words}")
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'check':6} {'WNS ns':>9} {'TNS ns':>10}  worst path")
    for (mode, corner), (summary, _) in results.items():
        bare = summary.get("unannotated_loaded", "0").split("\t")
        if int(bare[0]) > 0:
            negative.append(f"{mode} {corner}: {bare[0]} drivers of loaded nets have no parasitics, such as {bare[-1]}")
        for check in summary["check"].split():
            wns = float(summary[f"{check}_wns_ns"])
            tns = float(summary[f"{check}_tns_ns"])
            if wns < 0 and JUDGED.get(corner) == check:
                negative.append(f"{check} {mode} {corner} WNS {wns:.3f} ns")
            remark = "" if JUDGED.get(corner) == check else " (reported, not judged)"
            lines.append(f"{mode:6} {corner:6} {check:6} {wns:9.3f} {tns:10.3f}  "
                         f"{summary.get(f'{check}_worst_path', '')}{remark}")
    lines.append("")

    # Show the clock tree figures of every session
    if clock_mode == "propagated":
        lines.append("Clock insertion and partition skew by session, ns "
                     "(latency midway between early and late, as the target checks read it)")
        lines.append("")
        lines.append(f"{'mode':6} {'corner':6} {'insertion':>28} " + " ".join(
            f"{instance + ' entry/own/skew':>27}" for instance in instances))
        for (mode, corner), (summary, _) in results.items():
            try:
                clocks, partitions = clock_figures(out / f"{mode}_{corner}", summary.get("instances", "").split())
            except (OSError, KeyError, ValueError, Unreadable) as error:
                negative.append(f"{mode} {corner}: cannot read the clock latency ({error})")
                continue
            inserted = ", ".join(f"{clock} {value:.3f}" for clock, (value, _) in clocks.items())
            cells = " ".join(f"{'/'.join(f'{value:.3f}' for value in partitions[instance]):>27}"
                             for instance in instances)
            lines.append(f"{mode:6} {corner:6} {inserted:>28} {cells}")
        lines.append("")
    for (mode, corner), (summary, _) in results.items():
        lines.append(f"{mode} {corner} parasitics: {summary['parasitics']}; " + " ".join(summary["annotation"])
                     + f" Loaded nets without parasitics: {summary.get('unannotated_loaded', '-').split(chr(9))[0]}.")
    for (mode, corner), (summary, _) in results.items():
        lines.append(f"{mode} {corner} port delays of {TOP} count from {summary.get('reference', 'an unrecorded reference')}")
    lines.append("")
    lines.append("Partition port budgets (constraints/hpic_part.sdc) against the worst flat slack over the instances, ns")
    lines.append("")
    columns = [f"{mode} {check}" for mode in args.modes for check in ("setup", "hold")]
    lines.append(f"{'group':16} {'dir':6} {'max':>6} {'min':>6} " + " ".join(f"{column:>11}" for column in columns)
                 + "  worst setup through / worst hold through")
    for row in table:
        budget_max = "" if row["max"] is None else f"{row['max']:.2f}"
        budget_min = "" if row["min"] is None else f"{row['min']:.2f}"
        cells = " ".join(f"{show(row[f'{mode}_{check}']):>11}" for mode in args.modes for check in ("setup", "hold"))
        where = " / ".join("-" if row[check] is None else row[check][1] for check in ("setup", "hold"))
        lines.append(f"{row['group']:16} {row['direction']:6} {budget_max:>6} {budget_min:>6} {cells}  {where}")
    lines.append("")

    # Show each group's worst slack in every instance, since one budget must hold in all of them
    lines.append("Worst flat slack of each port group by instance, ns (setup at slow / hold at fast, both modes)")
    lines.append("")
    lines.append(f"{'group':16} " + " ".join(f"{instance:>17}" for instance in instances))
    by_instance = []
    for row in table:
        members = [port for port in ports if port_group[port] == row["group"]]
        cells = []
        for instance in instances:
            pair = []
            for check in ("setup", "hold"):
                entry = worst([(value, instance) for port in members for mode in args.modes
                               for value, seen, _ in slack.get((port, mode, check), []) if seen == instance])
                pair.append(entry)
            cells.append("/".join(show(entry) for entry in pair))
            by_instance.append([row["group"], instance] + ["" if entry is None else f"{entry[0]:.4f}" for entry in pair])
        lines.append(f"{row['group']:16} " + " ".join(f"{cell:>17}" for cell in cells))
    lines.append("")
    with open(out / "port_budgets_by_instance.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["group", "instance", "worst_setup_ns", "worst_hold_ns"])
        writer.writerows(by_instance)
    verdict = "PASS" if not negative else "FAIL"
    lines += [f"negative: {item}" for item in negative]
    lines.append(f"flat timing {verdict}" + (" (placed estimate)" if args.stage == "placed" else "")
                 + (" on a layout that is not the present one" if stale else ""))
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"tables in {out / 'summary.txt'}, {out / 'port_budgets.csv'} and {out / 'port_slack.csv'}")
    return 0 if not negative else 1


if __name__ == "__main__":
    sys.exit(main())
