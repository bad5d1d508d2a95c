#!/usr/bin/env python3
# Partition budget bounds at the top

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from budget_table import read_table  # noqa: E402
from flat_timing import Unreadable  # noqa: E402

# The object that each group's bound names in the top's SDC, by check, and the mode of the own slack
BOUNDS = {
    "antenna_inputs": {"setup": "$partition_antenna_inputs"},
    "job_inputs": {"setup": "$partition_job_inputs", "hold": "$partition_job_inputs"},
    "setting_inputs": {"setup": "$partition_setting_inputs", "hold": "$partition_setting_inputs"},
    "credit_outputs": {"setup": "$partition_credit_outputs"},
    "status_outputs": {"setup": "$partition_status_outputs"},
    "antenna_outputs": {"setup": "$demodulator_outputs"},
    "test_inputs": {"hold": "$partition_scan_inputs"},
    "test_outputs": {"hold": "$partition_scan_outputs"},
}
SHIFT_ONLY = ("test_inputs", "test_outputs")

# The figure that each kind of statement adds to its fixed terms
FIGURE = [
    (re.compile(r"set_max_delay \[expr \{\$hpic_clock_period - ([\d.]+) .*?\}\] \\?\s*-through (\$\w+)"), "setup"),
    (re.compile(r"set_min_delay \[expr \{([\d.]+) \+ \$budget_margin\}\] -through (\$\w+)"), "hold"),
    (re.compile(r"set_output_delay \S+ -max \[expr \{3\.90 \+ ([\d.]+) \+ \$budget_margin\}\] (\$\w+)"), "setup"),
    (re.compile(r"set_output_delay \S+ -min \[expr \{0\.00 - ([\d.]+) - \$budget_margin\}\] (\$\w+)"), "hold"),
]


def say(text):
    print(f"budget_bounds: {text}", flush=True)


def sdc_figures(path):
    """The own slack figure of every bound in the flow-only block of the top's SDC, by object and check."""
    text = Path(path).read_text()
    match = re.search(r"^# Partition pin budgets\n.*?^if \{\[info exists ::env\(SDC_PORT_HOLD_MARGIN\)\]\} \{\n(.*?)^\}",
                      text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path} has no partition pin budget block")
    body = match.group(1).replace("\\\n", " ")
    found = {}
    for line in body.splitlines():
        line = line.strip()
        if not re.match(r"set_(max|min)_delay|set_output_delay", line):
            continue
        for pattern, check in FIGURE:
            hit = pattern.search(line)
            if hit:
                found[(hit.group(2), check)] = float(hit.group(1))
                break
        else:
            raise Unreadable(f"{path}: a bound that this check cannot read: {line[:100]}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold the top's flow-only partition budget bounds to the partition's "
                                                 "own slack in the budget table")
    parser.add_argument("--sdc", default="constraints/hpic_top.sdc")
    parser.add_argument("--table", default="runs/budget-table-1.5.csv",
                        help="a share table whose after columns hold the partition's present layout")
    args = parser.parse_args()

    try:
        _, rows = read_table(args.table)
        found = sdc_figures(args.sdc)
        say(f"{args.sdc}: {len(found)} bounds; own slack from the after columns of {args.table}")
        faults = []
        expected = set()
        for group, checks in BOUNDS.items():
            mode = "shift" if group in SHIFT_ONLY else "func"
            for check, name in checks.items():
                values = [float(row[f"after_{mode}_part_{check}_ns"]) for row in rows
                          if row["group"] == group and row[f"after_{mode}_part_{check}_ns"] != ""]
                if not values:
                    raise Unreadable(f"{args.table} has no own {check} slack for {group} in {mode}")
                # Round up to the picosecond, so that the bound covers every pin
                largest = math.ceil(max(values) * 1000 - 1e-6) / 1000
                expected.add((name, check))
                figure = found.get((name, check))
                if figure is None:
                    faults.append(f"{group} {check}: no bound on {name}")
                elif abs(figure - largest) > 5e-4:
                    faults.append(f"{group} {check}: the SDC takes {figure:.3f} ns, the largest own slack is "
                                  f"{largest:.3f} ns")
                else:
                    say(f"{group:16} {check:5} {figure:.3f} ns on {name}, the largest own slack of {len(values)} "
                        f"pins in {mode}")
        for name, check in sorted(set(found) - expected):
            faults.append(f"a {check} bound on {name}, which no group expects")
    except (OSError, KeyError, ValueError, Unreadable) as error:
        say(f"FAIL {error}")
        return 1
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        return 1
    say("PASS every bound takes its group's largest own slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
