#!/usr/bin/env python3
"""Clock arrivals of the ten latest and ten earliest registers on the routed block's extraction, beside the
clock tree stage's estimates of the same pins, at the slow corner.

usage: clock_correlation.py TREE_ARRIVALS FINAL_ARRIVALS
"""
import sys


def fail(message):
    print(f"FAIL clock_correlation: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail(__doc__.strip().splitlines()[-1])
    estimates = {}
    try:
        for line in open(sys.argv[1]):
            pin, value = line.split()
            estimates[pin.replace("\\", "")] = float(value)
        final = []
        for line in open(sys.argv[2]):
            group, name, value = line.split()
            if group in ("registers", "free_registers", "gated_branches", "port_registers", "spare_flops"):
                final.append((float(value), name.replace("\\", ""), group))
    except (OSError, ValueError) as error:
        fail(str(error))
    if not estimates or not final:
        fail("no arrivals read")
    final.sort()
    rows = final[-10:][::-1] + final[:10]
    print(f"{'register':58} {'group':15} {'tree stage':>10} {'final':>8} {'error':>8}")
    errors = []
    for value, name, group in rows:
        pin = f"{name}/CLK"
        if pin not in estimates:
            fail(f"{pin} has no estimate from the clock tree stage")
        error = value - estimates[pin]
        errors.append(error)
        print(f"{name:58} {group:15} {estimates[pin]:10.3f} {value:8.3f} {error:+8.3f}")
    spread_tree = max(estimates[f"{name}/CLK"] for _, name, _ in final) - min(estimates[f"{name}/CLK"] for _, name, _ in final)
    print(f"spread of these registers: tree stage {max(estimates[f'{n}/CLK'] for _, n, _ in rows) - min(estimates[f'{n}/CLK'] for _, n, _ in rows):.3f} ns, "
          f"final {rows[0][0] - rows[-1][0]:.3f} ns; every register: tree stage {spread_tree:.3f} ns, final {final[-1][0] - final[0][0]:.3f} ns")
    by_estimate = sorted((estimates[f"{name}/CLK"], value, name) for value, name, _ in final)
    for label, entries in (("latest", by_estimate[-3:][::-1]), ("earliest", by_estimate[:3])):
        print(f"{label} at the tree stage: " + ", ".join(f"{name} {tree:.3f} -> {value:.3f}" for tree, value, name in entries))
    every = [value - estimates[f"{name}/CLK"] for value, name, _ in final if f"{name}/CLK" in estimates]
    mean = sum(every) / len(every)
    print(f"final minus tree stage over {len(every)} registers: mean {mean:+.3f} ns, "
          f"range {min(every):+.3f} to {max(every):+.3f} ns")


if __name__ == "__main__":
    main()
