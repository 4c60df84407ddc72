import mmap
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"FAIL power_ratio: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: vcd_window.py SIM_LOG WINDOW DUMP OUTPUT")
    log_path, window_path, dump_path, output_path = sys.argv[1:]

    # the bench must have passed on the netlist, or its activity means nothing
    try:
        log = open(log_path).read()
        window = open(window_path).read().split()
    except OSError as error:
        fail(f"cannot read {error.filename}")
    if not re.search(r"^BENCH PASS$", log, re.M):
        fail(f"the bench did not pass in {log_path}")
    fields = dict(zip(window[0::2], window[1::2]))
    try:
        start_ns = float(fields["start_ns"])
        end_ns = float(fields["end_ns"])
    except (KeyError, ValueError):
        fail(f"{window_path} has no window: {' '.join(window)}")
    if start_ns < 0 or end_ns <= start_ns:
        fail(f"{window_path} gives an empty window, {start_ns} to {end_ns} ns")

    # The dump starts at the window; it is cut at the window's end and closed there, so that the
    # reader's time span is the window.
    try:
        with open(dump_path, "rb") as dump, open(output_path, "wb") as output:
            text = mmap.mmap(dump.fileno(), 0, access=mmap.ACCESS_READ)
            match = re.search(rb"\$timescale\s+(\d+)\s*(\w+)", text[:4096])
            if not match or match.group(2).decode() not in UNITS:
                fail(f"{dump_path} has no timescale that can be read")
            end = round(end_ns / (int(match.group(1)) * UNITS[match.group(2).decode()]))
            cut = len(text)
            copied = 0
            for step in re.finditer(rb"^#(\d+)", text, re.M):
                if int(step.group(1)) > end:
                    cut = step.start()
                    break
                copied += 1
            output.write(memoryview(text)[:cut])
            output.write(f"#{end}\n".encode())
    except (OSError, ValueError) as error:
        fail(f"cannot cut {dump_path}: {error}")
    if not copied:
        fail(f"{dump_path} holds no values")
    print(f"window {fields.get('test', '?')}: {start_ns:.1f} to {end_ns:.1f} ns, {copied} time steps")


if __name__ == "__main__":
    main()
