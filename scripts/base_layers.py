"""Compares the layers under Metal1 of a changed GDS with those of its base, by XOR of the flat top cell."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--map", required=True, help="the kit's stream layer map")
parser.add_argument("--layers", required=True, help="the kit's layer properties, for the names")
parser.add_argument("--top", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=250.0, help="tile edge in um")
args = parser.parse_args()


def fail(text):
    print(f"FAIL base_layers: {text}")
    sys.exit(1)


# Metal and via layers, the top metals among them, are the rows of the map other than NAME, COMP and DIEAREA.
# Every datatype of their layer numbers (drawing, pin, label, text, fill, blockage) is left out.
routing = {}
try:
    with open(args.map) as lines:
        for line in lines:
            words = line.split()
            if len(words) < 4 or line.startswith("#") or words[0] in ("NAME", "COMP", "DIEAREA"):
                continue
            routing[int(words[2])] = words[0]
except (OSError, ValueError) as error:
    fail(f"cannot read the layer map {args.map}: {error}")
if not routing:
    fail(f"no metal or via layer in {args.map}")

names = {}
try:
    for entry in ElementTree.parse(args.layers).getroot().iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0].strip()
        if entry.findtext("name") and "/" in source:
            layer, datatype = source.split("/")
            names[(int(layer), int(datatype))] = entry.findtext("name")
except (OSError, ElementTree.ParseError, ValueError) as error:
    fail(f"cannot read the layer properties {args.layers}: {error}")

layouts = []
for path in (args.base, args.changed):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if layout.cell(args.top) is None:
        fail(f"{path} has no cell {args.top}")
    layouts.append(layout)
base, changed = layouts
if base.dbu != changed.dbu:
    fail(f"database units differ: {base.dbu} and {changed.dbu}")

present = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        present.add((info.layer, info.datatype))
compared = sorted(key for key in present if key[0] not in routing)
left_out = sorted(key for key in present if key[0] in routing)
if not compared:
    fail("no layer under Metal1 in either GDS")


def label(key):
    return f"{names.get(key, '?')} {key[0]}/{key[1]}"


print(f"base_layers: left out: {', '.join(label(key) for key in left_out)}")
print(f"base_layers: compared: {', '.join(label(key) for key in compared)}")

# flat XOR in tiles, on several threads
processor = db.TilingProcessor()
processor.tile_size(args.tile, args.tile)
processor.threads = args.threads
processor.dbu = base.dbu
script = []
results = []
for number, key in enumerate(compared):
    for side, layout in (("a", base), ("b", changed)):
        processor.input(f"{side}{number}", layout, layout.cell(args.top).cell_index(), layout.layer(*key))
    results.append(db.Region())
    processor.output(f"o{number}", results[-1])
    script.append(f"_output(o{number}, a{number} ^ b{number})")
processor.queue(";".join(script))
processor.execute("base layers")

differing = []
area_unit = base.dbu * base.dbu
for key, result in zip(compared, results):
    merged = result.merged()
    count = merged.count()
    area = merged.area() * area_unit
    print(f"base_layers: {label(key):24s} {count:8d} differences {area:12.3f} um2")
    if count:
        differing.append(f"{label(key)} ({count}, {area:.3f} um2)")

if differing:
    fail(f"{len(differing)} of {len(compared)} layers under Metal1 differ between {args.base} and {args.changed}: "
         f"{', '.join(differing)}")
print(f"PASS base_layers: {len(compared)} layers under Metal1 alike in {args.base} and {args.changed}")
