#!/usr/bin/env python3
# Liberty views against their layouts

import argparse
import bisect
import csv
import os
import re
import subprocess
import sys
import time
from pathlib import Path

LEVELS = ("hpic_part", "hpic_top")
CELL_CORNER = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNER = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}

# A view may be optimistic by at most 3 ps plus 0.5% of the figure, because
# an optimistic view hides a violation at the level that reads it. The routed
# layouts showed at most 2.0 ps, from the view's table steps and rounding.
# A view may be pessimistic by up to 40 ps plus 2%, because the router's timer
# and OpenSTA disagree on some complex gates (sg13g2_a22oi_1 in the APB
# address decode by up to 22 ps), which leaves the top's view up to 40 ps
# pessimistic for hold on figures near 1 ns. Pessimism only costs margin.
OPTIMISTIC_PS = 3.0
OPTIMISTIC_SHARE = 0.005
PESSIMISTIC_PS = 40.0
PESSIMISTIC_SHARE = 0.02

# Figures that the view cannot give, each with its reason; printed on every run
WAIVERS = {
    ("hpic_top", "rst_n", "setup"): "the constraints bound the raw reset by set_max_delay -ignore_clock_latency "
                                    "up to its synchronizer, which a Liberty arc cannot hold, so the view gives "
                                    "the synchronizer's recovery against clk instead",
    ("hpic_top", "presetn", "setup"): "the constraints bound the raw reset by set_max_delay -ignore_clock_latency "
                                      "up to its synchronizer, which a Liberty arc cannot hold, so the view gives "
                                      "the synchronizer's recovery against pclk instead",
}

# Timing types of the view, by what the layout's run calls them
CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold", "recovery_rising": "setup", "removal_rising": "hold"}
CLOCK_PIN_TYPES = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}


class Unreadable(Exception):
    pass


def say(text):
    print(f"liberty_check: {text}", flush=True)


# Liberty reading

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(items, at):
    """One group's body from just past its '{'; returns (attributes, groups, next index)."""
    attributes = {}
    groups = []
    while at < len(items):
        name = items[at]
        if name == "}":
            return attributes, groups, at + 1
        if items[at + 1] == ":":
            end = at + 2
            while items[end] != ";" and items[end] != "}" and items[end + 1:end + 2] != [":"]:
                end += 1
            attributes[name] = " ".join(item.strip('"') for item in items[at + 2:end])
            at = end + 1 if items[end] == ";" else end
            continue
        if items[at + 1] != "(":
            raise Unreadable(f"unexpected '{name}' near token {at}")
        close = items.index(")", at + 2)
        arguments = [item.strip('"') for item in items[at + 2:close] if item != ","]
        if close + 1 < len(items) and items[close + 1] == "{":
            body, children, at = parse_group(items, close + 2)
            groups.append({"type": name, "args": arguments, "attributes": body, "groups": children})
        else:
            attributes.setdefault(name, arguments)
            at = close + 2 if close + 1 < len(items) and items[close + 1] == ";" else close + 1
    raise Unreadable("a group is not closed")


def read_liberty(path):
    items = tokens(Path(path).read_text())
    if len(items) < 4 or items[0] != "library" or items[1] != "(":
        raise Unreadable(f"{path} does not begin with a library group")
    close = items.index(")")
    attributes, groups, _ = parse_group(items, close + 2)
    return {"type": "library", "args": items[2:close], "attributes": attributes, "groups": groups}


def numbers(values):
    return [float(value) for value in ",".join(values).replace('"', "").split(",") if value.strip()]


