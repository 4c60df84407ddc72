#!/usr/bin/env python3
import hashlib
import os
import re
import sys
import textwrap

EDGE_TOLERANCE = 0.005
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def fail(message):
    print(f"FAIL pin_table: {message}")
    sys.exit(1)


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    size = None
    pins = []
    pin = None
    layer = None
    in_port = False
    in_obstruction = False
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        where = f"{path}:{number}"

        if in_obstruction:
            if keyword == "END":
                in_obstruction = False
            continue

        if pin is None:
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            elif keyword == "OBS":
                in_obstruction = True
            continue

        if in_port:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None:
                    fail(f"{where}: RECT before LAYER in pin {pin['name']}")
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif keyword == "END":
                in_port = False
            else:
                # polygons, vias and masks would need a geometry of their own
                fail(f"{where}: cannot read '{line.strip()}' in pin {pin['name']}")
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
            layer = None
        elif keyword == "END":
            if words[1] != pin["name"]:
                fail(f"{where}: END {words[1]} inside pin {pin['name']}")
            pins.append(pin)
            pin = None
        elif not keyword.startswith("ANTENNA") and keyword not in ("SHAPE", "MUSTJOIN"):
            fail(f"{where}: cannot read '{line.strip()}' in pin {pin['name']}")

    if size is None:
        fail(f"{path} has no SIZE")
    if pin is not None:
        fail(f"{path} ends inside pin {pin['name']}")
    if not pins:
        fail(f"{path} has no pins")
    return size, pins


def bus_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def edge_pin(pin, size):
    width, height = size
    if pin["direction"] not in DIRECTIONS:
        fail(f"pin {pin['name']} has direction {pin['direction']}")
    if len(pin["shapes"]) != 1:
        fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    touches = {
        "south": y0 <= EDGE_TOLERANCE,
        "north": y1 >= height - EDGE_TOLERANCE,
        "west": x0 <= EDGE_TOLERANCE,
        "east": x1 >= width - EDGE_TOLERANCE,
    }
    sides = [side for side, touched in touches.items() if touched]
    if len(sides) != 1:
        fail(f"pin {pin['name']} at ({x0}, {y0}) to ({x1}, {y1}) touches {len(sides)} edges of the block")
    side = sides[0]
    along = round(x1 - x0 if side in ("south", "north") else y1 - y0, 3)
    base, bit = bus_bit(pin["name"])
    return {
        "depth": round(y1 - y0 if side in ("south", "north") else x1 - x0, 3),
        "name": pin["name"], "base": base, "bit": bit, "direction": DIRECTIONS[pin["direction"]],
        "side": side, "layer": layer, "x": round((x0 + x1) / 2, 3), "y": round((y0 + y1) / 2, 3), "width": along,
    }


# Bits of one bus next to each other on one edge, equally spaced, become one row.
def group_runs(pins):
    rows = []
    for pin in pins:
        last = rows[-1] if rows else None
        if (last and pin["bit"] is not None and last["base"] == pin["base"]
                and abs(pin["bit"] - last["bits"][-1]) == 1
                and all(last[key] == pin[key] for key in ("direction", "side", "layer", "width"))):
            step = (pin["x"] - last["x_end"], pin["y"] - last["y_end"])
            if len(last["bits"]) == 1 or (abs(step[0] - last["step"][0]) < 1e-3 and abs(step[1] - last["step"][1]) < 1e-3):
                last["step"] = step
                last["bits"].append(pin["bit"])
                last["x_end"], last["y_end"] = pin["x"], pin["y"]
                continue
        rows.append(dict(pin, bits=[pin["bit"]], x_end=pin["x"], y_end=pin["y"], step=(0.0, 0.0)))
    return rows


def signal_row(row):
    if len(row["bits"]) == 1:
        name = row["name"]
        position = f"{row['x']:.2f}, {row['y']:.2f}"
    else:
        name = f"{row['base']}[{row['bits'][0]}:{row['bits'][-1]}]"
        pitch = max(abs(row["step"][0]), abs(row["step"][1]))
        position = f"{row['x']:.2f}, {row['y']:.2f} to {row['x_end']:.2f}, {row['y_end']:.2f}, pitch {pitch:.2f}"
    return [f"``{name}``", row["direction"], row["side"], row["layer"], position, f"{row['width']:.2f}"]


