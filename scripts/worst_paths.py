#!/usr/bin/env python3
# Worst paths by class

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import Unreadable as TimingUnreadable, top_references  # noqa: E402

CLASSES = ["register", "port", "memory", "partition", "crossing", "named"]
CLASS_TITLES = {
    "register": "Register to register",
    "port": "Port",
    "memory": "Memory",
    "partition": "Partition pin",
    "crossing": "Crossing",
    "named": "Named",
}
# The setup side is timed at the slow corner, the hold side at the fast one
SIDES = {"slow": ("max", "setup"), "fast": ("min", "hold")}
# The SRAM views name their corners apart from the cells' fast corner
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
TIME_OUT_S = 1800


class Unreadable(Exception):
    pass


def say(text):
    print(f"worst_paths: {text}", flush=True)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def read_config(path):
    """The configuration with the lists and tables of its included files."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"no configuration {path}")
    config = tomllib.loads(path.read_text())
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        if not Path(name).is_file():
            raise Unreadable(f"{path} includes {name}, which is missing")
        extra = tomllib.loads(Path(name).read_text())
        for key, value in extra.items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = config[key] + value
            else:
                config.setdefault(key, value)
    return config


def expand(text, variables):
    for name, value in variables.items():
        text = text.replace(f"${name}", value)
    return os.path.expandvars(text)


def libraries(config, role, corner, sram_views):
    """Liberty files of one corner: cells, SRAMs (the PDK's copy first, as the flow reads them) and blocks."""
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    sram_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    variables = config.get("vars", {})
    found = [platform / f"sg13g2_stdcell_{corner}.lib"]
    memories, blocks = [], []
    for macro in config.get("macro", []):
        name = macro["name"]
        if "lib" in macro:
            if role not in macro["lib"]:
                raise Unreadable(f"macro {name} has no {role} Liberty view in the configuration")
            found.append(Path(expand(macro["lib"][role], variables)))
            blocks.append(name)
            continue
        folders = (sram_dir, platform) if sram_views == "pdk" else (platform, sram_dir)
        candidates = [folder / f"{name}_{SRAM_CORNERS[role]}.lib" for folder in folders]
        chosen = next((path for path in candidates if path.is_file()), None)
        if chosen is None:
            raise Unreadable(f"no {role} Liberty view of {name}")
        found.append(chosen)
        memories.append(name)
    missing = [str(path) for path in found if not path.is_file()]
    if missing:
        raise Unreadable(f"missing Liberty views: {', '.join(missing)}")
    return found, memories, blocks


def check_run(folder, config):
    """The sign-off run must have timed the layout, and the views read here must be those it read."""
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Unreadable(f"{report_path} is missing; give a folder written by 'signoff run'")
    report = json.loads(report_path.read_text())
    slack = report.get("checks", {}).get("slack")
    if not slack or slack.get("status") not in ("pass", "fail"):
        raise Unreadable(f"{report_path} holds no finished slack check")
    changed = []
    for name, value in report.get("inputs", {}).items():
        if name.endswith(".lib") and (not Path(name).is_file() or digest(name) != value):
            changed.append(name)
    if changed:
        raise Unreadable(f"views changed since the sign-off run: {', '.join(changed)}")
    return report


def run_jobs(jobs, parallel):
    """Run the timer once per mode and corner, a few at a time."""
    waiting = list(jobs)
    running = {}
    failures = []
    while waiting or running:
        while waiting and len(running) < parallel:
            job = waiting.pop(0)
            job["out"].mkdir(parents=True, exist_ok=True)
            log = open(job["out"] / "sta.log", "w")
            command = ["sta", "-no_splash", "-exit", str(Path(__file__).with_suffix(".tcl"))]
            process = subprocess.Popen(command, env=job["env"], stdout=log, stderr=subprocess.STDOUT)
            running[job["label"]] = (process, log, time.time(), job)
            say(f"started {job['label']}, log {job['out'] / 'sta.log'}")
        time.sleep(2)
        for label, (process, log, start, job) in list(running.items()):
            status = process.poll()
            if status is None and time.time() - start > TIME_OUT_S:
                process.kill()
                process.wait()
                status = "time-out"
            if status is None:
                continue
            log.close()
            del running[label]
            summary = job["out"] / "summary.tsv"
            complete = summary.is_file() and "complete\tyes" in summary.read_text()
            if status != 0 or not complete:
                failures.append(f"{label} ended with {status}; see {job['out'] / 'sta.log'}")
                say(f"FAILED {label}")
            else:
                say(f"finished {label} in {time.time() - start:.0f} s")
    if failures:
        raise Unreadable("; ".join(failures))


NUMBER = r"(-?\d+\.\d+)"
PIN_LINE = re.compile(rf"^\s*(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?$")
INPUT_LINE = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?$")
STEP_LINE = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+(?:[\^v]\s+)?(\S.*)$")
TIME_LINE = re.compile(rf"^\s*{NUMBER}\s+(data arrival time|data required time)$")
SLACK_LINE = re.compile(rf"^\s*{NUMBER}\s+slack \((MET|VIOLATED)\)$")
STEPS = {
    "clock source latency": "source",
    "clock network delay (propagated)": "network",
    "clock network delay (ideal)": "network",
    "input external delay": "external",
    "output external delay": "external",
    "clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "pessimism",
    "library setup time": "check",
    "library hold time": "check",
    "library recovery time": "check",
    "library removal time": "check",
    "clock gating setup time": "check",
    "clock gating hold time": "check",
    "max_delay": "bound",
    "min_delay": "bound",
}
WARNINGS = set()
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type):|^\s+\(.*\)$|^Fanout\s+Cap|^-+$|^\s*$")