class Table:
    """A Liberty table with its axes by variable name, interpolated linearly and
    extrapolated from the outer steps, as a timer does."""

    def __init__(self, group, templates):
        name = group["args"][0] if group["args"] else "scalar"
        rows = [numbers([row]) for row in group["attributes"]["values"]]
        template = templates.get(name, {})
        self.axes = []
        for index in (1, 2, 3):
            variable = template.get(f"variable_{index}")
            if variable is None:
                break
            steps = group["attributes"].get(f"index_{index}") or template.get(f"index_{index}")
            if steps is None:
                raise Unreadable(f"table {name} has no index_{index}")
            self.axes.append((variable.strip(), numbers(steps)))
        if len(self.axes) == 0:
            self.values = rows[0][0]
        elif len(self.axes) == 1:
            self.values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        elif len(self.axes) == 2:
            self.values = rows
        else:
            raise Unreadable(f"table {name} has three axes")

    @staticmethod
    def weights(steps, value):
        if len(steps) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_right(steps, value), 1), len(steps) - 1)
        lower = upper - 1
        return lower, upper, (value - steps[lower]) / (steps[upper] - steps[lower])

    def at(self, **point):
        if not self.axes:
            return self.values
        if len(self.axes) == 1:
            variable, steps = self.axes[0]
            low, high, share = self.weights(steps, point[variable])
            return self.values[low] + share * (self.values[high] - self.values[low])
        (first, first_steps), (second, second_steps) = self.axes
        row_low, row_high, row_share = self.weights(first_steps, point[first])
        column_low, column_high, column_share = self.weights(second_steps, point[second])

        def along(row):
            return self.values[row][column_low] + column_share * (self.values[row][column_high] - self.values[row][column_low])

        return along(row_low) + row_share * (along(row_high) - along(row_low))


def view_figures(path, cell_name, loads):
    """{(port, clock, kind, edge): ns} from the view's arcs, each read at the
    operating point of the layout's run: ideal clock and data slews, and each
    output's own load added to its pin's capacitance."""
    library = read_liberty(path)
    templates = {group["args"][0]: group["attributes"]
                 for group in library["groups"] if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["args"] == [cell_name]]
    if len(cells) != 1:
        raise Unreadable(f"{path} has no cell {cell_name}")
    pins = []
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins.extend(member for member in group["groups"] if member["type"] == "pin")
    figures = {}
    skipped = 0
    for pin in pins:
        port = pin["args"][0]
        direction = pin["attributes"].get("direction")
        capacitance = float(pin["attributes"].get("capacitance", "0"))
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            clock = timing["attributes"].get("related_pin", "")
            tables = {group["type"]: Table(group, templates) for group in timing["groups"]}
            if kind in CLOCK_PIN_TYPES:
                skipped += 1
                continue
            if kind in CHECK_TYPES and direction == "input":
                for edge in ("rise", "fall"):
                    table = tables.get(f"{edge}_constraint")
                    if table:
                        figures[(port, clock, CHECK_TYPES[kind], edge)] = table.at(
                            related_pin_transition=0.0, constrained_pin_transition=0.0)
                continue
            if kind == "rising_edge" and direction == "output":
                if port not in loads:
                    raise Unreadable(f"the layout's run gives no load for output {port}")
                late = "sdf_cond" not in timing["attributes"]
                for edge in ("rise", "fall"):
                    table = tables.get(f"cell_{edge}")
                    if table:
                        figures[(port, clock, "late" if late else "early", edge)] = table.at(
                            input_net_transition=0.0, total_output_net_capacitance=capacitance + loads[port])
                continue
            raise Unreadable(f"{path}: pin {port} has a {kind} arc that the check does not compare")
    return figures, skipped


# Layout timing

def settings_masters(level):
    result = subprocess.run(["tclsh"], input=f"source flow/settings/{level}.tcl\nputs $macro_masters\n",
                            text=True, capture_output=True)
    if result.returncode != 0 or not result.stdout.split():
        raise Unreadable(f"flow/settings/{level}.tcl: no macro_masters ({result.stderr.strip()})")
    return result.stdout.split()


