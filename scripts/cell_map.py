#!/usr/bin/env python3
"""Map of the spare cells and decap cells of a DEF as a PNG: macros grey, other cells light grey, decap cells
blue, spare cells red.

usage: cell_map.py DEF OUTPUT.png SPARE_PREFIX LEF...
"""
import re
import struct
import sys
import zlib

import numpy

COLOURS = {
    "background": (255, 255, 255),
    "macro": (150, 150, 150),
    "cell": (225, 225, 225),
    "decap": (40, 90, 220),
    "spare": (220, 30, 30),
}


def fail(message):
    print(f"FAIL cell_map: {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            found = re.match(r"MACRO (\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        fail(__doc__.strip().splitlines()[-1])
    def_path, output, prefix = sys.argv[1:4]
    sizes = read_sizes(sys.argv[4:])
    width = 2400
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"no units or die area in {def_path}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    pixel = (x1 - x0) / width
    height = int((y1 - y0) / pixel) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["background"]
    pattern = re.compile(r"^\s*- (\S+) (\S+)\s*(?:\+ SOURCE \w+ )?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    counts = {"macro": 0, "cell": 0, "decap": 0, "spare": 0}
    layers = {kind: [] for kind in counts}
    for name, master, x, y, orient in pattern.findall(text):
        if master.startswith("sg13g2_fill_"):
            continue
        if master.startswith("RM_"):
            kind = "macro"
        elif name.startswith(prefix):
            kind = "spare"
        elif master.startswith("sg13g2_decap_"):
            kind = "decap"
        else:
            kind = "cell"
        if master not in sizes:
            fail(f"no size of {master} in the LEF files given")
        size = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size = (size[1], size[0])
        layers[kind].append((int(x) / scale, int(y) / scale, size))
        counts[kind] += 1
    if not counts["spare"] or not counts["decap"]:
        fail(f"{def_path} holds {counts['spare']} spare and {counts['decap']} decap cells")
    for kind in ("macro", "cell", "decap", "spare"):
        grow = 1 if kind == "spare" else 0
        for x, y, (w, h) in layers[kind]:
            column0 = int((x - x0) / pixel) - grow
            column1 = int((x + w - x0) / pixel) + 1 + grow
            row1 = height - int((y - y0) / pixel) + grow
            row0 = height - int((y + h - y0) / pixel) - 1 - grow
            image[max(row0, 0):max(row1, 0), max(column0, 0):max(column1, 0)] = COLOURS[kind]
    write_png(output, image)
    print(f"cell_map: {counts['spare']} spare cells, {counts['decap']} decap cells, {counts['cell']} other cells, "
          f"{counts['macro']} macros, written to {output}")


if __name__ == "__main__":
    main()
