import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

NORTH = {"clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"}
# sign-off's corner names
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODELS = {("func", "slow"), ("func", "fast"), ("shift", "slow")}
TOLERANCE_NS = 0.020
TOLERANCE_SHARE = 0.02

results = []


def record(check, item, agrees, detail):
    results.append((check, item, agrees, detail))
    print(f"{'agrees ' if agrees else 'DIFFERS'} {check}: {item}: {detail}")


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


# LEF

def read_lef(path):
    macro = {"pins": {}, "obstructions": set(), "layers": set()}
    pin = None
    section = None
    layer = None
    for raw in open(path):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        head = words[0]
        if head == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif head == "PIN":
            pin = {"name": words[1], "rects": [], "antenna": set()}
            section = "pin"
        elif head == "END" and section == "pin" and len(words) > 1 and words[1] == pin["name"]:
            if pin["name"] in macro["pins"]:
                macro.setdefault("repeated", []).append(pin["name"])
            macro["pins"][pin["name"]] = pin
            section = None
        elif head == "OBS":
            section = "obs"
        elif head == "END" and section == "obs":
            section = None
        elif head == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif head == "USE" and section == "pin":
            pin["use"] = words[1]
        elif head.startswith("ANTENNA") and section == "pin":
            pin["antenna"].add(head)
        elif head == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
            macro["layers"].add(layer)
            if section == "obs":
                macro["obstructions"].add(layer)
        elif head == "RECT" and section == "pin":
            pin["rects"].append((layer, tuple(round(float(value), 3) for value in words[1:5])))
    return macro


# pin reference of the release that the SoC floorplan holds

def read_pin_reference(path):
    reference = {"size": None, "pins": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "size" and len(words) == 3 and reference["size"] is None:
                reference["size"] = (round(float(words[1]), 3), round(float(words[2]), 3))
            elif words[0] == "pin" and len(words) == 4 and words[1] not in reference["pins"]:
                reference["pins"][words[1]] = {"direction": words[2], "use": words[3], "rects": []}
            elif words[0] == "rect" and len(words) == 7 and words[1] in reference["pins"]:
                reference["pins"][words[1]]["rects"].append((words[2], tuple(round(float(value), 3) for value in words[3:])))
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    if reference["size"] is None or not reference["pins"]:
        raise ValueError(f"{path} has no size or no pins")
    return reference


def box(shape):
    layer, (x0, y0, x1, y1) = shape
    return layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def shape_text(shape):
    layer, rect = shape
    return f"{layer} " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in rect)


def check_pin_reference(lef, reference):
    record("pin reference", "size", lef.get("size") == reference["size"],
           f"LEF {lef.get('size')}, reference {reference['size']}")
    for name in sorted(set(lef["pins"]) | set(reference["pins"])):
        pin, wanted = lef["pins"].get(name), reference["pins"].get(name)
        if pin is None:
            record("pin reference", name, False, "in the reference, not in the LEF")
            continue
        if wanted is None:
            record("pin reference", name, False, "in the LEF, not in the reference")
            continue
        problems = []
        if name in lef.get("repeated", []):
            problems.append("more than one PIN of this name in the LEF")
        for field in ("direction", "use"):
            if pin.get(field) != wanted[field]:
                problems.append(f"{field} {pin.get(field)}, reference {wanted[field]}")
        shapes = sorted(box(shape) for shape in pin["rects"])
        expected = sorted(box(shape) for shape in wanted["rects"])
        gained = [shape for shape in shapes if shape not in expected]
        lost = [shape for shape in expected if shape not in shapes]
        if len(gained) == 1 and len(lost) == 1:
            problems.append(f"{shape_text(gained[0])} in the LEF, {shape_text(lost[0])} in the reference")
        elif gained or lost or len(shapes) != len(expected):
            problems.append(f"{len(shapes)} rectangles in the LEF, {len(expected)} in the reference; "
                            f"{len(lost)} of the reference not in the LEF"
                            + (f", such as {shape_text(lost[0])}" if lost else "")
                            + f"; {len(gained)} of the LEF not in the reference"
                            + (f", such as {shape_text(gained[0])}" if gained else ""))
        layers = sorted({layer for layer, rect in shapes})
        record("pin reference", name, not problems, "; ".join(problems)
               or f"{pin['direction']} {pin['use']}, {len(shapes)} {'rectangle' if len(shapes) == 1 else 'rectangles'} "
               f"on {', '.join(layers)}")