def parse_report(path):
    """Stages of one full_clock_expanded report: each pin line, and the steps that make the required time."""
    if not path.is_file():
        raise Unreadable(f"report {path} is missing")
    text = path.read_text()
    head = {}
    sections = {"arrival": [], "required": []}
    section = "arrival"
    slack = None
    summary = False
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{path}:{number}"
        match = re.match(r"^(Startpoint|Endpoint): (\S+)", line)
        if match:
            head[match.group(1).lower()] = match.group(2)
            continue
        if HEADER.match(line):
            continue
        if re.match(r"^Warning \d+: ", line):
            WARNINGS.add(line.strip())
            continue
        if summary:
            match = SLACK_LINE.match(line)
            if match:
                slack = float(match.group(1))
            elif not TIME_LINE.match(line):
                raise Unreadable(f"{where}: cannot read '{line.strip()}'")
            continue
        match = PIN_LINE.match(line)
        if match:
            fanout, cap, slew, delay, arrival, edge, pin, cell = match.groups()
            sections[section].append({"kind": "output", "fanout": int(fanout), "cap": float(cap), "slew": float(slew),
                                      "delay": float(delay), "time": float(arrival), "edge": edge, "pin": pin,
                                      "cell": cell or ""})
            continue
        match = INPUT_LINE.match(line)
        if match:
            slew, delay, arrival, edge, pin, cell = match.groups()
            sections[section].append({"kind": "input", "slew": float(slew), "delay": float(delay),
                                      "time": float(arrival), "edge": edge, "pin": pin, "cell": cell or ""})
            continue
        match = TIME_LINE.match(line)
        if match:
            if match.group(2) == "data arrival time":
                section = "required"
            else:
                summary = True
            continue
        match = STEP_LINE.match(line)
        if match:
            delay, arrival, what = match.groups()
            clock = re.match(r"^clock (\S+) \((rise|fall) edge\)$", what)
            if clock:
                kind = "edge"
            elif what in STEPS:
                kind = STEPS[what]
            else:
                raise Unreadable(f"{where}: unknown step '{what}'")
            sections[section].append({"kind": kind, "delay": float(delay), "time": float(arrival), "text": what})
            continue
        raise Unreadable(f"{where}: cannot read '{line.strip()}'")
    for key in ("startpoint", "endpoint"):
        if key not in head:
            raise Unreadable(f"{path}: no {key} line")
    if not sections["arrival"] or not sections["required"]:
        raise Unreadable(f"{path}: the arrival or the required section is missing")
    if slack is None:
        raise Unreadable(f"{path}: no slack line")
    return head, sections, slack


