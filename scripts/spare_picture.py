#!/usr/bin/env python3
"""Picture of a placed level with its spare groups marked.

    spare_picture.py --def PLACED.def --lef CELLS.lef [--lef ...] --out PICTURE.png
                     [--width 800] [--radius 150] [--prefix spare_] [--ties GLOB]

Spare cells are drawn in red, spare flops in blue, the revision ties in
orange, other cells in grey and blocks and memories in dark grey. A circle of
the given radius is drawn round each group's centre, so that the picture shows
how the groups cover the rows.
"""
import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay


def say(text):
    print(f"spare_picture: {text}", flush=True)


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
        raise SystemExit("spare_picture: no cell size read from the LEF files")
    return sizes


def read_layout(path):
    """Die box and the master, lower-left corner and orientation of every placed component, in microns."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not die or not section:
        raise SystemExit(f"spare_picture: no units, die area or components in {path}")
    scale = float(units.group(1))
    cells = {}
    for item in section.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         item, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            cells[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    if not cells:
        raise SystemExit(f"spare_picture: no placed component read from {path}")
    return db.DBox(*(int(value) / scale for value in die.groups())), cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--radius", type=float, default=150.0)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--ties", default="*u_revision.g_bit*.u_tie_*")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_layout(args.def_file)

    # One layer a kind, drawn in a layout of rectangles
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("SPARES")
    kinds = ["other", "block", "reach", "spare", "flop", "tie"]
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
    counts = {kind: 0 for kind in kinds}
    groups = {}
    for name, (master, x, y, orient) in cells.items():
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if master not in sizes:
            raise SystemExit(f"spare_picture: no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        group = re.match(re.escape(args.prefix) + r"(\d+)_", name)
        if group:
            kind = "flop" if master.startswith("sg13g2_sdf") else "spare"
            groups[group.group(1)] = groups.get(group.group(1), db.DBox()) + box
        elif fnmatch.fnmatchcase(name, args.ties):
            kind = "tie"
        elif not master.startswith("sg13g2_"):
            kind = "block"
        else:
            kind = "other"
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1
    if not groups:
        raise SystemExit(f"spare_picture: no cell named {args.prefix}* in {args.def_file}")

    # The reach of each group, a circle round its centre
    for box in groups.values():
        centre = box.center()
        reach = db.DBox(centre.x - args.radius, centre.y - args.radius, centre.x + args.radius, centre.y + args.radius)
        top.shapes(layers["reach"]).insert(db.DPolygon.ellipse(reach, 64))

    # Draw the small cells large enough to see, as marks at their place
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    colours = {"other": 0xd0d0d0, "block": 0x707070, "reach": 0x3080ff, "spare": 0xe00000, "flop": 0x0030c0,
               "tie": 0xff9900}
    for kind in kinds:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{kinds.index(kind) + 1}/0@1"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 1 if kind in ("block", "reach") else 0
        properties.width = 3 if kind in ("spare", "flop", "tie") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(die)
    height = int(args.width * die.height() / die.width())
    view.save_image(args.out, args.width, height)
    say(f"{len(groups)} groups ({counts['spare']} gates and ties, {counts['flop']} flops), {counts['tie']} revision "
        f"ties, {counts['other']} other cells, {counts['block']} blocks; picture in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