# DEF: outline, pins and the layers of signal wires

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_def(path):
    design = {"pins": {}, "wire_layers": set()}
    section = None
    statement = ""
    scale = None
    with open(path) as file:
        for raw in file:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                design["die"] = tuple(value / scale for value in numbers[:2] + numbers[-2:])
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("END PINS"):
                section = None
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END NETS"):
                section = None
            elif section == "pins":
                statement += " " + line
                if line.endswith(";"):
                    parse_def_pin(statement, scale, design["pins"])
                    statement = ""
            elif section == "nets":
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", line):
                    design["wire_layers"].add(layer)
    return design


def parse_def_pin(statement, scale, pins):
    name = re.search(r"-\s+(\S+)", statement).group(1)
    layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
    if not layer or not place:
        pins[name] = {"rect": None, "direction": direction.group(1) if direction else None}
        return
    x, y = float(place.group(1)), float(place.group(2))
    corners = [ORIENT[place.group(3)](float(layer.group(2)), float(layer.group(3))),
               ORIENT[place.group(3)](float(layer.group(4)), float(layer.group(5)))]
    xs = sorted(x + corner[0] for corner in corners)
    ys = sorted(y + corner[1] for corner in corners)
    pins[name] = {
        "layer": layer.group(1),
        "rect": tuple(round(value / scale, 3) for value in (xs[0], ys[0], xs[1], ys[1])),
        "direction": direction.group(1) if direction else None,
    }


# GDS

def read_gds(path, top, layer_numbers):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        return None
    box = cell.dbbox()
    gds = {"bbox": (box.left, box.bottom, box.right, box.top), "labels": {}, "pins": {}, "shapes": {}}
    for name, (number, shapes, pin, label) in layer_numbers.items():
        index = layout.find_layer(number, shapes)
        gds["shapes"][name] = db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region()
        index = layout.find_layer(number, pin)
        gds["pins"][name] = db.Region(cell.shapes(index)) if index is not None else db.Region()
        index = layout.find_layer(number, label)
        if index is not None:
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    text = shape.text
                    gds["labels"].setdefault(text.string, []).append(
                        (name, text.x * layout.dbu, text.y * layout.dbu))
    # The regions read from the layout as long as it stands.
    gds["dbu"] = layout.dbu
    gds["layout"] = layout
    return gds


def gds_layers(map_file):
    numbers = {}
    for line in open(map_file):
        words = line.split()
        if len(words) < 4 or words[0].startswith("#"):
            continue
        if "NET" in words[1].split(",") and words[0] not in numbers:
            numbers[words[0]] = [int(words[2]), int(words[3]), None, None]
    for line in open(map_file):
        words = line.split()
        if len(words) < 4:
            continue
        if words[0] in numbers and words[1] == "PIN,LEFPIN":
            numbers[words[0]][2] = int(words[3])
        if words[0] == "NAME" and words[1].endswith("/PIN") and words[1].split("/")[0] in numbers:
            numbers[words[1].split("/")[0]][3] = int(words[3])
    return {name: tuple(value) for name, value in numbers.items() if None not in value}


# interface description: port order from the ports table

def interface_order(path):
    text = open(path).read()
    table = text[text.index("Ports\n-----"):text.index("Every handshake")]
    rows = re.split(r"^   \* - ", table, flags=re.M)[2:]
    order = []
    for row in rows:
        cells = [cell.strip() for cell in re.split(r"^     - ", row, flags=re.M)]
        names = re.findall(r"``(\w+)``", cells[0])
        widths = [int(value) for value in re.findall(r"\d+", cells[2])]
        if len(names) != len(widths):
            raise ValueError(f"cannot read the ports table row {cells[0]!r}")
        order += list(zip(names, widths))
    return order


