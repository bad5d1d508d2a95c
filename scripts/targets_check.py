#!/usr/bin/env python3
# Targets outside sign-off

import argparse
import csv
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan_check  # noqa: E402

# The specification's limits
INSERTION_LIMIT_NS = 5.1
CHANNEL_LIMIT_UM = 40.0
START_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
PART_INSERTION_LIMIT_NS = 2.5
TOP_INSERTION_LIMIT_NS = 2.6
SKEW_LIMIT_NS = {"slow": 0.20, "fast": 0.09}
IR_TOTAL_LIMIT_PCT = 3.0
IR_LEVEL_SHARE_PCT = 1.5


class Unreadable(Exception):
    pass


class Check:
    def __init__(self, name):
        self.name = name
        self.findings = []

    def say(self, text):
        print(f"targets_check {self.name}: {text}", flush=True)

    def expect(self, condition, message):
        if not condition:
            self.findings.append(message)
            self.say(f"FAIL {message}")
        return condition

    def verdict(self):
        self.say("PASS" if not self.findings else f"FAIL, {len(self.findings)} findings")
        return 0 if not self.findings else 1


def read_tsv(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def read_summary(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    summary = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("\t")
        summary[key] = value
    if summary.get("complete") != "yes":
        raise Unreadable(f"{path} is not from a finished run")
    return summary


def insertion(args, check):
    """Clock latency from each clock port to every register and memory clock pin, flat, slow corner."""
    folder = Path(args.flat)
    summary = read_summary(folder / "summary.tsv")
    check.say(f"reading {folder / 'latency.tsv'} ({summary.get('mode')} {summary.get('corner')}, "
              f"clocks {summary.get('clocks')}, parasitics {summary.get('parasitics')})")
    if summary.get("clocks") != "propagated" or summary.get("corner") != "slow":
        raise Unreadable(f"{folder} has no propagated clocks at the slow corner; the latency was not measured")
    rows = read_tsv(folder / "latency.tsv")
    if not rows:
        raise Unreadable(f"{folder / 'latency.tsv'} has no clock pins")
    instances = summary.get("instances", "").split()
    try:
        latencies = [(row["clock"], row["pin"], row["cell"], float(row["latency_ns"]), float(row["late_ns"]))
                     for row in rows]
    except (KeyError, ValueError) as error:
        raise Unreadable(f"{folder / 'latency.tsv'}: unparsed row ({error})")

    # Require pins of the top and of every instance, registers and memories both
    for instance in instances:
        check.expect(any(pin.startswith(instance + "/") for _, pin, *_ in latencies),
                     f"no clock pin inside {instance} was measured")
    check.expect(any("/" not in pin.rsplit("/", 1)[0] for _, pin, *_ in latencies), "no clock pin of the top was measured")
    check.expect(any(cell.startswith("RM_") for _, _, cell, *_ in latencies), "no memory clock pin was measured")

    # Compare each clock's latest pin with the limit
    for clock in sorted({row[0] for row in latencies}):
        pins = [row for row in latencies if row[0] == clock]
        latest = max(pins, key=lambda row: row[3])
        earliest = min(pins, key=lambda row: row[3])
        over = [row for row in pins if row[3] > INSERTION_LIMIT_NS]
        check.say(f"{clock}: {len(pins)} clock pins, latency {earliest[3]:.3f} to {latest[3]:.3f} ns "
                  f"(at most {INSERTION_LIMIT_NS}), latest {latest[1]} ({latest[2]}), "
                  f"{max(row[4] for row in pins):.3f} ns with the late derate")
        for instance in instances + [""]:
            inside = [row for row in pins if row[1].startswith(instance + "/")] if instance else \
                [row for row in pins if not any(row[1].startswith(name + "/") for name in instances)]
            if inside:
                label = instance or "top"
                memories = sum(1 for row in inside if row[2].startswith("RM_"))
                check.say(f"{clock}: {label:8} {len(inside):6} pins ({memories} of memories), "
                          f"latest {max(row[3] for row in inside):.3f} ns")
        check.expect(not over, f"{clock}: {len(over)} clock pins over {INSERTION_LIMIT_NS} ns, "
                               f"the latest {latest[3]:.3f} ns at {latest[1]}")


def lef_sizes(paths):
    return {name: master["size"] for name, master in floorplan_check.read_lef_macros(paths).items()}


def def_components(path):
    """Name, master, placement and orientation of every component, from the COMPONENTS section alone."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise Unreadable(f"{path}: no UNITS or COMPONENTS")
    scale = float(units.group(1))
    components = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[floorplan_check.unescape(match.group(1))] = {
            "master": match.group(2),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    return components


def channels(args, check):
    """Channels between the stacked partitions and their order, from the top's DEF."""
    check.say(f"reading {args.def_file} and {args.part_lef}")
    sizes = lef_sizes([args.part_lef])
    if args.part not in sizes or sizes[args.part] is None:
        raise Unreadable(f"{args.part_lef} has no SIZE of {args.part}")
    width, height = sizes[args.part]
    components = def_components(args.def_file)
    partitions = {name: component for name, component in components.items() if component["master"] == args.part}
    if len(partitions) < 2:
        raise Unreadable(f"{args.def_file} holds {len(partitions)} instances of {args.part}, too few for a channel")
    boxes = {}
    for name, component in sorted(partitions.items()):
        if component["x"] is None:
            raise Unreadable(f"{name} is not placed")
        turned = component["orient"] in ("W", "E", "FW", "FE")
        dx, dy = (height, width) if turned else (width, height)
        boxes[name] = (component["x"], component["y"], component["x"] + dx, component["y"] + dy)
        check.say(f"{name} at ({boxes[name][0]:.2f}, {boxes[name][1]:.2f}) to ({boxes[name][2]:.2f}, "
                  f"{boxes[name][3]:.2f}) um, {component['orient']}")

    # Order the stack by instance number, u_part0 lowest
    def index(name):
        match = re.search(r"(\d+)$", name)
        if not match:
            raise Unreadable(f"instance {name} has no number")
        return int(match.group(1))
    by_name = sorted(boxes, key=index)
    by_height = sorted(boxes, key=lambda name: boxes[name][1])
    check.say(f"order from south to north: {' '.join(by_height)}")
    check.expect(by_name == by_height, f"the stack is {' '.join(by_height)} from the south, "
                                       f"planned {' '.join(by_name)}")

    # Measure each channel between neighbours in the stack
    for lower, upper in zip(by_height, by_height[1:]):
        low, high = boxes[lower], boxes[upper]
        overlap = min(low[2], high[2]) - max(low[0], high[0])
        gap = high[1] - low[3]
        check.say(f"channel {lower} to {upper}: {gap:.2f} um (at most {CHANNEL_LIMIT_UM}), "
                  f"side by side over {overlap:.2f} um")
        check.expect(overlap > 0, f"{lower} and {upper} do not face each other across a channel")
        check.expect(gap > 0, f"{lower} and {upper} overlap or abut ({gap:.2f} um)")
        check.expect(gap <= CHANNEL_LIMIT_UM, f"channel {lower} to {upper} is {gap:.2f} um, over {CHANNEL_LIMIT_UM} um")


def synthesized_cell_area(path, sizes, macros):
    """Standard-cell area of a flat synthesized netlist, by the LEF size of each instance's master."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    counts = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", path.read_text(), re.M):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        raise Unreadable(f"{path} has no standard cells")
    unknown = sorted(set(counts) - set(sizes))
    if unknown:
        raise Unreadable(f"no LEF size of {', '.join(unknown[:5])}")
    area = sum(count * sizes[master][0] * sizes[master][1] for master, count in counts.items()
               if master not in macros)
    return area, sum(counts.values())


def utilization(args, check):
    """The partition's starting utilization from its first synthesis and its floorplan."""
    check.say(f"reading {args.settings}, {args.netlist} and {args.def_file}")
    try:
        settings = floorplan_check.read_settings([args.settings])
    except floorplan_check.Unreadable as error:
        raise Unreadable(str(error))
    sizes = lef_sizes([args.cell_lef] + args.macro_lef)
    macros = set(lef_sizes(args.macro_lef))
    cell_area, cells = synthesized_cell_area(args.netlist, sizes, macros)
    components = def_components(args.def_file)

    # Take the core from the rows and the corner macros, as the floorplan check does
    text = Path(args.def_file).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale, masters)
            for masters, x, y, count, step in
            re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    if not rows:
        raise Unreadable(f"{args.def_file} has no rows")
    site = re.search(r"^SITE\s+" + re.escape(rows[0][3]) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                     Path(args.cell_lef).read_text(), re.M | re.S)
    if not site:
        raise Unreadable(f"{args.cell_lef} has no SIZE of the site {rows[0][3]}")
    row_height = float(site.group(2))
    boxes = [(row[0], row[1], row[0] + row[2], row[1] + row_height) for row in rows]
    macro_area = 0.0
    for name, component in components.items():
        if component["master"] in macros:
            width, height = sizes[component["master"]]
            macro_area += width * height
            boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Compare the synthesis with the settings and the result with the target
    recorded = float(settings["first_synthesis_cell_area"])
    start = (cell_area + macro_area) / core_area
    drift = (recorded - cell_area) / cell_area
    check.say(f"synthesis: {cells} cells, {cell_area:.1f} um2 of standard cells; the settings record {recorded:.1f} um2 "
              f"({100 * drift:+.2f}%)")
    check.say(f"floorplan: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um ({core_area:.1f} um2), "
              f"macros {macro_area:.1f} um2")
    check.say(f"starting utilization {start:.4f} (target {START_UTILIZATION}, within {UTILIZATION_TOLERANCE}); "
              f"the settings ask for {settings['utilization']}")
    check.expect(abs(float(settings["utilization"]) - START_UTILIZATION) < 1e-6,
                 f"the settings ask for utilization {settings['utilization']}, the target is {START_UTILIZATION}")
    check.expect(abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {start:.4f} from the synthesized cells is not {START_UTILIZATION}")


def ir_drops(path):
    """Static drop of each supply net in percent, from a sign-off report."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    result = report.get("checks", {}).get("ir")
    if not result:
        raise Unreadable(f"{path}: the ir check was not run (verdict {report.get('verdict')})")
    drops = {}
    for item in result.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"(-?[\d.]+(?:e-?\d+)?) %", item.get("text", ""))
        if not match:
            raise Unreadable(f"{path}: no figure in ir item {item['name']}: {item.get('text')!r}")
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    if not drops:
        raise Unreadable(f"{path}: the ir check has no drop per net (status {result.get('status')})")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is not None and abs(float(figure) - max(drops.values())) > 1e-3:
        raise Unreadable(f"{path}: ir_drop_pct {figure} is not the worst net's {max(drops.values())}")
    return drops


def ir_share(args, check):
    """Static IR drop of the two levels added on each rail."""
    check.say(f"reading {args.top_report} and {args.part_report}")
    top = ir_drops(args.top_report)
    part = ir_drops(args.part_report)
    for net in sorted(set(top) | set(part)):
        levels = f"top {top.get(net, 0.0):.3f}% + partition {part.get(net, 0.0):.3f}%"
        total = top.get(net, 0.0) + part.get(net, 0.0)
        check.say(f"{net}: {levels} = {total:.3f}% (at most {IR_TOTAL_LIMIT_PCT}%; "
                  f"each level's share of {IR_LEVEL_SHARE_PCT}% is judged by sign-off)")
        check.expect(net in top and net in part, f"{net} is measured at only one level")
        check.expect(total <= IR_TOTAL_LIMIT_PCT, f"{net}: the levels drop {total:.3f}% together, "
                                                  f"over {IR_TOTAL_LIMIT_PCT}%")


def clock_tree(args, check):
    """Each partition's own insertion and register skew, and the top's share, at the slow and fast corners."""
    for corner, folder in (("slow", Path(args.slow)), ("fast", Path(args.fast))):
        summary = read_summary(folder / "summary.tsv")
        if summary.get("clocks") != "propagated" or summary.get("corner") != corner:
            raise Unreadable(f"{folder} has no propagated clocks at the {corner} corner")
        instances = summary.get("instances", "").split()
        if not instances:
            raise Unreadable(f"{folder / 'summary.tsv'} names no partition instance")
        try:
            pins = [(row["pin"], row["cell"], float(row["latency_ns"])) for row in read_tsv(folder / "latency.tsv")]
            entries = {row["instance"]: float(row["latency_ns"]) for row in read_tsv(folder / "entry.tsv")}
        except (KeyError, ValueError) as error:
            raise Unreadable(f"{folder}: unparsed row ({error})")
        check.say(f"reading {folder} ({summary.get('mode')} {corner}, {len(pins)} clock pins)")
        for instance in instances:
            registers = [latency for pin, cell, latency in pins
                         if pin.startswith(instance + "/") and not cell.startswith("RM_")]
            memories = [latency for pin, cell, latency in pins
                        if pin.startswith(instance + "/") and cell.startswith("RM_")]
            if instance not in entries or not registers or not memories:
                raise Unreadable(f"{folder}: no clock entry, register or memory clock pin for {instance}")
            entry = entries[instance]
            own = max(registers + memories) - entry
            skew = max(registers) - min(registers)
            check.say(f"{corner} {instance}: clock enters at {entry:.3f} ns, registers {min(registers):.3f} to "
                      f"{max(registers):.3f} ns (skew {skew:.3f}, at most {SKEW_LIMIT_NS[corner]}), memories "
                      f"{min(memories):.3f} to {max(memories):.3f} ns, own insertion {own:.3f} ns")
            check.expect(skew <= SKEW_LIMIT_NS[corner],
                         f"{corner} {instance}: register skew {skew:.3f} ns, over {SKEW_LIMIT_NS[corner]} ns")
            if corner == "slow":
                check.expect(own <= PART_INSERTION_LIMIT_NS,
                             f"{instance}: own insertion {own:.3f} ns, over {PART_INSERTION_LIMIT_NS} ns")
                check.expect(entry <= TOP_INSERTION_LIMIT_NS,
                             f"{instance}: the top's tree takes {entry:.3f} ns, over {TOP_INSERTION_LIMIT_NS} ns")


def main():
    parser = argparse.ArgumentParser(description="Targets that sign-off does not measure")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("insertion", help="clock insertion delay through the hierarchy")
    command.add_argument("--flat", default="build/flat/final/func_slow",
                         help="a flat timing session's folder, with propagated clocks at the slow corner")
    command.set_defaults(run=insertion)

    command = commands.add_parser("clock_tree", help="each partition's insertion and skew, slow and fast")
    command.add_argument("--slow", default="build/flat/final/func_slow")
    command.add_argument("--fast", default="build/flat/final/func_fast")
    command.set_defaults(run=clock_tree)

    command = commands.add_parser("channels", help="channels between the partitions and their order")
    command.add_argument("--def", dest="def_file", default=os.environ.get("HPIC_TOP_LAYOUT", "build/hpic_top") + "/6_final.def")
    command.add_argument("--part-lef", default="build/hpic_part/hpic_part.lef")
    command.add_argument("--part", default="hpic_part")
    command.set_defaults(run=channels)

    command = commands.add_parser("utilization", help="the partition's starting utilization")
    command.add_argument("--settings", default="flow/settings/hpic_part.tcl")
    command.add_argument("--netlist", default="build/hpic_part/1_synth.v")
    command.add_argument("--def", dest="def_file", default="build/hpic_part/2_floorplan.def")
    command.add_argument("--cell-lef", required=True)
    command.add_argument("--macro-lef", nargs="+", required=True)
    command.set_defaults(run=utilization)

    command = commands.add_parser("ir_share", help="static IR drop of both levels on each rail")
    command.add_argument("--top-report", default=os.environ.get("HPIC_TOP_RUN", "build/signoff/hpic_top") + "/report.json")
    command.add_argument("--part-report", default="build/signoff/hpic_part/report.json")
    command.set_defaults(run=ir_share)

    args = parser.parse_args()
    check = Check(args.command)
    try:
        args.run(args, check)
    except (OSError, KeyError, ValueError, TypeError, Unreadable) as error:
        check.say(f"FAIL cannot read the inputs: {error}")
        return 2
    return check.verdict()


if __name__ == "__main__":
    sys.exit(main())
