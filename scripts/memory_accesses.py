#!/usr/bin/env python3
"""Counts each memory's reads and writes in a run's dump and sets them against the output samples.

usage: memory_accesses.py NETLIST DUMP WINDOW OUT.tsv
"""
import re
import sys

SCOPE = ["power_bench", "bench", "dut"]
SAMPLES_PER_BEAT = 16
# Each tile of 64 samples is written to the tile buffer as two beats and read once, and each sample is
# written to a raster bank once and read once, eight to a word; every memory carries a quarter or a
# half of that.
LEAST_PER_SAMPLE = {
    "u_tile_buf": 2 * 2 / 64,
    "u_raster": 2 / 8 / 4,
}


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


def macro_pins(netlist):
    try:
        text = open(netlist).read()
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")
    macros = {}
    for match in re.finditer(r"^\s*(RM_IHPSG13_1P_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        name = match.group(2).replace("\\", "")
        pins = dict(re.findall(r"\.(A_MEN|A_WEN|A_REN)\(\s*(\S+?)\s*\)", match.group(3)))
        if set(pins) != {"A_MEN", "A_WEN", "A_REN"}:
            fail(f"{netlist}: {name} has not all of A_MEN, A_WEN and A_REN on nets")
        macros[name] = {"type": match.group(1), "pins": {pin: net.replace("\\", "") for pin, net in pins.items()}}
    if not macros:
        fail(f"{netlist} holds no memory")
    return macros


def count(dump, macros):
    wanted = {"clk"} | {net for macro in macros.values() for net in macro["pins"].values()}
    codes = {}
    scope = []
    try:
        dump_file = open(dump)
    except OSError as error:
        fail(f"cannot read {dump}: {error}")
    for line in dump_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and scope == SCOPE and words[1] == "wire" and words[2] == "1":
            name = words[4].replace("\\", "")
            if name in wanted:
                codes.setdefault(words[3], []).append(name)
        elif words[0] == "$enddefinitions":
            break
    found = {name for names in codes.values() for name in names}
    if found != wanted:
        fail(f"{dump} lacks {', '.join(sorted(wanted - found))}")

    value = {name: "x" for name in wanted}
    totals = {name: {"reads": 0, "writes": 0} for name in macros}
    edges = 0
    changes = []

    def settle():
        nonlocal edges
        rising = any(name == "clk" and bit == "1" and value["clk"] == "0" for name, bit in changes)
        if rising:
            edges += 1
            for name, macro in macros.items():
                men, wen, ren = (value[macro["pins"][pin]] for pin in ("A_MEN", "A_WEN", "A_REN"))
                if men == "1" and wen == "1":
                    totals[name]["writes"] += 1
                elif men == "1" and ren == "1":
                    totals[name]["reads"] += 1
        for name, bit in changes:
            value[name] = bit
        changes.clear()

    for line in dump_file:
        if line.startswith("#"):
            settle()
        elif line[0] in "01xzXZ" and len(line) > 1:
            for name in codes.get(line[1:].strip(), ()):
                changes.append((name, line[0].lower()))
        elif line.startswith("$dumpvars") or line.startswith("$end") or line.startswith("$comment"):
            continue
    settle()
    if not edges:
        fail(f"{dump} has no rising edge of clk")
    return totals, edges


def main():
    netlist, dump, window, output = sys.argv[1:5]
    try:
        fields = open(window).read().split()
    except OSError as error:
        fail(f"cannot read {window}: {error}")
    if len(fields) < 2 or "beats" not in fields:
        fail(f"cannot read the output beats of {window}")
    beats = int(fields[fields.index("beats") + 1])
    if beats <= 0:
        fail(f"{window} counts no output beat")
    samples = beats * SAMPLES_PER_BEAT
    macros = macro_pins(netlist)
    totals, edges = count(dump, macros)
    with open(output, "w") as out:
        out.write("memory\tmacro\tcycles\tsamples\treads\twrites\tper_sample\tleast_per_sample\n")
        for name in sorted(macros):
            unit = name.split(".")[0]
            least = LEAST_PER_SAMPLE.get(unit)
            if least is None:
                fail(f"no least access count for the memories of {unit}")
            accesses = totals[name]["reads"] + totals[name]["writes"]
            out.write(f"{name}\t{macros[name]['type']}\t{edges}\t{samples}\t{totals[name]['reads']}\t"
                      f"{totals[name]['writes']}\t{accesses / samples:.4f}\t{least:.4f}\n")
    print(f"power_breakdown: {len(macros)} memories, {edges} cycles, {samples} output samples in {dump}")


if __name__ == "__main__":
    main()
