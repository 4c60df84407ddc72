#!/usr/bin/env python3
"""Standard-cell area by class from a placed or routed DEF, and hold cells by what they delay from its netlist.

usage: cell_classes.py CELL_LEF DEF NETLIST [--spare-prefix PREFIX] [--limit UM2]
"""
import argparse
import collections
import re
import sys

CLASSES = [
    ("clkbuf_leaf", "clock leaves"),
    ("clkbuf", "clock tree buffers"),
    ("clock_delay", "branch delays"),
    ("hold", "hold cells"),
    ("reset_", "reset tree"),
]


def fail(message):
    print(f"FAIL cell_classes: {message}")
    sys.exit(1)


def read_sizes(path):
    sizes = {}
    master = None
    for line in open(path):
        found = re.match(r"MACRO (\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
        if found and master:
            sizes[master] = float(found.group(1)) * float(found.group(2))
    if not sizes:
        fail(f"no cell sizes in {path}")
    return sizes


def read_components(path):
    components = []
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside and line.lstrip().startswith("- "):
            words = line.split()
            components.append((words[1].replace("\\", ""), words[2]))
    if not components:
        fail(f"no components in {path}")
    return components


def area_class(name, master, spare_prefix):
    if name.startswith(spare_prefix):
        return "spare cells"
    if master.startswith("sg13g2_decap_"):
        return "decap cells"
    if master.startswith("sg13g2_fill_"):
        return "fill"
    for prefix, label in CLASSES:
        if name.startswith(prefix):
            return label
    if "_trunk_" in name or "_ladder_" in name or "_clock_tap" in name or name.startswith("memory_clock_root"):
        return "memory clock trunks"
    if master.startswith("sg13g2_dlygate"):
        return "other delay cells"
    return "other cells"


def read_netlist(path):
    text = open(path).read()
    drivers = {}
    loads = collections.defaultdict(list)
    masters = {}
    outputs = {}
    inputs = collections.defaultdict(list)
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.replace("\\", "")
        masters[name] = master
        pairs = re.findall(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)", body)
        for pin, group in re.findall(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", body, re.S):
            pairs += [(pin, net) for net in group.split(",")]
        for pin, net in pairs:
            net = net.replace("\\", "").strip()
            if not net:
                continue
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO") or pin.startswith("A_DOUT"):
                drivers[net] = (name, pin)
                if pin == "X":
                    outputs[name] = net
            else:
                loads[net].append((name, pin))
                inputs[name].append(net)
    ports = {
        "input": set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?(\w+);", text, re.M)),
        "output": set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+);", text, re.M)),
    }
    if not masters:
        fail(f"no cells in {path}")
    return masters, drivers, loads, outputs, inputs, ports


def port_of(net, names):
    base = re.sub(r"\[.*", "", net).strip()
    return base if base in names else None


def delay_chain(masters, name):
    master = masters.get(name, "")
    return name.startswith("hold") or master.startswith("sg13g2_dlygate") or (
        master.startswith("sg13g2_buf") and not name.startswith(("clk", "clock", "reset_")))


def what_it_delays(masters, drivers, loads, outputs, inputs, ports, cell):
    ends = set()
    stack = [outputs[cell]]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if port_of(net, ports["output"]):
            ends.add("output port")
        for load, pin in loads.get(net, []):
            master = masters.get(load, "")
            if delay_chain(masters, load) and load in outputs:
                stack.append(outputs[load])
            elif master.startswith("RM_"):
                ends.add("memory input")
            elif re.match(r"sg13g2_s?df", master):
                ends.add({"D": "register data", "SCD": "scan input", "SCE": "scan enable"}.get(pin, "register " + pin))
            else:
                ends.add("logic")
    start = "register or logic"
    source = inputs[cell][0] if inputs[cell] else ""
    seen = set()
    while source and source not in seen:
        seen.add(source)
        driver = drivers.get(source)
        if port_of(source, ports["input"]) or (driver and re.match(r"input\d+$", driver[0])):
            start = "input port"
            break
        if not driver or not delay_chain(masters, driver[0]) or not inputs[driver[0]]:
            break
        source = inputs[driver[0]][0]
    return start, " + ".join(sorted(ends)) or "nothing"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_path")
    parser.add_argument("netlist")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--limit", type=float, help="fails above this area, spares, decap cells and fill apart")
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    spare_prefix = args.spare_prefix
    area = collections.defaultdict(float)
    count = collections.Counter()
    for name, master in read_components(args.def_path):
        if master not in sizes:
            continue
        label = area_class(name, master, spare_prefix)
        area[label] += sizes[master]
        count[label] += 1
    apart = ("spare cells", "decap cells", "fill")
    print(f"standard-cell area of {args.def_path}")
    for label in sorted(area, key=lambda key: (key in apart, key)):
        print(f"    {label:24s} {count[label]:7d} cells {area[label]:12.1f} um2")
    standard = sum(value for label, value in area.items() if label not in apart)
    print(f"    {'total, spares, decaps and fill apart':24s} {sum(count[l] for l in count if l not in apart):7d} cells "
          f"{standard:12.1f} um2")

    masters, drivers, loads, outputs, inputs, ports = read_netlist(args.netlist)
    kinds = collections.Counter()
    kind_area = collections.defaultdict(float)
    for cell, master in masters.items():
        if not (cell.startswith("hold") or master.startswith("sg13g2_dlygate")) or cell not in outputs:
            continue
        if cell.startswith(spare_prefix):
            continue
        key = what_it_delays(masters, drivers, loads, outputs, inputs, ports, cell)
        kinds[key] += 1
        kind_area[key] += sizes.get(master, 0.0)
    if not kinds:
        fail(f"no hold or delay cells in {args.netlist}")
    print(f"hold and delay cells of {args.netlist}, by where their path starts and what they delay")
    for key, number in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"    {key[0]:18s} {key[1]:40s} {number:6d} cells {kind_area[key]:10.1f} um2")
    print(f"    {'all':59s} {sum(kinds.values()):6d} cells {sum(kind_area.values()):10.1f} um2")

    if args.limit is not None:
        verdict = "PASS" if standard <= args.limit else "FAIL"
        print(f"{verdict} cell_area: {standard:,.1f} um2 of standard cells, spares, decap cells and fill apart, "
              f"{'within' if verdict == 'PASS' else 'over'} the limit of {args.limit:,.0f} um2")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