def corner_libraries(level, corner, part_liberty):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram"
    libraries = [platform / f"lib/sg13g2_stdcell_{CELL_CORNER[corner]}.lib"]
    for master in settings_masters(level):
        name = f"{master}_{SRAM_CORNER[corner]}.lib"
        found = [folder / name for folder in (sram / "lib", platform / "lib") if (folder / name).is_file()]
        if not found:
            raise Unreadable(f"no {corner} view of {master}")
        libraries.append(found[0])
    if level == "hpic_top":
        libraries.append(Path(part_liberty))
    for library in libraries:
        if not library.is_file():
            raise Unreadable(f"cannot read {library}")
    return [str(library) for library in libraries]


def layout_figures(level, corner, args, out):
    views = Path(args.views)
    netlist = views / level / f"{level}.v"
    spef = views / level / f"{level}_{corner}.spef"
    sdc = views / "constraints" / f"{level}.func.sdc"
    for path in (netlist, spef, sdc):
        if not path.is_file():
            raise Unreadable(f"{path} is missing; run make views first")
    libraries = corner_libraries(level, corner, views / "hpic_part" / f"hpic_part_{corner}.lib")
    table = out / f"{level}_{corner}.tsv"
    log = out / f"{level}_{corner}.log"
    # Time the layout as the views are written: without the functional scan exceptions, which the level
    # that reads the views applies
    environment = dict(os.environ, SDC_SCAN_EXCEPTIONS="0", CHECK_DESIGN=level, CHECK_NETLIST=str(netlist), CHECK_SPEF=str(spef),
                       CHECK_SDC=str(sdc), CHECK_LIBS=" ".join(libraries), CHECK_OUT=str(table))
    say(f"{level} {corner}: timing {netlist} with {spef}, log in {log}")
    start = time.time()
    with open(log, "w") as stream:
        try:
            status = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", "scripts/liberty_check.tcl"],
                                    env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{level} {corner}: the timing run passed {args.timeout} s")
    text = log.read_text()
    errors = [line for line in text.splitlines() if line.startswith("Error") or "[ERROR" in line]
    if status != 0 or errors or not table.is_file():
        raise Unreadable(f"{level} {corner}: the timing run failed ({errors[:1] or f'exit {status}'}), see {log}")
    unannotated = re.search(r"(\d+) drivers of loaded nets have no parasitics", text)
    unresolved = re.search(r"(\d+) unannotated drivers could not be looked up", text)
    if not unannotated or not unresolved or int(unannotated.group(1)) + int(unresolved.group(1)) != 0:
        raise Unreadable(f"{level} {corner}: drivers without parasitics, see {log}")
    say(f"{level} {corner}: layout timed in {time.time() - start:.0f} s")
    return read_layout_table(table, f"{level} {corner}")


def read_layout_table(path, label):
    """{(port, clock, kind, edge): (ns, through)} and each output's load from a run's table."""
    figures = {}
    loads = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            key = (row["port"], row["clock"], row["kind"], row["edge"])
            if row["direction"] == "input" and row["kind"] in ("late", "early"):
                key = (f"{row['port']}->{row['through']}", row["clock"], row["kind"], row["edge"])
            figures[key] = (float(row["value_ns"]), row["through"])
            if row["direction"] == "output":
                loads[row["port"]] = float(row["load_pf"])
    if not figures:
        raise Unreadable(f"{label}: the layout's table {path} holds no path")
    return figures, loads


def optimism(kind, view, measured):
    """How far the view errs on the unsafe side, in ns."""
    return view - measured if kind == "early" else measured - view


