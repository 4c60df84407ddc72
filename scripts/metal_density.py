#!/usr/bin/env python3
import re
import sys
import time

import klayout.db as db

# drawn and pin datatypes count as metal, fill is counted apart
LAYERS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126),
          ("TopMetal2", 134)]
DRAWN = 0
PIN = 2
FILL = 22


def fail(message):
    print(f"FAIL metal_density: {message}")
    sys.exit(1)


def die_area(def_path):
    try:
        text = open(def_path).read(200000)
    except OSError as error:
        fail(f"cannot read {def_path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not area:
        fail(f"{def_path} has no UNITS or rectangular DIEAREA")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
    return db.DBox(x0, y0, x1, y1)


def main():
    if len(sys.argv) != 4:
        fail("usage: metal_density.py GDS DEF TOP")
    gds_path, def_path, top_name = sys.argv[1:]
    outline = die_area(def_path)

    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"cannot read {gds_path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds_path} has no cell {top_name}")
    die_box = outline.to_itype(layout.dbu)
    box = top.bbox()
    if not die_box.contains(box.p1) or not die_box.contains(box.p2):
        fail(f"cell {top_name} spans {top.dbbox()}, outside the die area {outline} of {def_path}")

    # hierarchical regions: a flat merge of the memories' arrays takes many minutes
    store = db.DeepShapeStore()
    outline_area = outline.area()
    print(f"metal_density: {gds_path}, cell {top_name}, outline {outline.width():.2f} x {outline.height():.2f} um "
          f"from {def_path}")
    print(f"{'layer':10s} {'gds':>7s} {'metal um2':>14s} {'cover %':>8s} {'fill shapes':>12s}")
    for name, number in LAYERS:
        start = time.time()
        indexes = [layout.find_layer(number, datatype) for datatype in (DRAWN, PIN)]
        regions = [db.Region(top.begin_shapes_rec(index), store) for index in indexes if index is not None]
        covered = 0.0
        if regions:
            metal = regions[0]
            for region in regions[1:]:
                metal += region
            covered = metal.merged().area() * layout.dbu ** 2
        if name != "TopMetal2" and covered == 0:
            fail(f"no shapes on {name} ({number}/{DRAWN}, {number}/{PIN})")
        fill_index = layout.find_layer(number, FILL)
        fill_shapes = 0
        if fill_index is not None:
            shapes = top.begin_shapes_rec(fill_index)
            while not shapes.at_end():
                fill_shapes += 1
                shapes.next()
        print(f"{name:10s} {number:4d}/{DRAWN:<2d} {covered:14.1f} {100 * covered / outline_area:8.1f} "
              f"{fill_shapes:12d}   {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
