#!/usr/bin/env python3
"""Compare two GDS files cell by cell and layer by layer.

    gds_compare.py --old A.gds --new B.gds --layers PROPS.lyp [--metal REGEX]

Fails where a layer whose name does not match REGEX differs, where a cell is
added or removed, or where a cell gains or loses an instance of a cell that
has shapes on other layers. Vias are instances of cells with metal and via
shapes only, so a new via counts as a metal change.
"""
import argparse
import re
import sys
from collections import Counter
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(path):
    names = {}
    for prop in ElementTree.parse(path).getroot().iter("properties"):
        name = prop.findtext("name")
        source = prop.findtext("source")
        if not name or not source:
            continue
        found = re.match(r"^(\d+)/(\d+)", source)
        if found:
            names[(int(found.group(1)), int(found.group(2)))] = name
    if not names:
        raise SystemExit(f"gds_compare: no layer names in {path}")
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    print(f"gds_compare: read {path}, {layout.cells()} cells", flush=True)
    return layout


def instances(cell):
    items = []
    for inst in cell.each_inst():
        array = (inst.na, inst.nb, str(inst.a), str(inst.b)) if inst.is_regular_array() else ()
        items.append((inst.cell.name, str(inst.dcplx_trans), array))
    return sorted(items)


def drawn_layers(layout, cell, names):
    found = set()
    for info in layout.layer_infos():
        index = layout.find_layer(info)
        if not cell.begin_shapes_rec(index).at_end():
            found.add(names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"))
    return found


def shapes(layout, cell, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), []
    found = cell.shapes(index)
    texts = sorted((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                   for shape in found.each() if shape.is_text())
    return db.Region(found), texts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties that name the layers")
    parser.add_argument("--metal", default=r"^(Metal\d|TopMetal\d|Via\d|TopVia\d)\.",
                        help="names of the layers that a metal-only change may alter")
    args = parser.parse_args()

    names = layer_names(args.layers)
    metal = re.compile(args.metal)
    old = read(args.old)
    new = read(args.new)
    keys = sorted({(info.layer, info.datatype) for layout in (old, new) for info in layout.layer_infos()})
    old_cells = {cell.name: cell for cell in old.each_cell()}
    new_cells = {cell.name: cell for cell in new.each_cell()}

    faults = []
    for name in sorted(set(old_cells) ^ set(new_cells)):
        faults.append(f"cell {name} is only in {'the old' if name in old_cells else 'the new'} GDS")

    # Compare each cell's instances, then its own shapes on every layer
    changed = {}
    moved_vias = Counter()
    for name in sorted(set(old_cells) & set(new_cells)):
        old_items = Counter(instances(old_cells[name]))
        new_items = Counter(instances(new_cells[name]))
        for side, layout, items in (("lost", old, old_items - new_items), ("gained", new, new_items - old_items)):
            for (child, trans, array), count in items.items():
                layers = drawn_layers(layout, layout.cell(child), names)
                if layers and all(metal.match(layer) for layer in layers):
                    moved_vias[(name, child, side)] += count
                else:
                    faults.append(f"cell {name}: {side} an instance of {child} at {trans}")
        for key in keys:
            old_region, old_texts = shapes(old, old_cells[name], key)
            new_region, new_texts = shapes(new, new_cells[name], key)
            lost = (old_region - new_region).count()
            gained = (new_region - old_region).count()
            if lost == 0 and gained == 0 and old_texts == new_texts:
                continue
            layer = names.get(key, f"{key[0]}/{key[1]}")
            changed[(name, layer)] = (lost, gained, old_texts != new_texts)
            if not metal.match(layer):
                faults.append(f"cell {name}: base layer {layer} differs")

    print(f"gds_compare: {len(old_cells)} cells and {len(keys)} layers compared")
    for (name, layer), (lost, gained, texts) in sorted(changed.items()):
        note = ", texts differ" if texts else ""
        print(f"gds_compare: {name} {layer}: {lost} polygons only in the old GDS, {gained} only in the new{note}")
    for (name, child, side), count in sorted(moved_vias.items()):
        print(f"gds_compare: {name} {side} {count} instances of {child}, which draws metal and vias only")
    if not changed and not moved_vias:
        print("gds_compare: no shape differs")
    for fault in faults:
        print(f"gds_compare: FAIL {fault}")
    if faults:
        print(f"gds_compare: {len(faults)} faults")
        return 1
    print("gds_compare: only metal and via layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