def compare(level, corner, liberty, layout, loads):
    view, skipped = view_figures(liberty, level, loads)
    say(f"{level} {corner}: {len(view)} figures in {liberty}, {len(layout)} in the layout, "
        f"{skipped} clock pin arcs not compared")
    misses = []
    waived = set()
    closest = None
    for key in sorted(set(view) | set(layout)):
        port, clock, kind, edge = key
        label = f"{port} {kind} {edge} against {clock}"
        if key not in layout:
            misses.append(f"{label}: the view gives {view[key]:.4f} ns, the layout has no such path")
            continue
        measured, through = layout[key]
        if key not in view:
            misses.append(f"{label}: the layout gives {measured:.4f} ns through {through}, the view has no arc")
            continue
        error = optimism(kind, view[key], measured)
        if error >= 0:
            allowed = OPTIMISTIC_PS / 1000 + OPTIMISTIC_SHARE * abs(measured)
            side = "optimistic"
        else:
            allowed = PESSIMISTIC_PS / 1000 + PESSIMISTIC_SHARE * abs(measured)
            side = "pessimistic"
        text = (f"{label}: view {view[key]:.4f} ns, layout {measured:.4f} ns through {through}, "
                f"{abs(error) * 1000:.1f} ps {side}, {allowed * 1000:.1f} ps allowed")
        waiver = WAIVERS.get((level, port, kind))
        if waiver:
            waived.add((port, kind))
            say(f"{level} {corner}: WAIVED {text}, because {waiver}")
            continue
        if closest is None or abs(error) / allowed > closest[0]:
            closest = (abs(error) / allowed, text)
        if abs(error) > allowed:
            misses.append(text)
    # A waiver of a port that the view and the layout both hold must match; a cut-down
    # case without that port leaves it aside
    present = {key[0] for key in set(view) | set(layout)}
    for (waiver_level, port, kind) in WAIVERS:
        if waiver_level == level and port in present and (port, kind) not in waived:
            misses.append(f"the waiver of {port} {kind} matched no figure; remove it")
    for miss in misses:
        say(f"{level} {corner}: FAIL {miss}")
    if closest:
        say(f"{level} {corner}: closest to its limit: {closest[1]}")
    say(f"{level} {corner}: {'PASS' if not misses else 'FAIL'}, {len(set(view) & set(layout))} figures compared, "
        f"{len(waived)} waived, {len(misses)} outside the tolerance or unmatched")
    return len(misses)


def main():
    parser = argparse.ArgumentParser(description="Compare each level's Liberty view with its routed layout's timing")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--corners", nargs="+", choices=list(CELL_CORNER), default=["slow", "typ", "fast"])
    parser.add_argument("--views", default="build/views", help="folder of the built views")
    parser.add_argument("--liberty", help="a Liberty to judge in place of the built view (one level and corner)")
    parser.add_argument("--layout-table", help="the table of an earlier layout run, in place of a new run "
                        "(one level and corner)")
    parser.add_argument("--out", default="build/liberty_check")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if (args.liberty or args.layout_table) and (len(args.levels) != 1 or len(args.corners) != 1):
        parser.error("--liberty and --layout-table need exactly one level and one corner")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    say(f"tolerance: {OPTIMISTIC_PS:.0f} ps plus {OPTIMISTIC_SHARE:.1%} optimistic, "
        f"{PESSIMISTIC_PS:.0f} ps plus {PESSIMISTIC_SHARE:.0%} pessimistic")
    failed = 0
    try:
        for level in args.levels:
            for corner in args.corners:
                liberty = Path(args.liberty or Path(args.views) / level / f"{level}_{corner}.lib")
                if not liberty.is_file():
                    raise Unreadable(f"{liberty} is missing; run make views first")
                if args.layout_table:
                    say(f"{level} {corner}: layout timing from {args.layout_table}")
                    layout, loads = read_layout_table(args.layout_table, f"{level} {corner}")
                else:
                    layout, loads = layout_figures(level, corner, args, out)
                failed += compare(level, corner, liberty, layout, loads) > 0
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        say(f"FAIL cannot run: {error}")
        return 1
    checked = len(args.levels) * len(args.corners)
    say(f"{'PASS' if not failed else 'FAIL'}: {checked - failed} of {checked} views within tolerance")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
