#!/usr/bin/env python3
# ==============================================================
# utilization.py  Placed utilization against its limit
# ==============================================================

import argparse
import re
import sys

from layout_db import Def, LayoutError, platform_lefs, read_lef_sizes

FILL = re.compile(r"^(FILLER|FILLERxp|DECAP)")


def utilization(layout, sizes):
    cells = macros = taps = 0.0
    missing = set()
    for name, item in layout.components.items():
        master = item["master"]
        if FILL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros += width * height
        elif master.startswith("TAPCELL"):
            taps += width * height
        else:
            cells += width * height
    if missing:
        raise LayoutError(f"masters without a LEF size: {', '.join(sorted(missing))}")
    x0, y0, x1, y1 = layout.core()
    core = (x1 - x0) * (y1 - y0)
    return {"core_um2": core, "cells_um2": cells, "taps_um2": taps, "macros_um2": macros,
            "utilization_pct": 100.0 * (cells + taps + macros) / core}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max", type=float, required=True, help="highest utilization allowed, percent")
    parser.add_argument("--min", type=float, default=0.0, help="lowest utilization expected, percent")
    args = parser.parse_args()
    try:
        sizes, _ = read_lef_sizes(platform_lefs())
        figures = utilization(Def(args.def_file), sizes)
    except LayoutError as error:
        print(f"UTILIZATION FAIL cannot run: {error}")
        return 1
    for key, value in figures.items():
        print(f"{key:18s} {value:12.2f}")
    ok = args.min <= figures["utilization_pct"] <= args.max
    print(f"UTILIZATION {'PASS' if ok else 'FAIL'} {figures['utilization_pct']:.2f}% "
          f"(allowed {args.min:.1f} to {args.max:.1f})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
