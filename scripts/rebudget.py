#!/usr/bin/env python3
# Partition port rebudget

import argparse
import csv
import math
import re
import sys
import tomllib
from fnmatch import fnmatchcase
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import Unreadable, group_of, read_budgets  # noqa: E402

MODES = ("func", "shift")

# Chip-level port delays outside the subsystem, which every new maximum must still hold
CHIP_DELAYS = {"antenna_inputs": 3.9, "antenna_outputs": 3.9}


# The least that a margin keeps for the views, for their table and load model, which no measurement
# of the budget table shows on its own: the writer's load points and a lumped load on each output
# (view-trace-2 followed 14 ps on the clock-to-output of job_credit[1] at the slow corner, 9 ps of
# interpolation between the writer's points 0.0234 and 0.18 pF, 6 ps of shielding by the top's wire
# resistance and the 5% derate), rounded up to 0.02 ns
VIEW_FLOOR = 0.02


def say(text):
    print(f"rebudget: {text}", flush=True)


def read_table(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows:
        raise Unreadable(f"{path} holds no rows")
    needed = ["port", "group", "direction", "budget_max_ns", "budget_min_ns"] + \
        [f"{mode}_{figure}" for mode in MODES for figure in
         ("part_setup_ns", "part_hold_ns", "view_setup_ns", "view_hold_ns", "flat_setup_ns", "flat_hold_ns",
          "flat_setup_instance", "flat_hold_instance", "top_setup_share_ns", "top_hold_share_ns")]
    absent = [column for column in needed if column not in rows[0]]
    if absent:
        raise Unreadable(f"{path} lacks the columns {', '.join(absent)}")
    return rows


def number(row, column):
    text = row[column]
    if text == "":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{row['port']}: unreadable {column} '{text}'")


def port_entries(toml_path):
    """The [[timing.port]] entries of a sign-off configuration, in order."""
    config = tomllib.loads(Path(toml_path).read_text())
    return config.get("timing", {}).get("port", [])


def entry_of(port, entries):
    """The first entry whose name matches binds, as in the sign-off command."""
    for entry in entries:
        if fnmatchcase(port, entry["name"]):
            return entry
    return None


def match_entries(rows, groups, entries):
    """Pair each SDC port group with the one configuration entry that holds exactly its ports."""
    members = {}
    for row in rows:
        members.setdefault(row["group"], set()).add(row["port"])
    pairs = {}
    for group in groups:
        if group not in members:
            raise Unreadable(f"the table has no port of group {group}")
        names = {entry_of(port, entries)["name"] if entry_of(port, entries) else None for port in members[group]}
        if len(names) != 1 or None in names:
            raise Unreadable(f"the ports of {group} bind to {sorted(str(name) for name in names)} in the configuration")
        name = names.pop()
        bound = {port for port in (row["port"] for row in rows) if entry_of(port, entries)["name"] == name}
        if bound != members[group]:
            raise Unreadable(f"entry {name} binds ports outside group {group}")
        pairs[group] = name
    return pairs


def check_agreement(sdc, toml_path, rows):
    """The SDC's budgets and the configuration's port entries must give the same numbers."""
    groups, _ = read_budgets(sdc)
    # Leave out the groups whose budgets the SDC sets by mode, since they follow their own derivation
    by_mode = [name for name, group in groups.items() if group["by_mode"]]
    if by_mode:
        say(f"budgets set by mode, outside the rebudget: {', '.join(by_mode)}")
    rebudgeted = {name: group for name, group in groups.items() if not group["by_mode"]}
    entries = port_entries(toml_path)
    pairs = match_entries(rows, rebudgeted, entries)
    for group, name in pairs.items():
        entry = next(entry for entry in entries if entry["name"] == name)
        key = "input_ns" if groups[group]["direction"] == "input" else "output_ns"
        if key not in entry:
            raise Unreadable(f"entry {name} has no {key} for the {groups[group]['direction']}s of {group}")
        budget = groups[group]["budget"]
        if [round(value, 6) for value in entry[key]] != [round(budget["min"], 6), round(budget["max"], 6)]:
            raise Unreadable(f"{toml_path} gives {name} {key} = {entry[key]}, "
                             f"{sdc} gives {group} [{budget['min']}, {budget['max']}]")
    return groups, rebudgeted, pairs


def step_up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 6)


def step_down(value, step):
    return round(math.floor(round(value / step, 6)) * step, 6)