def supply_rows(pin):
    if pin["use"] not in ("POWER", "GROUND"):
        fail(f"pin {pin['name']} has use {pin['use']}")
    rows = []
    by_layer = {}
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        by_layer.setdefault(layer, []).append((x0, y0, x1, y1))
    for layer, shapes in sorted(by_layer.items()):
        upright = [shape for shape in shapes if shape[3] - shape[1] > shape[2] - shape[0]]
        if len(upright) != len(shapes):
            fail(f"supply pin {pin['name']} has {len(shapes) - len(upright)} shapes on {layer} that do not run north to south")
        upright.sort()
        centres = [(x0 + x1) / 2 for x0, _, x1, _ in upright]
        widths = {round(x1 - x0, 3) for x0, _, x1, _ in upright}
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(widths) != 1 or len(pitches) > 1:
            fail(f"supply pin {pin['name']} on {layer}: straps of widths {sorted(widths)} at pitches {sorted(pitches)}")
        low = min(shape[1] for shape in upright)
        high = max(shape[3] for shape in upright)
        position = f"{len(upright)} straps, x {centres[0]:.2f} to {centres[-1]:.2f}"
        if pitches:
            position += f", pitch {pitches.pop():.2f}"
        position += f", y {low:.2f} to {high:.2f}"
        rows.append([f"``{pin['name']}``", DIRECTIONS.get(pin["direction"], pin["direction"]), "over the core",
                     layer, position, f"{widths.pop():.2f}"])
    return rows


# The header names the LEF as the project sees it, so no machine's path enters the document. A LEF outside
# the checkout is named from its build folder on, as make views writes it.
def project_path(path):
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    relative = os.path.relpath(os.path.abspath(path), project)
    if not relative.startswith(".."):
        return relative
    parts = os.path.abspath(path).split(os.sep)
    if "build" in parts:
        return "/".join(parts[len(parts) - parts[::-1].index("build") - 1:])
    return os.path.basename(path)


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_table.py LEF OUTPUT")
    lef_path, output_path = sys.argv[1:]
    size, pins = read_lef(lef_path)
    digest = hashlib.sha256(open(lef_path, "rb").read()).hexdigest()[:12]

    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    signals = [edge_pin(pin, size) for pin in pins if pin not in supplies]
    if not supplies:
        fail(f"{lef_path} has no supply pins")

    # south and north west to east, then west and east south to north
    side_order = {"south": 0, "north": 1, "west": 2, "east": 3}
    signals.sort(key=lambda pin: (side_order[pin["side"]], pin["x"] if pin["side"] in ("south", "north") else pin["y"]))
    signal_rows = [signal_row(row) for row in group_runs(signals)]
    rows = signal_rows + [row for pin in sorted(supplies, key=lambda pin: pin["name"]) for row in supply_rows(pin)]

    counts = {side: sum(pin["side"] == side for pin in signals) for side in side_order}
    depths = sorted({pin["depth"] for pin in signals})
    summary = (
        f"The block is {size[0]:.2f} x {size[1]:.2f} um with its origin at the south-west corner. It has "
        f"{len(signals)} signal pins, {counts['south']} on the south edge and {counts['north']} on the north edge"
        + (f", {counts['west']} on the west edge and {counts['east']} on the east edge" if counts["west"] or counts["east"] else "")
        + f". Each reaches {' or '.join(f'{depth:.2f}' for depth in depths)} um into the block. Bits of a bus that "
        "lie next to each other at one pitch share a row, which gives the centres of the first and the last bit "
        "as written (``[first:last]``). The width is a pin's extent along its edge, or a strap's width.")
    lines = [
        f".. generated by scripts/pin_table.py from {project_path(lef_path)} (sha256 {digest}); run make pin-table, do not edit",
        "",
        *textwrap.wrap(summary, 100),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 24 8 12 10 36 10",
        "",
        "   * - pin",
        "     - dir",
        "     - side",
        "     - layer",
        "     - centre (um)",
        "     - width (um)",
    ]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    with open(output_path + ".new", "w") as output:
        output.write("\n".join(lines) + "\n")
    os.replace(output_path + ".new", output_path)
    print(f"pin_table: {len(signals)} signal pins in {len(signal_rows)} rows and {len(supplies)} supply pins "
          f"from {lef_path}, written to {output_path}")


if __name__ == "__main__":
    main()