# netlist ports

def netlist_ports(path, top):
    text = open(path).read()
    start = text.index(f"module {top} ")
    body = text[start:text.index(";", text.index(");", start)) + 1]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text[start:], re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        if match.start() > 200000:
            break
    return ports if body else {}


def unconnected_ports(path, ports):
    # An input that no cell reads has no gate and no wire, so its pin has no antenna data.
    text = open(path).read()
    used = set(re.findall(r"\.\w+\(\\?([\w\[\]]+)\s*\)", text))
    return {port for port in ports if port not in used}


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_0-9.\-+\[\]!$\']+|[(){};:,]|\\\n')


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                while tokens[position] != ";":
                    value += tokens[position]
                    position += 1
                position += 1
                node["attributes"][name] = value.strip('"')
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    child = group()
                    child["type"] = name
                    child["arguments"] = arguments
                    node["groups"].append(child)
                else:
                    if tokens[position] == ";":
                        position += 1
                    node["attributes"].setdefault(name, []).append(arguments)
            else:
                raise ValueError(f"{path}: unexpected {tokens[position]!r} after {name}")
        return node

    root = group()
    return root["groups"][0]


def table(group):
    values = [[float(value) for value in row.split(",")] for row in group["attributes"]["values"][0]]
    return values


def lookup(values, template, first, second):
    # first index at its first entry (an ideal slew), second by linear interpolation
    row = values[0]
    if len(row) == 1 or second is None:
        return row[0]
    axis = template
    for low in range(len(axis) - 1):
        if axis[low] <= second <= axis[low + 1] or low == len(axis) - 2:
            share = (second - axis[low]) / (axis[low + 1] - axis[low])
            return row[low] + share * (row[low + 1] - row[low])
    return row[0]


def model_pins(library):
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            indexes = group["attributes"].get("index_2") or group["attributes"].get("index_1")
            templates[group["arguments"][0]] = [float(value) for value in indexes[0][0].split(",")]
    cell = next(group for group in library["groups"] if group["type"] == "cell")
    pins = {}

    def walk(node):
        for group in node["groups"]:
            if group["type"] == "bus":
                walk(group)
            elif group["type"] == "pin":
                pins[group["arguments"][0]] = group

    walk(cell)
    return templates, pins


def model_arcs(library, load):
    templates, pins = model_pins(library)
    arcs = {}
    for name, pin in pins.items():
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            kind = timing["attributes"].get("timing_type")
            early = "sdf_cond" in timing["attributes"]
            for group in timing["groups"]:
                field = group["type"]
                values = table(group)
                axis = templates.get(group["arguments"][0]) if group["arguments"] else None
                if kind in ("setup_rising", "hold_rising") and field in ("rise_constraint", "fall_constraint"):
                    check = "setup" if kind == "setup_rising" else "hold"
                    arcs[name, check, field.split("_")[0]] = values[0][0]
                elif kind == "rising_edge" and field in ("cell_rise", "cell_fall"):
                    limit = "min" if early else "max"
                    arcs[name, limit, field.split("_")[1]] = lookup(values, axis, 0.0, load)
                elif kind in ("min_clock_tree_path", "max_clock_tree_path") and field in ("cell_rise", "cell_fall"):
                    arcs[name, kind.split("_")[0] + "_latency", field.split("_")[1]] = values[0][0]
    return {name: pin["attributes"].get("direction") for name, pin in pins.items()}, arcs


# flat timing in the timer

