#!/usr/bin/env python3
# Integration figures of both levels

import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import Unreadable, group_of, layout_dir, read_budgets, run_dir  # noqa: E402
from targets_check import ir_drops  # noqa: E402

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SHIFT_PERIOD_NS = 40.0
IR_LIMIT_PCT = 3.0

# Top port groups, matched in order
TOP_GROUPS = [
    ("front end, antenna {k}", r"fe_ant(\d)_"),
    ("frame start", r"fe_frame_sync$"),
    ("demodulators, antenna {k}", r"dm_ant(\d)_"),
    ("decoder link", r"dec_"),
    ("APB", r"apb_"),
    ("core clock", r"clk$"),
    ("APB clock", r"pclk$"),
    ("core reset", r"rst_n$"),
    ("APB reset", r"presetn$"),
    ("scan", r"scan_"),
]


def say(text):
    print(text, flush=True)


def edge_of(box, width, height):
    llx, lly, urx, ury = box
    distances = {"west": llx, "east": width - urx, "south": lly, "north": height - ury}
    edge = min(distances, key=distances.get)
    if distances[edge] > 0.01:
        raise Unreadable(f"a pin at {box} does not touch the outline")
    return edge


def along(box, edge):
    llx, lly, urx, ury = box
    return (lly + ury) / 2 if edge in ("west", "east") else (llx + urx) / 2