def derive(rows, groups, args):
    """New budgets from the top's measured share at its worst instance, with the margins."""
    proposals = []
    for name, group in groups.items():
        members = [row for row in rows if row["group"] == name]
        old_max, old_min = group["budget"]["max"], group["budget"]["min"]
        for row in members:
            if (number(row, "budget_max_ns"), number(row, "budget_min_ns")) != (old_max, old_min):
                raise Unreadable(f"{row['port']}: the table's budget is not the SDC's, so the table is stale")
        setup = [(number(row, f"{mode}_top_setup_share_ns"), row["port"], mode, row[f"{mode}_flat_setup_instance"])
                 for row in members for mode in MODES if row[f"{mode}_top_setup_share_ns"] != ""]
        hold = [(number(row, f"{mode}_top_hold_share_ns"), row["port"], mode, row[f"{mode}_flat_hold_instance"])
                for row in members for mode in MODES if row[f"{mode}_top_hold_share_ns"] != ""]
        if not setup or not hold:
            raise Unreadable(f"group {name} has no measured share of the top")
        share_setup = max(setup, key=lambda entry: (entry[0], entry[2] == "func"))
        share_hold = min(hold, key=lambda entry: (entry[0], entry[2] != "func"))

        # Add what the top's own timing, on the partition's views, would not see of a later change
        hidden = {}
        for check in ("setup", "hold"):
            differences = [number(row, f"{mode}_view_{check}_ns") - number(row, f"{mode}_flat_{check}_ns")
                           for row in members for mode in MODES
                           if row[f"{mode}_view_{check}_ns"] != "" and row[f"{mode}_flat_{check}_ns"] != ""]
            hidden[check] = max([VIEW_FLOOR] + differences)
        margin_setup = args.change_setup + hidden["setup"]
        margin_hold = args.change_hold + hidden["hold"]
        new_max = step_up(share_setup[0] + margin_setup, args.step)
        new_min = step_down(share_hold[0] - margin_hold, args.step)
        if name in CHIP_DELAYS and new_max < CHIP_DELAYS[name]:
            raise Unreadable(f"{name}: {new_max:.2f} ns would leave less than the chip's {CHIP_DELAYS[name]} ns outside")
        if new_min > new_max:
            raise Unreadable(f"{name}: minimum {new_min:.2f} ns above maximum {new_max:.2f} ns")

        # Predict the partition's own slack at the new budgets, port by port
        part_setup = min((number(row, f"{mode}_part_setup_ns"), row["port"], mode)
                         for row in members for mode in MODES if row[f"{mode}_part_setup_ns"] != "")
        part_hold = min((number(row, f"{mode}_part_hold_ns"), row["port"], mode)
                        for row in members for mode in MODES if row[f"{mode}_part_hold_ns"] != "")
        proposals.append({
            "group": name, "direction": group["direction"], "old_max": old_max, "old_min": old_min,
            "share_setup": share_setup, "share_hold": share_hold, "new_max": new_max, "new_min": new_min,
            "margin_setup": margin_setup, "margin_hold": margin_hold,
            "part_setup_after": (part_setup[0] - (new_max - old_max),) + part_setup[1:],
            "part_hold_after": (part_hold[0] + (new_min - old_min),) + part_hold[1:],
        })
    return proposals


def verdict(old, new, tighter_when_larger):
    if abs(new - old) < 1e-9:
        return "kept"
    if (new > old) == tighter_when_larger:
        return "tightened for the partition"
    return "given back to the partition"


