#!/usr/bin/env python3
"""Write a copy of a GDS with an Activ box and a tie cell added to its top.

    plant_gds.py IN.gds OUT.gds TOP
"""
import sys

import klayout.db as db


def main(argv):
    if len(argv) != 4:
        raise SystemExit(__doc__)
    source, target, top = argv[1:]
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"plant_gds: no cell {top} in {source}")
    tie = layout.cell("sg13g2_tiehi")
    if tie is None:
        raise SystemExit(f"plant_gds: no sg13g2_tiehi in {source}")

    # an Activ box and a tie beside the origin of the core
    cell.shapes(layout.layer(1, 0)).insert(db.Box(100000, 100000, 101000, 101000))
    cell.insert(db.CellInstArray(tie.cell_index(), db.Trans(db.Point(110000, 100000))))
    layout.write(target)
    print(f"plant_gds: {target} holds an Activ box and an sg13g2_tiehi more than {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