def lef_macro(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise Unreadable(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        if not shapes:
            raise Unreadable(f"{path}: pin {match.group(1)} has no shape")
        pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return float(size.group(1)), float(size.group(2)), pins


def def_pins(path):
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;",
                                                        text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no PINS section")
    pins = {}
    for block in re.split(r"\n(?=    - )", section.group(1)):
        name = re.match(r"\s*- (\S+)", block)
        if not name:
            continue
        use = re.search(r"\+ USE (\w+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            x, y = (int(place.group(1)), int(place.group(2))) if place else (0, 0)
            shapes.append((layer, ((x + int(x1)) / units, (y + int(y1)) / units,
                                   (x + int(x2)) / units, (y + int(y2)) / units)))
        if not shapes:
            raise Unreadable(f"{path}: pin {name.group(1)} has no shape")
        pins[name.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return die[2] - die[0], die[3] - die[1], pins


def def_instances(path, master):
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    found = re.findall(rf"^\s*- (\S+) {master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M)
    if not found:
        raise Unreadable(f"{path} places no {master}")
    return [(name, int(x) / units, int(y) / units, orient) for name, x, y, orient in found]


def pin_rows(pins, width, height, group_name):
    """One row per pin group and edge: layers, count and the span along the edge."""
    rows = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, width, height)
        key = (group_name(name), edge)
        row = rows.setdefault(key, {"layers": set(), "count": 0, "low": None, "high": None})
        row["layers"].add(layer)
        row["count"] += 1
        position = along(box, edge)
        row["low"] = position if row["low"] is None else min(row["low"], position)
        row["high"] = position if row["high"] is None else max(row["high"], position)
    return rows


def show_pins(title, rows):
    say(title)
    say(f"  {'group':28} {'edge':6} {'pins':>5} {'from um':>9} {'to um':>9}  layers")
    for (group, edge), row in rows.items():
        say(f"  {group:28} {edge:6} {row['count']:5d} {row['low']:9.2f} {row['high']:9.2f}  "
            f"{' '.join(sorted(row['layers']))}")


def straps(pins, net, orientation):
    """Width, pitch, count and span of a supply pin's straps."""
    shapes = [box for layer, box in pins[net]["shapes"]]
    layers = {layer for layer, _ in pins[net]["shapes"]}
    if orientation == "vertical":
        centres = sorted((box[0] + box[2]) / 2 for box in shapes)
        widths = {round(box[2] - box[0], 3) for box in shapes}
        span = (min(box[1] for box in shapes), max(box[3] for box in shapes))
    else:
        centres = sorted((box[1] + box[3]) / 2 for box in shapes)
        widths = {round(box[3] - box[1], 3) for box in shapes}
        span = (min(box[0] for box in shapes), max(box[2] for box in shapes))
    steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
    return layers, widths, steps, len(shapes), centres, span


def show_straps(title, pins, orientation):
    say(title)
    for net in ("VDD", "VSS"):
        if net not in pins:
            raise Unreadable(f"no supply pin {net}")
        layers, widths, steps, count, centres, span = straps(pins, net, orientation)
        say(f"  {net}: {count} {orientation} straps on {' '.join(sorted(layers))}, width {' '.join(map(str, sorted(widths)))} um, "
            f"centre steps {' '.join(map(str, steps[:4]))}{' ...' if len(steps) > 4 else ''} um, "
            f"centres {centres[0]:.2f} to {centres[-1]:.2f} um, length {span[0]:.2f} to {span[1]:.2f} um")
    return


def widest_gap(pins, orientation):
    """The widest clear space between neighbouring straps of either net, edge to edge."""
    edges = []
    for net in ("VDD", "VSS"):
        layers, widths, steps, count, centres, span = straps(pins, net, orientation)
        edges += [(centre - max(widths) / 2, centre + max(widths) / 2) for centre in centres]
    edges.sort()
    gaps = [(following[0] - present[1], present[1], following[0]) for present, following in zip(edges, edges[1:])]
    return max(gaps)


def report(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    data = json.loads(Path(path).read_text())
    return data["verdict"], data["figures"]


def figure(figures, key, path):
    if key not in figures:
        raise Unreadable(f"{path} has no figure {key}")
    return figures[key]


def scan_chains(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing; run make integration-figures")
    text = Path(path).read_text()
    lengths = [int(length) for length in re.findall(r"^scan: chain \d+: length (\d+), \d+ bits checked$", text, re.M)]
    verdict = re.search(r"^SCAN PASS (\S+): (\d+) chains hold all (\d+) scan flops(?:; \d+ spare flops stand on none)?$", text, re.M)
    if not verdict or len(lengths) != int(verdict.group(2)) or sum(lengths) != int(verdict.group(3)):
        raise Unreadable(f"{path} does not end in a passing scan shift with every chain's length")
    return verdict.group(1), lengths


def latency(path):
    """The latest clock pin of each level and clock in the flat run."""
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    latest = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            level = row["pin"].split("/")[0] if re.match(r"u_part\d/", row["pin"]) else "top"
            key = (row["clock"], level)
            value = float(row["latency_ns"])
            if key not in latest or value > latest[key][0]:
                latest[key] = (value, float(row["late_ns"]), row["pin"])
    if not latest:
        raise Unreadable(f"{path} holds no clock pin")
    return latest


def main():
    parser = argparse.ArgumentParser(description="Figures of the integration notes, read from the built layouts and runs")
    parser.add_argument("--part-lef", default="build/hpic_part/hpic_part.lef")
    parser.add_argument("--top-def", default=str(layout_dir("hpic_top") / "6_final.def"))
    parser.add_argument("--part-sdc", default="constraints/hpic_part.sdc")
    parser.add_argument("--part-report", default="build/signoff/hpic_part/report.json")
    parser.add_argument("--top-report", default=str(run_dir("hpic_top") / "report.json"))
    parser.add_argument("--latency", default="build/flat/final/func_slow/latency.tsv")
    parser.add_argument("--scan-part", default="build/integration/scan_part.log")
    parser.add_argument("--scan-top", default="build/integration/scan_top.log")
    args = parser.parse_args()

    try:
        # Partition outline, pins and supply straps from its abstract
        width, height, pins = lef_macro(args.part_lef)
        say(f"Partition outline ({args.part_lef}): {width:.2f} x {height:.2f} um")
        groups, clocks = read_budgets(args.part_sdc)
        rows = pin_rows(pins, width, height, lambda name: group_of(name, groups, clocks))
        show_pins("Partition pins by group and edge (origin at the lower left corner):", rows)
        show_straps("Partition supply pins:", pins, "vertical")
        gap = widest_gap(pins, "vertical")
        say(f"  widest clear space between supply straps: {gap[0]:.2f} um, from {gap[1]:.2f} to {gap[2]:.2f} um")
        say("")

        # Top outline, pins and supply straps from its final layout
        width, height, pins = def_pins(args.top_def)

        def top_group(name):
            for label, pattern in TOP_GROUPS:
                found = re.match(pattern, name)
                if found:
                    return label.format(k=found.group(1)) if found.groups() else label
            raise Unreadable(f"top pin {name} is in no group")
        say(f"Top outline ({args.top_def}): {width:.2f} x {height:.2f} um")
        show_pins("Top pins by group and edge (origin at the lower left corner):", pin_rows(pins, width, height, top_group))
        show_straps("Top supply pins:", pins, "horizontal")
        part_width, part_height, _ = lef_macro(args.part_lef)
        say("Partition instances (lower left corner):")
        for name, x, y, orient in def_instances(args.top_def, "hpic_part"):
            say(f"  {name} at ({x:.2f}, {y:.2f}) um, {orient}, to ({x + part_width:.2f}, {y + part_height:.2f}) um")
        say("")

        # Power, drop and clock arrival from both levels' sign-off runs
        levels = {"hpic_part": args.part_report, "hpic_top": args.top_report}
        for level, path in levels.items():
            verdict, figures = report(path)
            power = figure(figures, "power_mw", path)
            drop = figure(figures, "ir_drop_pct", path)
            say(f"{level} ({path}, {verdict}): power {power:.2f} mW, static drop {drop:.3f}% "
                f"({figure(figures, 'ir_drop_mv', path):.2f} mV)")
            for clock in ("clk", "pclk"):
                arrivals = [figures.get(f"clock_arrival_{clock}_func_{corner}_ns") for corner in CORNERS]
                if all(value is None for value in arrivals):
                    continue
                if None in arrivals:
                    raise Unreadable(f"{path} lacks a corner's clock arrival of {clock}")
                say(f"  {clock} mean arrival at the registers: " +
                    ", ".join(f"{corner} {value:.3f} ns" for corner, value in zip(CORNERS, arrivals)))
        drops = {level: ir_drops(path) for level, path in levels.items()}
        for net in sorted(drops["hpic_top"]):
            if net not in drops["hpic_part"]:
                raise Unreadable(f"{net} has no drop at the partition")
            total = drops["hpic_top"][net] + drops["hpic_part"][net]
            say(f"  {net}: top {drops['hpic_top'][net]:.3f}% + partition {drops['hpic_part'][net]:.3f}% = {total:.3f}%, "
                f"{IR_LIMIT_PCT - total:.3f}% of the {IR_LIMIT_PCT}% unused")
        _, top_figures = report(args.top_report)
        say(f"  hpic_top supply current at {top_figures['power_mw']:.2f} mW and 1.2 V: "
            f"{top_figures['power_mw'] / 1.2:.1f} mA per rail")
        say("")

        # Clock insertion through the hierarchy at the slow corner
        say(f"Latest clock pin of each level in the flat run ({args.latency}):")
        for (clock, level), (value, late, pin) in sorted(latency(args.latency).items()):
            say(f"  {clock:5} {level:8} {value:.3f} ns ({late:.3f} ns late), {pin}")
        say("")

        # Scan chains and the shift time of one pattern
        for path in (args.scan_part, args.scan_top):
            top, lengths = scan_chains(path)
            longest = max(lengths)
            say(f"Scan chains of {top} ({path}): {len(lengths)} chains of " + ", ".join(map(str, lengths))
                + f" flops; one pattern shifts in {longest} cycles, {longest * SHIFT_PERIOD_NS / 1000:.1f} us at 25 MHz")
    except (OSError, KeyError, ValueError, Unreadable) as error:
        say(f"integration_figures: FAIL {error}")
        return 1
    say("integration_figures: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