def show(proposals, args):
    say(f"margins: a later top change of {args.change_setup:.2f} ns (setup) and {args.change_hold:.2f} ns (hold), "
        f"plus what the partition's views hide; step {args.step:.2f} ns")
    print(f"{'group':16} {'dir':6} {'old max':>7} {'share':>6} {'margin':>6} {'new max':>7} {'part':>7}   "
          f"{'old min':>7} {'share':>6} {'margin':>6} {'new min':>7} {'part':>7}   worst setup share / worst hold share")
    short = []
    for item in proposals:
        where_setup = f"{item['share_setup'][3]}/{item['share_setup'][1]} {item['share_setup'][2]}"
        where_hold = f"{item['share_hold'][3]}/{item['share_hold'][1]} {item['share_hold'][2]}"
        print(f"{item['group']:16} {item['direction']:6} {item['old_max']:7.2f} {item['share_setup'][0]:6.3f} "
              f"{item['margin_setup']:6.3f} {item['new_max']:7.2f} {item['part_setup_after'][0]:7.3f}   "
              f"{item['old_min']:7.2f} {item['share_hold'][0]:6.3f} {item['margin_hold']:6.3f} "
              f"{item['new_min']:7.2f} {item['part_hold_after'][0]:7.3f}   {where_setup} / {where_hold}")
        for check, key in (("setup", "part_setup_after"), ("hold", "part_hold_after")):
            value, port, mode = item[key]
            if value < 0:
                short.append(f"{item['group']}: the partition would miss {check} by {-value:.3f} ns at {port} ({mode}) "
                             f"until its layout is closed on the new budget")
    print()
    for item in proposals:
        print(f"{item['group']:16} maximum {verdict(item['old_max'], item['new_max'], True)}, "
              f"minimum {verdict(item['old_min'], item['new_min'], False)}")
    for line in short:
        say(f"SHORT {line}")
    return short


def write_sdc(path, proposals):
    text = Path(path).read_text()
    for item in proposals:
        for side, value in (("max", item["new_max"]), ("min", item["new_min"])):
            pattern = re.compile(rf"^(set_(?:input|output)_delay\b.*?-{side} )(-?[\d.]+)( \${item['group']}\s*)$", re.M)
            text, count = pattern.subn(lambda match: f"{match.group(1)}{value:.2f}{match.group(3)}", text)
            if count != 1:
                raise Unreadable(f"{path}: {count} -{side} lines for ${item['group']}, expected one")
    Path(path).write_text(text)


def toml_number(value):
    text = f"{value:.2f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def write_toml(path, proposals, pairs):
    text = Path(path).read_text()
    blocks = re.split(r"(?m)^(?=\[\[)", text)
    for item in proposals:
        key = "input_ns" if item["direction"] == "input" else "output_ns"
        name = pairs[item["group"]]
        found = 0
        for index, block in enumerate(blocks):
            if block.startswith("[[timing.port]]") and re.search(rf'(?m)^name = "{re.escape(name)}"\s*$', block):
                block, count = re.subn(rf"(?m)^{key} = \[[^\]]*\]",
                                       f"{key} = [{toml_number(item['new_min'])}, {toml_number(item['new_max'])}]", block)
                if count != 1:
                    raise Unreadable(f"{path}: entry {name} has {count} {key} lines")
                blocks[index] = block
                found += 1
        if found != 1:
            raise Unreadable(f"{path}: {found} [[timing.port]] entries named {name}")
    Path(path).write_text("".join(blocks))


def main():
    parser = argparse.ArgumentParser(description="New partition port budgets from the budget table")
    parser.add_argument("--table", default="runs/budget-table.csv")
    parser.add_argument("--sdc", default="constraints/hpic_part.sdc")
    parser.add_argument("--config", default="signoff/hpic_part.toml")
    parser.add_argument("--change-setup", type=float, default=0.75,
                        help="growth of the top's setup share that a later top-level change may bring, ns")
    parser.add_argument("--change-hold", type=float, default=0.05,
                        help="fall of the top's hold share that a later top-level change may bring, ns")
    parser.add_argument("--step", type=float, default=0.05)
    parser.add_argument("--write", action="store_true", help="write the new budgets into the SDC and the configuration")
    parser.add_argument("--accept-short", action="store_true",
                        help="write even where the partition would miss its new budget until it is closed again")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        say(f"{args.table}: {len(rows)} ports")
        groups, rebudgeted, pairs = check_agreement(args.sdc, args.config, rows)
        for row in rows:
            if group_of(row["port"], groups, ["clk"]) != row["group"]:
                raise Unreadable(f"{row['port']} is in another group of {args.sdc} than the table says")
        say(f"{args.sdc} and {args.config} agree on {len(rebudgeted)} port groups")
        proposals = derive(rows, rebudgeted, args)
        short = show(proposals, args)
        if args.write:
            if short and not args.accept_short:
                raise Unreadable("not written, since the partition would miss the new budgets; "
                                 "give --accept-short to write them for a layout that will be closed on them")
            write_sdc(args.sdc, proposals)
            write_toml(args.config, proposals, pairs)
            check_agreement(args.sdc, args.config, rows)
            say(f"new budgets written to {args.sdc} and {args.config}, which agree")
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError, Unreadable) as error:
        say(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
