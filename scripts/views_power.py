import csv
import hashlib
import sys

RUNS = {
    "workload": "full load",
    "idle": "idle",
    "quarter": "quarter rate",
}


def fail(message):
    print(f"FAIL views_power: {message}")
    sys.exit(1)


def figures(path):
    table = {}
    try:
        with open(path) as file:
            for row in csv.DictReader(file, delimiter="\t"):
                table[row["run"], row["group"]] = {key: float(row[key]) for key in ("internal", "switching", "leakage", "total")}
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    for run in RUNS:
        for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            if (run, group) not in table:
                fail(f"{path} has no {group} power of the {run} run")
    return table


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def window(path):
    try:
        fields = open(path).read().split()
        fields = dict(zip(fields[0::2], fields[1::2]))
        return float(fields["start_ns"]), float(fields["end_ns"])
    except (OSError, KeyError, ValueError):
        fail(f"cannot read the window of {path}")


def main():
    if len(sys.argv) != 9:
        fail("usage: views_power.py TYPICAL SLOW OUTPUT LAYOUT_RUN DEF SPEF NETLIST DUMP_FOLDER")
    typical_path, slow_path, output, layout_run, def_file, spef, netlist, dumps = sys.argv[1:]
    typical = figures(typical_path)
    slow = figures(slow_path)

    lines = [
        "Power of pierrot_fbd",
        "====================",
        "",
        f"The figures are those of layout run {layout_run} (DEF sha256 {digest(def_file)}, SPEF",
        f"{digest(spef)}, netlist {digest(netlist)}), with the activity of the power bench's runs on that",
        "netlist, each dumped over its window and read for every cell pin. Dynamic power is at the typical",
        "corner (1.2 V, 25 C) with the extracted parasitics. Leakage is at the slow corner (1.08 V, 125 C)",
        "with the same activity. Standard cells exclude the clock network, which holds the clock gates and",
        "the tree's buffers and inverters. Figures are in mW.",
        "",
        "============  ============================================  =========  =======  ========  =======  ==============  ============",
        "load          bench run, window                             standard   clock    memories  total    leakage slow,   leakage slow,",
        "                                                            cells      network                     standard cells  memories",
        "============  ============================================  =========  =======  ========  =======  ==============  ============",
    ]
    for run, load in RUNS.items():
        start, end = window(f"{dumps}/{run}.window")
        bench = f"test={run} seed=1, {start:.1f} to {end:.1f} ns"
        group = {name: typical[run, name]["total"] for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")}
        cells = group["Sequential"] + group["Combinational"] + group["Pad"]
        cell_leakage = slow[run, "Total"]["leakage"] - slow[run, "Macro"]["leakage"]
        memory_leakage = slow[run, "Macro"]["leakage"]
        lines.append(
            f"{load:<12}  {bench:<44}  {cells:>9.3f}  {group['Clock']:>7.3f}  {group['Macro']:>8.3f}  {group['Total']:>7.3f}"
            f"  {cell_leakage:>14.4f}  {memory_leakage:>12.4f}"
        )
    lines.append(lines[10])
    lines += [
        "",
        "The bench runs are the testbench's runs of the same name in the power bench of the project's",
        "measurements, with seed 1. A frame run is measured from its first output beat to its last, the",
        "idle run from 20 cycles after the release of reset to its end.",
        "",
    ]
    with open(output, "w") as file:
        file.write("\n".join(lines))
    print("\n".join(lines[10:15 + len(RUNS) - 1]))
    print(f"PASS views_power: {output}")


main()