def flat_arcs(path, derates):
    text = open(path).read()
    found = re.search(r"^period (\S+)$", text, re.M)
    if not found:
        raise ValueError(f"{path} has no clock period")
    period = float(found.group(1))
    arcs = {}
    for match in re.finditer(rf"^port {derates} (\S+) (input|output) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        port, direction = match.group(1), match.group(2)
        slacks = dict(zip(("max rise", "max fall", "min rise", "min fall"), match.groups()[2:]))
        for key, slack in slacks.items():
            if slack == "INF":
                continue
            limit, transition = key.split()
            slack = float(slack)
            if direction == "input":
                check, value = ("setup", period - slack) if limit == "max" else ("hold", -slack)
            else:
                check, value = (limit, period - slack if limit == "max" else slack)
            arcs[port, check, transition] = value
    if not arcs:
        raise ValueError(f"{path} has no port slacks")
    block = re.search(r"^clock_latency\n(.*?)^end clock_latency$", text, re.M | re.S)
    if not block:
        raise ValueError(f"{path} has no clock latency")
    for transition, part in zip(("rise", "fall"), re.split(r"^fall -> fall", block.group(1), flags=re.M)):
        numbers = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency", part, re.M)
        if not numbers:
            raise ValueError(f"cannot read the {transition} latency in {path}")
        arcs["clk", "min_latency", transition] = float(numbers.group(1))
        arcs["clk", "max_latency", transition] = float(numbers.group(2))
    return arcs


def close(model, flat):
    return abs(model - flat) <= max(TOLERANCE_NS, TOLERANCE_SHARE * abs(flat))


def run_timer(command, environment, log):
    with open(log, "w") as file:
        status = subprocess.run(shlex.split(command) + [environment.pop("SCRIPT")], env={**os.environ, **environment},
                                stdout=file, stderr=subprocess.STDOUT).returncode
    return status


def main():
    parser = argparse.ArgumentParser()
    for option in ("views", "top", "layout_def", "map", "interface", "work", "timer", "signoff", "kit_slow", "kit_fast", "script",
                   "pin_reference"):
        parser.add_argument(f"--{option.replace('_', '-')}", required=True)
    args = parser.parse_args()
    views, top = args.views, args.top
    os.makedirs(args.work, exist_ok=True)
    view = lambda suffix: os.path.join(views, top + suffix)
    needed = [".gds", ".lef", ".v", "_max.spef", "_min.spef", "_func.sdc", "_shift.sdc", "_func_slow.lib",
              "_func_fast.lib", "_shift_slow.lib", "_power.rst"]
    missing = [view(suffix) for suffix in needed if not os.path.isfile(view(suffix))]
    for path in [args.layout_def, args.map, args.interface, args.script, args.signoff, args.pin_reference]:
        if not os.path.isfile(path):
            missing.append(path)
    if missing:
        print(f"FAIL views_check: cannot read {', '.join(missing)}")
        sys.exit(1)
    try:
        reference = read_pin_reference(args.pin_reference)
    except (OSError, ValueError) as error:
        print(f"FAIL views_check: pin reference: {error}")
        sys.exit(1)

    # timing sessions first, as they take longest
    sessions = {}
    for mode, corner in (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")):
        libs = args.kit_slow if corner == "slow" else args.kit_fast
        spef = view("_max.spef" if corner == "slow" else "_min.spef")
        kinds = ["sdc"] + (["model"] if (mode, corner) in MODELS else [])
        for kind in kinds:
            name = f"{kind}_{mode}_{corner}"
            sessions[name] = {
                "SCRIPT": args.script, "VIEWS_KIND": kind, "VIEWS_SDC": view(f"_{mode}.sdc"), "VIEWS_SPEF": spef,
                "VIEWS_LIBS": libs, "VIEWS_NETLIST": view(".v"), "VIEWS_TOP": top,
                "VIEWS_OUT": os.path.join(args.work, name + ".txt"),
            }
    with ThreadPoolExecutor(max_workers=4) as pool:
        futures = {name: pool.submit(run_timer, args.timer, dict(environment), os.path.join(args.work, name + ".log"))
                   for name, environment in sessions.items()}
        lef = read_lef(view(".lef"))
        design = read_def(args.layout_def)
        layers = gds_layers(args.map)
        gds = read_gds(view(".gds"), top, layers)
        ports = netlist_ports(view(".v"), top)
        check_geometry(lef, design, gds, args.interface, layers, unconnected_ports(view(".v"), ports))
        check_pin_reference(lef, reference)
        status = {name: future.result() for name, future in futures.items()}

    check_timing(views, top, ports, sessions, status, args)

    differ = [result for result in results if not result[2]]
    print(f"{len(results) - len(differ)} items agree, {len(differ)} differ")
    if differ:
        print(f"FAIL views_check: {len(differ)} items differ, the first: {differ[0][0]}: {differ[0][1]}: {differ[0][3]}")
        sys.exit(1)
    print(f"PASS views_check: {len(results)} items agree")


def check_geometry(lef, design, gds, interface, layers, unconnected):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    record("outline", "LEF against DEF", lef.get("size") == (round(width, 3), round(height, 3)) and die[:2] == (0, 0),
           f"LEF {lef.get('size')}, DEF die {die}")
    if gds is None:
        record("outline", "GDS", False, "no top cell in the GDS")
        return
    record("outline", "GDS against DEF", all(abs(a - b) < 1e-3 for a, b in zip(gds["bbox"], die)),
           f"GDS box {tuple(round(value, 3) for value in gds['bbox'])}")

    # obstructions and the free top layer
    expected = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    record("obstructions", "LEF layers", lef["obstructions"] == expected, f"{sorted(lef['obstructions'])}")
    record("TopMetal2", "LEF", "TopMetal2" not in lef["layers"], "no shape" if "TopMetal2" not in lef["layers"] else "shapes")
    top_shapes = gds["shapes"].get("TopMetal2")
    record("TopMetal2", "GDS", top_shapes is not None and top_shapes.is_empty(),
           "empty" if top_shapes is not None and top_shapes.is_empty() else "shapes on TopMetal2")
    high = sorted(design["wire_layers"] - expected)
    record("signal wires", "DEF layers", not high and bool(design["wire_layers"]),
           f"{sorted(design['wire_layers'])}")

    # supply straps
    import klayout.db as db
    dbu = gds["dbu"]
    for supply in ("VDD", "VSS"):
        pin = lef["pins"].get(supply)
        if not pin or pin.get("use") not in ("POWER", "GROUND"):
            record("supply", supply, False, "no supply pin in the LEF")
            continue
        region = db.Region()
        for layer, rect in pin["rects"]:
            region.insert(db.Box(*(round(value / dbu) for value in rect)))
        strap_layers = {layer for layer, rect in pin["rects"]}
        drawn = gds["shapes"]["TopMetal1"]
        outside = region - drawn
        record("supply", f"{supply} straps", strap_layers == {"TopMetal1"} and outside.is_empty(),
               f"{len(pin['rects'])} rectangles on {sorted(strap_layers)}, "
               f"{'all' if outside.is_empty() else 'not all'} drawn on TopMetal1 in the GDS")
    straps = db.Region()
    for supply in ("VDD", "VSS"):
        for layer, rect in lef["pins"].get(supply, {"rects": []})["rects"]:
            straps.insert(db.Box(*(round(value / dbu) for value in rect)))
    extra = gds["shapes"]["TopMetal1"] - straps
    record("supply", "TopMetal1 off the straps", extra.is_empty(),
           "none" if extra.is_empty() else f"{extra.count()} shapes on TopMetal1 off the LEF's supply pins")

    # signal pins against the DEF and the GDS
    signals = {name: pin for name, pin in lef["pins"].items() if pin.get("use", "SIGNAL") == "SIGNAL"}
    record("pins", "LEF against DEF, names", set(signals) == {name for name, pin in design["pins"].items()
                                                              if name not in ("VDD", "VSS")},
           f"{len(signals)} in the LEF, {len([name for name in design['pins'] if name not in ('VDD', 'VSS')])} in the DEF")
    sides = {}
    for name, pin in sorted(signals.items()):
        placed = design["pins"].get(name)
        if len(pin["rects"]) != 1 or placed is None or placed["rect"] is None:
            record("pins", name, False, f"{len(pin['rects'])} LEF rectangles, DEF {placed}")
            continue
        layer, rect = pin["rects"][0]
        problems = []
        if (layer, rect) != (placed["layer"], placed["rect"]):
            problems.append(f"LEF {layer} {rect}, DEF {placed['layer']} {placed['rect']}")
        if pin.get("direction") != placed["direction"]:
            problems.append(f"direction LEF {pin.get('direction')}, DEF {placed['direction']}")
        if not pin["antenna"] and name not in unconnected:
            problems.append("no antenna data")
        box = db.Box(*(round(value / dbu) for value in rect))
        drawn = gds["pins"].get(layer, db.Region())
        if not (db.Region(box) - drawn).is_empty():
            problems.append(f"no pin shape on {layer} in the GDS")
        labels = [label for label in gds["labels"].get(name, [])
                  if label[0] == layer and rect[0] <= label[1] <= rect[2] and rect[1] <= label[2] <= rect[3]]
        if not labels:
            problems.append("no label in the GDS")
        if rect[1] <= 0.0:
            side = "south"
        elif rect[3] >= height:
            side = "north"
        else:
            side = "east or west"
        sides[name] = (side, (rect[0] + rect[2]) / 2)
        wanted = "north" if bus_name(name) in NORTH else "south"
        if side != wanted:
            problems.append(f"on the {side} edge, not the {wanted}")
        record("pins", name, not problems, "; ".join(problems) or f"{layer}, {side}, {rect}")

    # order along the south edge and the north group
    order = []
    for name, bits in interface_order(interface):
        order += [name] if bits == 1 else [f"{name}[{bit}]" for bit in range(bits)]
    south = [name for name, (side, x) in sorted(sides.items(), key=lambda item: item[1][1]) if side == "south"]
    expected_south = [name for name in order if bus_name(name) not in NORTH]
    if south == expected_south:
        record("pin order", "south edge, west to east", True, f"{len(south)} pins in the interface description's order")
    else:
        first = next((index for index, (a, b) in enumerate(zip(south, expected_south)) if a != b), min(len(south), len(expected_south)))
        record("pin order", "south edge, west to east", False,
               f"{len(south)} pins against {len(expected_south)}; first difference at position {first}: "
               f"{south[first:first + 3]} where the interface description has {expected_south[first:first + 3]}")
    north = [name for name, (side, x) in sorted(sides.items(), key=lambda item: item[1][1]) if side == "north"]
    spread = [x for name, (side, x) in sides.items() if side == "north"]
    centred = bool(spread) and min(spread) > width / 4 and max(spread) < 3 * width / 4
    record("pin order", "north edge, near its centre", set(north) == {name for name in order if bus_name(name) in NORTH}
           and centred, f"{len(north)} pins from x {min(spread, default=0):.1f} to {max(spread, default=0):.1f} um")
    record("pins", "interface description against the LEF", set(order) == set(signals),
           f"{len(order)} ports in the description, {len(signals)} signal pins in the LEF")


def check_timing(views, top, ports, sessions, status, args):
    signoff = read_signoff(args.signoff)
    for name, environment in sessions.items():
        kind, mode, corner = name.split("_")
        log = os.path.join(args.work, name + ".log")
        if status[name] != 0:
            record("timer", name, False, f"the timer stopped (exit {status[name]}), see {log}")
            continue
        text = open(environment["VIEWS_OUT"]).read()
        log_text = open(log).read()
        if kind == "sdc":
            unmatched = [line for line in log_text.splitlines()
                         if re.search(r"not found|no matches|unknown|Error", line, re.I)]
            record("sdc", f"{mode} at {corner}, unmatched objects", not unmatched,
                   f"{len(unmatched)} warnings, such as {unmatched[0][:160]}" if unmatched else "none")
            setup = re.search(r"^check_setup\n(.*?)^end check_setup$", text, re.M | re.S).group(1)
            unconstrained = re.search(r"(\d+) unconstrained endpoints?", setup)
            # The constraints time each spare cluster's gate open over the tie that holds its enable low, which
            # the timer reports once a gate; any other conflict of a constraint with a constant still fails.
            others = [line for line in setup.splitlines() if line.startswith("Warning")
                      and not re.fullmatch(r"Warning 1521: propagated logic value 0 differs from constraint value of 1"
                                           r" on pin spare_\d+_gate/GATE\.", line.strip())]
            record("sdc", f"{mode} at {corner}, unconstrained endpoints", not unconstrained and not others,
                   "none" if not unconstrained and not others else "; ".join(others)[:200])
            for limit, figure in (("max", "setup"), ("min", "hold")):
                found = re.search(rf"^worst_slack {limit} (-?[\d.]+)$", text, re.M)
                value = float(found.group(1)) if found else None
                key = f"{figure}_slack_{mode}_{CORNERS[corner]}_ns"
                reference = signoff["figures"].get(key)
                if reference is None and key in signoff["overall"]:
                    reference = signoff["figures"].get(signoff["overall"][key])
                if value is None:
                    record("slack", f"{mode} {corner} {figure}", False, "no slack in the timer's report")
                elif reference is None:
                    record("slack", f"{mode} {corner} {figure}", False,
                           f"{value:+.3f} ns; {signoff['source']} has no figure for this mode and corner")
                else:
                    record("slack", f"{mode} {corner} {figure}", abs(value - reference) <= TOLERANCE_NS,
                           f"{value:+.3f} ns, sign-off {reference:+.3f} ns ({signoff['source']})")
            continue

        library = parse_liberty(os.path.join(views, f"{top}_{mode}_{corner}.lib"))
        directions, model = model_arcs(library, load_of(environment["VIEWS_SDC"]))
        problems = []
        for port, direction in ports.items():
            if directions.get(port) != direction:
                problems.append(f"{port} {direction} in the netlist, {directions.get(port)} in the model")
        for port in directions:
            if port not in ports:
                problems.append(f"{port} in the model only")
        record("liberty pins", f"{mode} {corner}", not problems,
               "; ".join(problems[:4]) or f"{len(directions)} pins, as the netlist's ports")
        # The model's checks carry the block's derates; its output arcs and clock tree paths carry none,
        # as the SoC's derates apply to them.
        derated = flat_arcs(environment["VIEWS_OUT"], "derated")
        underated = flat_arcs(environment["VIEWS_OUT"], "underated")
        flat = {key: (derated if key[1] in ("setup", "hold") else underated)[key]
                for key in set(derated) | set(underated) if key in (derated if key[1] in ("setup", "hold") else underated)}
        agree = 0
        for key in sorted(set(model) | set(flat)):
            port, check, transition = key
            label = f"{mode} {corner} {port} {check} {transition}"
            if key not in model:
                record("arcs", label, False, f"flat {flat[key]:.3f} ns, no arc in the model")
            elif key not in flat:
                record("arcs", label, False, f"model {model[key]:.3f} ns, no path in the flat timing")
            elif not close(model[key], flat[key]):
                record("arcs", label, False, f"model {model[key]:.3f} ns, flat {flat[key]:.3f} ns")
            else:
                agree += 1
                if check.endswith("latency"):
                    record("clock latency", label, True, f"model {model[key]:.4f} ns, flat {flat[key]:.4f} ns")
        record("arcs", f"{mode} {corner}", agree > 0, f"{agree} of {len(set(model) | set(flat))} arcs agree")


def load_of(sdc):
    loads = {float(value) for value in re.findall(r"set_load -pin_load (\S+)", open(sdc).read())}
    if len(loads) != 1:
        raise ValueError(f"{sdc} does not give one output load: {sorted(loads)}")
    return loads.pop()


def read_signoff(path):
    if path.endswith(".json"):
        figures = json.load(open(path))["figures"]
        return {"figures": figures, "overall": {}, "source": path}
    figures = {}
    with open(path) as file:
        for row in csv.DictReader(file):
            try:
                figures[row["figure"]] = float(row["value"])
            except ValueError:
                pass
    # the overall figures are the worst of every mode and corner, which the flat timing names in turn
    overall = {f"setup_slack_func_{CORNERS['slow']}_ns": "setup_slack_ns",
               f"hold_slack_func_{CORNERS['fast']}_ns": "hold_slack_ns"}
    return {"figures": figures, "overall": overall, "source": path}


if __name__ == "__main__":
    main()
