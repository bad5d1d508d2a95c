#!/usr/bin/env python3
# Wrap case with one wrong expected sample

import argparse
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASE = ROOT / "build" / "checks" / "wrap" / "cases" / "wrap"

# block 151, where the user with frame-start block 1 has just reloaded its code
SAMPLE = 151 * 512 + 100
ANTENNA = 2


def main():
    parser = argparse.ArgumentParser(description="copy the wrap case with one expected sample changed")
    parser.add_argument("out", type=Path, help="folder that receives wrap/ and expected.txt")
    parser.add_argument("--case", type=Path, default=CASE, help="the wrap case that the model wrote")
    args = parser.parse_args()

    # copy the case
    target = args.out / "wrap"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(args.case, target)

    # find the sample's line, past the header and comment lines
    path = target / "expect.hex"
    lines = path.read_text().splitlines()
    data = [number for number, line in enumerate(lines) if line.strip() and not line.startswith("//")]
    number = data[SAMPLE]
    word = int(lines[number], 16)
    if not (word >> (192 + ANTENNA)) & 1:
        sys.exit(f"make_bad: sample {SAMPLE} antenna {ANTENNA} is not compared, pick another")

    # add one to the I value of the antenna
    shift = 48 * ANTENNA
    value = (word >> shift) & 0xFFFFFF
    word = (word & ~(0xFFFFFF << shift)) | (((value + 1) & 0xFFFFFF) << shift)
    lines[number] = f"{word:049x}"
    path.write_text("\n".join(lines) + "\n")

    # the report that the failing run must print, with the planted value
    planted = (value + 1) & 0xFFFFFF
    planted -= (planted >> 23) << 24
    expected = f"model sample {SAMPLE} antenna {ANTENNA}: expected I {planted} "
    (args.out / "expected.txt").write_text(expected + "\n")
    print(f"make_bad: sample {SAMPLE} antenna {ANTENNA} I changed by one in {path}")


if __name__ == "__main__":
    main()
