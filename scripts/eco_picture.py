#!/usr/bin/env python3
"""Picture of an ECO's changed region: the cells it added, those it removed and the rest.

    eco_picture.py --start START.def --final FINAL.def --lef CELLS.lef [--lef ...]
                   --select GLOB [--select GLOB] --out PICTURE.png [--width 900] [--area X0 Y0 X1 Y1]

Cells are drawn from the placements of both DEF files: added cells (in the final
layout, not in the start) in red, removed ones (in the start only) in blue,
cells that match --select and existed before in orange, other cells in grey and
blocks as outlines. The picture shows the box around the added and removed
cells with a margin.
"""
import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay


def say(text):
    print(f"eco_picture: {text}", flush=True)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    if not sizes:
        raise SystemExit("eco_picture: no cell size read from the LEF files")
    return sizes


def read_components(path):
    """Name, master, lower-left corner in microns and orientation of every placed component."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise SystemExit(f"eco_picture: no units in {path}")
    scale = float(units.group(1))
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise SystemExit(f"eco_picture: no components in {path}")
    cells = {}
    for item in section.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            cells[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    if not cells:
        raise SystemExit(f"eco_picture: no placed component read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--select", action="append", default=[])
    parser.add_argument("--margin", type=float, default=30.0)
    parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw this box, in microns, rather than the one around the change")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    start = read_components(args.start)
    final = read_components(args.final)
    kinds = {}
    for name, (master, *_) in final.items():
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if name not in start:
            kinds[name] = "added"
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in args.select):
            kinds[name] = "selected"
        else:
            kinds[name] = "other"
    removed = [name for name in start if name not in final and not start[name][0].startswith("sg13g2_fill")]
    changed = [final[name] for name, kind in kinds.items() if kind == "added"] + [start[name] for name in removed]
    if not changed:
        raise SystemExit("eco_picture: the layouts differ in no cell")

    def box(master, x, y, orient):
        if master not in sizes:
            raise SystemExit(f"eco_picture: no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    area = db.DBox()
    for master, x, y, orient in changed:
        area += box(master, x, y, orient)
    area = area.enlarged(args.margin, args.margin)
    if args.area:
        area = db.DBox(*args.area)

    # One layer a kind, drawn in a layout of rectangles
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ECO")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["other", "block", "selected", "added", "removed"], 1)}
    counts = {kind: 0 for kind in layers}
    for name, kind in kinds.items():
        master, x, y, orient = final[name]
        rectangle = box(master, x, y, orient)
        if not rectangle.overlaps(area):
            continue
        if master.startswith("RM_") or master.startswith("hpic_"):
            kind = "block"
        top.shapes(layers[kind]).insert(rectangle)
        counts[kind] += 1
    for name in removed:
        top.shapes(layers["removed"]).insert(box(*start[name]))
        counts["removed"] += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    colours = {"other": 0xc8c8c8, "block": 0x606060, "selected": 0xff9900, "added": 0xe00000, "removed": 0x0050e0}
    for kind, index in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(kind) + 1}/0@1"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 1 if kind == "block" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(area)
    height = int(args.width * area.height() / area.width())
    view.save_image(args.out, args.width, height)
    say(f"{counts['added']} added, {counts['removed']} removed, {counts['selected']} selected old cells, "
        f"{counts['other']} other cells in {area.width():.0f} x {area.height():.0f} um at "
        f"({area.left:.0f}, {area.bottom:.0f}); picture in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
