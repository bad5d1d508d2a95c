#!/usr/bin/env python3
# Lead case with sample timing outside the interface's rules

import argparse
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASE = ROOT / "tests" / "cases" / "lead_seven"


def gap_lines(path):
    lines = path.read_text().splitlines()
    return lines, [number for number, line in enumerate(lines) if line.strip() and not line.startswith("//")]


def plant(out, name, change):
    """Copy the case to out/name/ and let change(gaps) edit its gap list."""
    target = out / name / CASE.name
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(CASE, target)
    path = target / "gaps.hex"
    lines, data = gap_lines(path)
    gaps = [int(lines[number], 16) for number in data]
    what = change(gaps)
    for number, gap in zip(data, gaps):
        lines[number] = f"{gap:02x}"
    path.write_text("\n".join(lines) + "\n")
    print(f"make_bad: {name}: {what}")


def short_gap(gaps):
    # the first 8-cycle gap becomes 7, its neighbour 9, so the grid is kept
    k = gaps.index(8, 1)
    gaps[k] -= 1
    gaps[k + 1] += 1
    return f"sample {k} 7 cycles after the previous one"


def wide_spread(gaps):
    # the 11-cycle gap after the first burst becomes 10, the next one a cycle longer
    k = next(k for k in range(1, len(gaps)) if gaps[k] == 11)
    gaps[k] -= 1
    gaps[k + 1] += 1
    return f"sample {k} one cycle earlier, a spread of 61 cycles"


def main():
    parser = argparse.ArgumentParser(description="copy the lead case with sample timing that breaks the rules")
    parser.add_argument("out", type=Path, help="folder that receives short_gap/ and wide_spread/")
    args = parser.parse_args()
    if not (CASE / "gaps.hex").exists():
        sys.exit(f"make_bad: {CASE} has no gaps.hex")
    plant(args.out, "short_gap", short_gap)
    plant(args.out, "wide_spread", wide_spread)


if __name__ == "__main__":
    main()
