#!/usr/bin/env python3
"""Routed length of each clock net in a final DEF beside its length in the clock tree stage's global route.

usage: clock_lengths.py DEF GLOBAL_ROUTE_LENGTHS [--reach UM] [--nets NAME ...]
"""
import argparse
import re
import statistics
import sys


def fail(message):
    print(f"FAIL clock_lengths: {message}")
    sys.exit(1)


def read_def(path):
    masters = {}
    nets = {}
    units = None
    section = None
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    current = {"pins": re.findall(r"\( (\S+) (\S+) \)", line), "use": None, "rule": "none",
                               "length": 0.0, "vias": 0, "driver": None}
                    nets[words[1].replace("\\", "")] = current
                if current is None:
                    continue
                found = re.search(r"\+ USE (\S+)", line)
                if found:
                    current["use"] = found.group(1)
                found = re.search(r"\+ NONDEFAULTRULE (\S+)", line)
                if found:
                    current["rule"] = found.group(1)
                if "ROUTED" in words or "NEW" in words:
                    points = []
                    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", line):
                        last = points[-1] if points else (0.0, 0.0)
                        points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                    for (x0, y0), (x1, y1) in zip(points, points[1:]):
                        current["length"] += abs(x1 - x0) + abs(y1 - y0)
                    current["vias"] += len(re.findall(r"\) (?:Via|via|TopVia)\S*", line))
                    current["pins"].extend([])
                if line.rstrip().endswith(";"):
                    current = None
    if units is None or not nets:
        fail(f"no units or no nets in {path}")
    for net in nets.values():
        net["length"] /= units
        for instance, pin in net["pins"]:
            if pin in ("X", "GCLK", "Y", "L_HI", "L_LO") and instance in masters:
                net["driver"] = masters[instance]
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("lengths")
    parser.add_argument("--reach", type=float, default=600.0)
    parser.add_argument("--nets", nargs="*", default=[])
    args = parser.parse_args()
    try:
        nets = read_def(args.layout)
        estimated = {}
        for line in open(args.lengths):
            found = re.match(r"^grt: (\S+) ([\d.]+) \d+$", line)
            if found:
                estimated[found.group(1).replace("\\", "")] = float(found.group(2))
    except OSError as error:
        fail(str(error))
    if not estimated:
        fail(f"no global route lengths in {args.lengths}")
    missing = [name for name in estimated if name not in nets]
    if missing:
        fail(f"{len(missing)} nets of the global route are not in the DEF, such as {missing[0]}")
    ratios = [nets[name]["length"] / length for name, length in estimated.items() if length > 50]
    print(f"{len(estimated)} clock nets: routed length over global route length, median {statistics.median(ratios):.2f}, "
          f"10% {statistics.quantiles(ratios, n=10)[0]:.2f}, 90% {statistics.quantiles(ratios, n=10)[-1]:.2f}")
    long_estimated = {name for name, length in estimated.items() if length > args.reach}
    long_routed = {name for name in estimated if nets[name]["length"] > args.reach}
    print(f"over {args.reach:.0f} um: {len(long_estimated)} in the global route, {len(long_routed)} routed, "
          f"{len(long_routed - long_estimated)} routed over it but not so in the global route")
    print(f"{'net':34} {'rule':14} {'driver':14} {'global':>8} {'routed':>8} {'vias':>5}")
    for name in sorted(long_routed | long_estimated | set(args.nets), key=lambda key: -nets.get(key, {"length": 0})["length"]):
        if name not in nets:
            print(f"{name:34} not in the DEF")
            continue
        net = nets[name]
        print(f"{name:34} {net['rule']:14} {str(net['driver']):14} {estimated.get(name, 0.0):8.0f} "
              f"{net['length']:8.0f} {net['vias']:5d}")


if __name__ == "__main__":
    main()
