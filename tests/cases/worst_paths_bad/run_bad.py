#!/usr/bin/env python3
# Bad inputs for the worst-path listing

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPT = "scripts/worst_paths.py"


def truncate_report(folder):
    report = folder / "func_slow/reports/memory_1.rpt"
    lines = report.read_text().splitlines()
    report.write_text("\n".join(lines[:len(lines) // 3]) + "\n")


def garble_report(folder):
    report = folder / "func_fast/reports/register_2.rpt"
    lines = report.read_text().splitlines()
    lines.insert(len(lines) // 2, "     1   12.3   0.0456   ???   7.0000 ^ _00001_/Y (sg13g2_inv_1)")
    report.write_text("\n".join(lines) + "\n")


def drop_section(folder):
    table = folder / "shift_slow/paths.tsv"
    kept = [line for line in table.read_text().splitlines() if not line.startswith(("total\tmemory", "memory\t"))]
    table.write_text("\n".join(kept) + "\n")


def cut_summary(folder):
    summary = folder / "shift_fast/summary.tsv"
    summary.write_text(summary.read_text().replace("complete\tyes\n", ""))


def remove_report(folder):
    (folder / "func_slow/reports/port_3.rpt").unlink()


# Each case: name, change to a copy of good results, and the line that the output must hold
CASES = [
    ("a truncated path report", truncate_report, "the arrival or the required section is missing"),
    ("a line that cannot be read", garble_report, "cannot read"),
    ("a class left out of the table", drop_section, "no section for memory"),
    ("a timer run that did not finish", cut_summary, "is missing or incomplete"),
    ("a missing path report", remove_report, "port_3.rpt is missing"),
]


def run(arguments):
    result = subprocess.run([sys.executable, SCRIPT] + arguments, text=True, capture_output=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="hpic_part")
    parser.add_argument("--results", help="good results of 'make worst-paths' (build/worst_paths/LEVEL)")
    args = parser.parse_args()
    good = Path(args.results or f"build/worst_paths/{args.level}")
    if not (good / "paths.rst").is_file():
        print(f"worst_paths_bad: no good results in {good}; run make worst-paths LEVEL={args.level} first")
        return 1
    scratch = Path("build/worst_paths/bad")
    shutil.rmtree(scratch, ignore_errors=True)

    # Read an untouched copy first, so that each failure below comes from its own fault
    copy = scratch / "untouched"
    shutil.copytree(good, copy)
    status, output = run([args.level, "--parse-only", "--out", str(copy)])
    if status != 0:
        print(f"worst_paths_bad: the untouched copy did not pass (exit {status})")
        print(output)
        return 1
    print("worst_paths_bad: the untouched copy passes")

    missed = 0
    for name, change, expected in CASES:
        copy = scratch / change.__name__
        shutil.copytree(good, copy)
        change(copy)
        status, output = run([args.level, "--parse-only", "--out", str(copy)])
        caught = status != 0 and expected in output
        print(f"worst_paths_bad: {'caught' if caught else 'MISSED'} {name} (exit {status})", flush=True)
        for line in output.splitlines():
            if "FAIL" in line:
                print(f"    {line}")
        missed += not caught

    # A sign-off run that lost half of its nets' parasitics
    cut = scratch / "cut_parasitics"
    (cut / "layout").mkdir(parents=True)
    (cut / "parasitics").mkdir()
    source = Path(f"build/signoff/{args.level}")
    shutil.copy(source / "report.json", cut)
    shutil.copy(source / "layout/final.v", cut / "layout")
    for spef in sorted((source / "parasitics").glob("*.spef")):
        # Cut at a net's first line, so that the file still reads and only nets are missing
        lines = spef.read_text().splitlines(keepends=True)
        end = next(index for index in range(len(lines) // 2, len(lines)) if lines[index].startswith("*D_NET"))
        (cut / "parasitics" / spef.name).write_text("".join(lines[:end]))
    status, output = run([args.level, "--folder", str(cut), "--out", str(scratch / "cut_parasitics_out")])
    caught = status != 0 and "ended with" in output
    print(f"worst_paths_bad: {'caught' if caught else 'MISSED'} half of the parasitics missing (exit {status})", flush=True)
    for line in output.splitlines():
        if "FAIL" in line:
            print(f"    {line}")
    for log in sorted((scratch / "cut_parasitics_out").glob("*/sta.log")):
        print(f"    {log.parent.name}: {log.read_text().strip().splitlines()[-1]}")
    missed += not caught

    # A folder that the sign-off command did not write
    empty = scratch / "no_signoff_run"
    empty.mkdir(parents=True)
    status, output = run([args.level, "--folder", str(empty), "--out", str(scratch / "no_signoff_out")])
    caught = status != 0 and "report.json is missing" in output
    print(f"worst_paths_bad: {'caught' if caught else 'MISSED'} a folder without a sign-off run (exit {status})")
    missed += not caught

    total = len(CASES) + 2
    print(f"worst_paths_bad: {total - missed} of {total} bad inputs caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
