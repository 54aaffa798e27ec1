#!/usr/bin/env python3
"""Clock insertion at SS and FF side by side, with the FF/SS ratio.

Reads the CLOCK_RATIO lines of scripts/clock_ratio.tcl's slow and fast
logs and prints a reStructuredText table.
"""

import re
import sys


def read(path):
    found = {}
    done = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("CLOCK_RATIO done"):
                done = True
                continue
            match = re.match(r"CLOCK_RATIO (\S+) (\S+) (\S+) (\d+)", line)
            if match:
                group, clock, value, count = match.groups()
                found[(group, clock)] = (None if value == "-" else float(value), int(count))
    if not done:
        sys.exit(f"FAIL clock_ratio {path} did not finish")
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: clock_ratio.py SLOW_LOG FAST_LOG MODEL_RATIO")
    slow = read(sys.argv[1])
    fast = read(sys.argv[2])
    model = float(sys.argv[3])
    rows = []
    for key in slow:
        if key not in fast or slow[key][0] is None or fast[key][0] is None:
            continue
        ratio = fast[key][0] / slow[key][0]
        rows.append((key[0], key[1], str(slow[key][1]), f"{slow[key][0]:.1f}", f"{fast[key][0]:.1f}",
                     f"{ratio:.3f}", f"{ratio - model:+.3f}"))
    header = ("sinks", "clock", "count", "SS ps", "FF ps", "FF/SS", "against model")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