def owner(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def analyse(row, sections, slack, side, memories, blocks):
    """Split the slack into the clocks, the data path and the check, and name what limits it."""
    arrival, required = sections["arrival"], sections["required"]
    start_pin, end_pin = row["startpoint"], row["endpoint"]
    starts = [index for index, stage in enumerate(arrival) if stage.get("pin") == start_pin]
    if not starts:
        raise Unreadable(f"{row['report']}: the startpoint {start_pin} is not among the stages")
    first = starts[0]
    edge = next((stage["time"] for stage in arrival if stage["kind"] == "edge"), 0.0)
    input_budget = sum(stage["delay"] for stage in arrival[:first] if stage["kind"] == "external")
    before = [stage for stage in arrival[:first] if "time" in stage]
    launch_latency = (before[-1]["time"] - edge - input_budget) if before and first > 0 else 0.0
    data = arrival[first:]
    start_delay = data[0]["delay"]
    cells = [stage for stage in data[1:] if stage["kind"] == "output"]
    wires = [stage for stage in data[1:] if stage["kind"] == "input"]
    repeaters = [stage for stage in cells if re.match(r"sg13g2_(buf|inv)_\d+$", stage["cell"])]
    delays = [stage for stage in cells if stage["cell"].startswith("sg13g2_dlygate")]
    logic = [stage for stage in cells if stage not in repeaters and stage not in delays]
    if data[-1].get("pin") != end_pin:
        raise Unreadable(f"{row['report']}: the arrival section does not end at {end_pin}")

    capture_edge = next((stage["time"] for stage in required if stage["kind"] == "edge"), 0.0)
    capture_pins = [stage for stage in required if stage["kind"] in ("output", "input")]
    capture_latency = capture_pins[-1]["time"] - capture_edge if capture_pins else 0.0
    steps = {kind: sum(stage["delay"] for stage in required if stage["kind"] == kind)
             for kind in ("uncertainty", "pessimism", "check", "external", "bound")}
    # The output budget is subtracted from the required time for setup and added for hold
    external = input_budget - steps["external"] if side == "max" else steps["external"] - input_budget

    figures = {
        "launch_ns": launch_latency, "capture_ns": capture_latency, "start_ns": start_delay,
        "logic_ns": sum(stage["delay"] for stage in logic), "wires_ns": sum(stage["delay"] for stage in wires),
        "repeaters_ns": sum(stage["delay"] for stage in repeaters), "delays_ns": sum(stage["delay"] for stage in delays),
        "external_ns": external, "check_ns": steps["check"], "uncertainty_ns": abs(steps["uncertainty"]),
        "pessimism_ns": steps["pessimism"], "cells": len(cells),
    }
    slowest = max(data[1:], key=lambda stage: stage["delay"], default=None)
    start_kind, end_check = "clock-to-output", "library"
    if row["start_master"] in memories:
        start_kind = "SRAM clock-to-output"
    elif row["start_master"] in blocks:
        start_kind = "partition clock-to-output"
    if row["end_master"] in memories:
        end_check = "SRAM"
    elif row["end_master"] in blocks:
        end_check = "partition"
    if side == "max":
        skew = launch_latency - capture_latency - steps["pessimism"]
        costs = {
            start_kind: start_delay,
            f"logic, {len(logic)} cells": figures["logic_ns"],
            f"wires and {len(repeaters)} repeaters": figures["wires_ns"] + figures["repeaters_ns"],
            f"{len(delays)} hold delay cells": figures["delays_ns"],
            "port budget": external,
            f"{end_check} setup time": -steps["check"] if steps["check"] < 0 else steps["check"],
            "clock uncertainty": figures["uncertainty_ns"],
            "clock skew": skew,
        }
    else:
        skew = capture_latency - launch_latency - steps["pessimism"]
        costs = {
            f"{end_check} hold time": steps["check"],
            "clock uncertainty": figures["uncertainty_ns"],
            "clock skew": skew,
            "port budget": external,
        }
    if row["check"].endswith("recovery") or row["check"].endswith("removal"):
        costs = {name.replace("setup time", "recovery time").replace("hold time", "removal time"): value
                 for name, value in costs.items()}
    limit, amount = max(costs.items(), key=lambda item: item[1])
    figures["limit"] = f"{limit} ({amount:.3f} ns)"
    if slowest is not None and slowest["delay"] >= 0.4:
        kind = "wire to" if slowest["kind"] == "input" else "cell"
        figures["slowest"] = f"{kind} {slowest['pin']} ({slowest['delay']:.3f} ns)"
    else:
        figures["slowest"] = ""
    if abs(slack - row["slack"]) > 0.002:
        raise Unreadable(f"{row['report']}: slack {slack} differs from the search's {row['slack']}")
    return figures


def read_results(out, memories, blocks, count):
    """Read one mode and corner's table and reports; every class must be there."""
    table = out / "paths.tsv"
    summary = out / "summary.tsv"
    if not summary.is_file() or "complete\tyes" not in summary.read_text():
        raise Unreadable(f"{summary} is missing or incomplete")
    if not table.is_file():
        raise Unreadable(f"{table} is missing")
    lines = table.read_text().splitlines()
    if not lines or not lines[0].startswith("class\trank"):
        raise Unreadable(f"{table}: no header line")
    header = lines[0].split("\t")
    totals, rows = {}, []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if fields[0] == "total" and len(fields) == 3 and fields[1] in CLASSES and fields[2].isdigit():
            totals[fields[1]] = int(fields[2])
            continue
        if len(fields) != len(header) or fields[0] not in CLASSES:
            raise Unreadable(f"{table}:{number}: cannot read '{line}'")
        row = dict(zip(header, fields))
        try:
            row["slack"] = float(row["slack_ns"])
            row["rank"] = int(row["rank"])
        except ValueError:
            raise Unreadable(f"{table}:{number}: cannot read '{line}'")
        rows.append(row)
    missing = [name for name in CLASSES if name not in totals]
    if missing:
        raise Unreadable(f"{table}: no section for {', '.join(missing)}")
    for name in CLASSES:
        listed = len([row for row in rows if row["class"] == name])
        if listed != (totals[name] if name == "named" else min(totals[name], count)):
            raise Unreadable(f"{table}: {name} lists {listed} of {totals[name]} paths")
    masters = read_masters(out)
    side = "max" if "side\tmax" in summary.read_text() else "min"
    for row in rows:
        row["start_master"] = masters.get(owner(row["startpoint"]), "")
        row["end_master"] = masters.get(owner(row["endpoint"]), "")
        head, sections, slack = parse_report(out / row["report"])
        if not row["endpoint"].startswith(head["endpoint"]):
            raise Unreadable(f"{row['report']}: reports the path to {head['endpoint']}, not to {row['endpoint']}")
        row.update(analyse(row, sections, slack, side, memories, blocks))
    return totals, rows


def read_masters(out):
    """The master of each instance on the reported paths, from the report lines."""
    masters = {}
    for report in sorted((out / "reports").glob("*.rpt")):
        for line in report.read_text().splitlines():
            match = re.search(r"\s(\S+)/(\S+) \((\S+)\)$", line)
            if match:
                masters[match.group(1)] = match.group(3)
    return masters


def simple_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_tables(level, run_name, results, path):
    """One table per mode and check, the worst few paths of each class."""
    lines = [f".. Written by scripts/worst_paths.py from the sign-off run {run_name} of {level}.", ""]
    header = ["Class", "Check", "Slack (ns)", "Start", "End", "Limited by"]
    for (mode, corner), (check, totals, rows) in results.items():
        title = f"{level}, {mode}, {check} at the {corner} corner"
        table = []
        for name in CLASSES:
            chosen = [row for row in rows if row["class"] == name]
            if not chosen and name != "named":
                table.append([CLASS_TITLES[name], "--", "--", "no path of this class", "--", "--"])
            for row in chosen:
                limit = row["limit"] + (f", slowest {row['slowest']}" if row["slowest"] else "")
                table.append([f"{CLASS_TITLES[name]} {row['rank']}", row["check"], f"{row['slack']:+.3f}",
                              f"``{row['startpoint']}``", f"``{row['endpoint']}``", limit])
        lines += [title, "~" * len(title), ""] + simple_table(header, table) + [""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Worst paths of one level's sign-off run, by class")
    parser.add_argument("level", help="hpic_part or hpic_top")
    parser.add_argument("--folder", help="the sign-off run's folder (build/signoff/LEVEL)")
    parser.add_argument("--config", help="the sign-off configuration (signoff/LEVEL.toml)")
    parser.add_argument("--out", help="results folder (build/worst_paths/LEVEL)")
    parser.add_argument("--run-name", default="", help="the run's name in runs/index.rst, for the tables")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=4, help="timer runs at once, one thread each")
    parser.add_argument("--parse-only", action="store_true", help="read the results of an earlier run again")
    parser.add_argument("--sram-views", choices=["pdk", "platform"], default="pdk",
                        help="where the SRAMs' Liberty views are taken from first")
    parser.add_argument("--named", nargs=2, action="append", default=[], metavar=("START", "END"),
                        help="also report the path between these pins or ports")
    args = parser.parse_args()

    folder = Path(args.folder or f"build/signoff/{args.level}")
    config_path = Path(args.config or f"signoff/{args.level}.toml")
    out = Path(args.out or f"build/worst_paths/{args.level}")
    try:
        config = read_config(config_path)
        corners = {corner["role"]: corner["name"] for corner in config.get("corner", [])}
        modes = config.get("mode", [])
        if not modes or any(role not in corners for role in SIDES):
            raise Unreadable(f"{config_path}: needs its modes and a slow and a fast corner")
        netlist = folder / "layout/final.v"
        if not args.parse_only:
            check_run(folder, config)
            if not netlist.is_file():
                raise Unreadable(f"{netlist} is missing")
        say(f"{args.level}: sign-off run in {folder}, modes {', '.join(mode['name'] for mode in modes)}")

        jobs = []
        memories, blocks = [], []
        for mode in modes:
            for role, (side, check) in SIDES.items():
                corner = corners[role]
                spef = folder / "parasitics" / f"{corner}.spef"
                found, memories, blocks = libraries(config, role, corner, args.sram_views)
                if not args.parse_only and not spef.is_file():
                    raise Unreadable(f"{spef} is missing")
                sdc = [expand(name, config.get("vars", {})) for name in mode["sdc"]]
                environment = dict(os.environ, WORST_DESIGN=args.level, WORST_NETLIST=str(netlist),
                                   WORST_SPEF=str(spef), WORST_LIBS=" ".join(map(str, found)),
                                   WORST_SDC=" ".join(sdc), WORST_SIDE=side, WORST_COUNT=str(args.count),
                                   WORST_OUT=str(out / f"{mode['name']}_{role}"),
                                   WORST_MEMORIES=" ".join(memories), WORST_BLOCKS=" ".join(blocks),
                                   WORST_NAMED=" ".join(f"{{{start}}} {{{end}}}" for start, end in args.named))
                # Count the top's port delays from the registers that its sign-off run picked
                if args.level == "hpic_top" and not args.parse_only:
                    environment.update(top_references(folder, mode["name"], role))
                jobs.append({"label": f"{mode['name']} {role}", "mode": mode["name"], "role": role,
                             "check": check, "out": out / f"{mode['name']}_{role}", "env": environment})
        if not args.parse_only:
            run_jobs(jobs, max(1, args.jobs))

        results = {}
        for job in jobs:
            totals, rows = read_results(job["out"], memories, blocks, args.count)
            results[(job["mode"], job["role"])] = (job["check"], totals, rows)
            for name in CLASSES:
                chosen = [row for row in rows if row["class"] == name]
                if name == "named" and not chosen:
                    continue
                worst = f"{chosen[0]['slack']:+.3f} ns, {chosen[0]['limit']}" if chosen else "no path"
                say(f"{job['mode']:5} {job['check']:5} {name:9} {totals[name]:6} paths, worst {worst}")
    except (Unreadable, TimingUnreadable) as error:
        say(f"FAIL {error}")
        return 1
    for warning in sorted(WARNINGS):
        say(f"the timer warned in a report: {warning}")
    out.mkdir(parents=True, exist_ok=True)
    write_tables(args.level, args.run_name or str(folder), results, out / "paths.rst")
    say(f"tables in {out / 'paths.rst'}")
    say("PASS every mode, corner and class was read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
