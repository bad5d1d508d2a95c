#!/usr/bin/env python3
# Liberty check on a good and a bad view

import re
import subprocess
import sys
from pathlib import Path

CASE = Path(__file__).resolve().parent
ROOT = CASE.parents[2]
OUT = ROOT / "build/liberty_bad"

# The edited arc: the early clock-to-output of ant_out_valid, rising, made 30 ps
# later, as a driver counted into the arc or the slow corner's figure would
EDITED_PIN = "ant_out_valid"
EDIT_NS = 0.030
EXPECTED = "ant_out_valid early rise against clk"


def say(text):
    print(f"liberty-check-bad: {text}", flush=True)


def check(liberty, table):
    command = [sys.executable, "scripts/liberty_check.py", "--levels", "hpic_part", "--corners", "fast",
               "--liberty", str(liberty), "--layout-table", str(table), "--out", str(OUT)]
    result = subprocess.run(command, cwd=ROOT, text=True, capture_output=True)
    print(result.stdout + result.stderr, end="", flush=True)
    return result.returncode, result.stdout


def edit_early_rise(text):
    """The view with the early rising clock-to-output of the edited pin moved by EDIT_NS."""
    pin = text.index(f'pin("{EDITED_PIN}")')
    early = text.index('sdf_cond : "1\'b1";', pin)
    start = text.index("cell_rise(", early)
    values = text.index("values(", start)
    end = text.index(");", values)

    def later(match):
        return f"{float(match.group(0)) + EDIT_NS:.5f}"

    edited = re.sub(r"-?\d+\.\d+(?:e-?\d+)?", later, text[values:end])
    return text[:values] + edited + text[end:]


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    good = CASE / "good.lib"
    table = CASE / "layout.tsv"
    failures = []

    say("the unedited view must pass")
    status, output = check(good, table)
    if status != 0 or "hpic_part fast: PASS" not in output:
        failures.append("the unedited view did not pass")

    say(f"the view with the early rise of {EDITED_PIN} {EDIT_NS * 1000:.0f} ps later must fail on that arc alone")
    bad = OUT / "bad.lib"
    bad.write_text(edit_early_rise(good.read_text()))
    status, output = check(bad, table)
    misses = [line for line in output.splitlines() if ": FAIL " in line]
    if status == 0:
        failures.append("the edited view passed")
    elif len(misses) != 1 or EXPECTED not in misses[0] or "optimistic" not in misses[0]:
        failures.append(f"expected one miss on '{EXPECTED}', found {len(misses)}")

    say("a missing layout table must fail")
    status, output = check(good, OUT / "missing.tsv")
    if status == 0 or "FAIL cannot run" not in output:
        failures.append("a missing layout table did not fail")

    for failure in failures:
        say(f"FAIL {failure}")
    say(f"{3 - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
