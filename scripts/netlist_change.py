"""Writes the change that turns one final netlist into another as edits for the metal-only ECO stage."""

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdh]\w+|\d+|[\[\]();,.:{}]")


def database_name(token, index=None):
    # The database escapes the brackets inside an escaped identifier; a bit of a bus keeps them plain.
    if token.startswith("\\"):
        name = token[1:].replace("[", "\\[").replace("]", "\\]")
    else:
        name = token
    return name if index is None else f"{name}[{index}]"


def parse(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        sys.exit(f"netlist change: cannot read {path}: {error}")
    tokens = TOKEN.findall(re.sub(r"//[^\n]*", "", text))
    if tokens[:1] != ["module"] or "endmodule" not in tokens:
        sys.exit(f"netlist change: {path} holds no module")
    position = tokens.index(";") + 1
    cells = {}
    nets = set()
    while tokens[position] != "endmodule":
        statement = tokens[position:tokens.index(";", position)]
        position += len(statement) + 1
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            names = [token for token in statement[1:] if token not in ",;"]
            if names[0] == "[":
                high, low = int(names[1]), int(names[3])
                for name in names[5:]:
                    nets.update(database_name(name, bit) for bit in range(min(high, low), max(high, low) + 1))
            else:
                nets.update(database_name(name) for name in names)
            continue
        if keyword == "assign" or len(statement) < 3 or statement[2] != "(":
            sys.exit(f"netlist change: {path}: cannot read the statement {' '.join(statement[:8])}")
        master, instance = keyword, database_name(statement[1])
        pins = {}
        index = 3
        while index < len(statement) and statement[index] == ".":
            pin = statement[index + 1]
            close = statement.index(")", index + 3)
            inside = statement[index + 3:close]
            # a bus pin takes a concatenation, its highest bit first
            if inside[:1] == ["{"] and inside[-1:] == ["}"]:
                parts = [[]]
                for token in inside[1:-1]:
                    if token == ",":
                        parts.append([])
                    else:
                        parts[-1].append(token)
                bits = [(f"{pin}[{len(parts) - 1 - number}]", part) for number, part in enumerate(parts)]
            else:
                bits = [(pin, inside)]
            for bit, part in bits:
                if len(part) == 4 and part[1] == "[" and part[3] == "]":
                    pins[bit] = database_name(part[0], part[2])
                elif len(part) == 1 and "'" not in part[0]:
                    pins[bit] = database_name(part[0])
                elif part:
                    sys.exit(f"netlist change: {path}: cannot read the connection .{bit} of {instance}")
            index = close + 1
            if index < len(statement) and statement[index] == ",":
                index += 1
        cells[instance] = (master, pins)
        nets.update(pins.values())
    return cells, nets


old_path, new_path = sys.argv[1:3]
old_cells, old_nets = parse(old_path)
new_cells, new_nets = parse(new_path)

resized = [name for name in old_cells.keys() & new_cells.keys() if old_cells[name][0] != new_cells[name][0]]
if resized:
    sys.exit(f"netlist change: {len(resized)} cells change master, a base-layer change: {', '.join(sorted(resized)[:10])}")

edits = [f"net {net}" for net in sorted(new_nets - old_nets)]
disconnects = []
connects = []
for name in sorted(old_cells.keys() & new_cells.keys()):
    old_pins, new_pins = old_cells[name][1], new_cells[name][1]
    for pin in sorted(old_pins.keys() | new_pins.keys()):
        if old_pins.get(pin) == new_pins.get(pin):
            continue
        if pin in old_pins:
            disconnects.append(f"disconnect {name}/{pin}")
        if pin in new_pins:
            connects.append(f"connect {name}/{pin} {new_pins[pin]}")
edits += disconnects
edits += [f"free {name}" for name in sorted(old_cells.keys() - new_cells.keys())]
edits += connects
for name in sorted(new_cells.keys() - old_cells.keys()):
    master, pins = new_cells[name]
    # a new register takes a spare flop, which the base clocks already
    if "SCD" in pins and "CLK" in pins:
        pins = dict(pins, CLK="keep")
    edits.append(f"add {name} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))

print(f"# from {old_path} to {new_path}")
print("\n".join(edits))
