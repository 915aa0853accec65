#!/usr/bin/env python3
# ==============================================================
# cell_tally.py  Standard-cell area of a netlist by origin
# ==============================================================
"""Sum a gate-level netlist's standard-cell area by where each cell came from.

Cells are grouped by the start of their instance name: RTL cells carry
their module path (u_...) or synthesis's own names at the top level
(_N_); the layout's cells carry the prefix of the step that added them
(rebuffer, hold, clkbuf_, clkbuf_leaf_, input, output, load_slew,
remap, ...). Fill, taps and decap cells are left out, as are macros.
Areas come from the LEF SIZE of each cell.

Exits 1 if a cell of the netlist has no size in the LEF files, or if
no cell was counted.
"""

import argparse
import re
import sys
from collections import Counter

SKIP = ("FILLER", "TAPCELL", "DECAP")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def lef_areas(paths):
    areas, blocks = {}, set()
    for path in paths:
        macro = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*CLASS\s+BLOCK", line)
            if found and macro:
                blocks.add(macro)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                areas[macro] = float(found.group(1)) * float(found.group(2))
    return areas, blocks


def origin(instance):
    name = instance.lstrip("\\")
    if name.startswith("u_") or re.match(r"_\d+_", name):
        return "rtl"
    prefix = re.match(r"[A-Za-z_]*[A-Za-z]", name)
    return prefix.group(0).rstrip("_") if prefix else "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reference", type=float, help="area to measure growth against, um2")
    args = parser.parse_args()

    areas, blocks = lef_areas(args.lef)
    area, count, unknown = Counter(), Counter(), Counter()
    for cell, instance in INSTANCE.findall(open(args.netlist).read()):
        if cell in KEYWORDS or cell in blocks or cell.startswith(SKIP):
            continue
        if cell not in areas:
            unknown[cell] += 1
            continue
        group = origin(instance)
        area[group] += areas[cell]
        count[group] += 1
    if unknown:
        print(f"FAIL cells without a LEF size: {dict(unknown.most_common(5))}")
        return 1
    if not count:
        print("FAIL no standard cell counted")
        return 1
    total = sum(area.values())
    print(f"{'origin':14s} {'cells':>8s} {'area um2':>10s}")
    for group, value in area.most_common():
        print(f"{group:14s} {count[group]:8d} {value:10.1f}")
    print(f"{'total':14s} {sum(count.values()):8d} {total:10.1f}")
    if args.reference:
        print(f"growth over {args.reference:.1f} um2: {100.0 * (total / args.reference - 1.0):.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
