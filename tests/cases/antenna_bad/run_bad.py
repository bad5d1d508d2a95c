#!/usr/bin/env python3
# Bad and clean inputs for the strict antenna check

import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[3]
CELL_GDS = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
METAL1 = (8, 0)


def layout(path, wire_length):
    """An inverter whose input carries a Metal1 wire of the given length, and no diode."""
    cells = db.Layout()
    cells.read(str(CELL_GDS))
    top = cells.create_cell("antenna_case")
    inverter = cells.cell("sg13g2_inv_1")
    if inverter is None:
        raise SystemExit(f"run_bad: no sg13g2_inv_1 in {CELL_GDS}")
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))

    # run the wire west from the input pin (0.31 to 0.625, 1.52 to 1.85 um)
    if wire_length > 0:
        top.shapes(cells.layer(*METAL1)).insert(db.DBox(-wire_length, 1.52, 0.625, 1.85))
    cells.write(str(path))


def check(name, gds, expected_status, expected_text):
    out = gds.parent / name.replace(" ", "_")
    result = subprocess.run([sys.executable, str(ROOT / "scripts/antenna_strict.py"), "--gds", str(gds),
                             "--top", "antenna_case", "--out", str(out)], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != expected_status or expected_text not in result.stdout:
        print(f"run_bad: {name}: status {result.returncode}, expected {expected_status} with '{expected_text}'")
        return False
    print(f"run_bad: {name}: failed as expected" if expected_status else f"run_bad: {name}: passed as expected")
    return True


def main():
    folder = ROOT / "build/antenna_bad"
    folder.mkdir(parents=True, exist_ok=True)

    # About 130 um2 of Metal1 on 0.24 um2 of gate, over the ratio of 200
    layout(folder / "long_wire.gds", 400.0)
    layout(folder / "short_wire.gds", 2.0)
    results = [
        check("long wire", folder / "long_wire.gds", 1, "FAIL antenna_case: antenna markers"),
        check("short wire", folder / "short_wire.gds", 0, "PASS antenna_case: no antenna marker"),
        check("missing layout", folder / "missing.gds", 2, "FAIL cannot read"),
    ]
    if not all(results):
        print("run_bad: FAIL")
        return 1
    print("run_bad: PASS, every case ended as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
