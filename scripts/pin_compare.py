#!/usr/bin/env python3
# ==============================================================
# pin_compare.py  West, east and south pins of two revisions
# ==============================================================

import argparse
import sys

from floorplan_check import side_of
from layout_db import Def, LayoutError

KEPT = ("west", "east", "south")


def pins_by_side(layout):
    found = {}
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = side_of(pin, layout.die)
        found[name] = (side, pin["layer"], pin["x"], pin["y"])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("narrow_def")
    args = parser.parse_args()
    try:
        base = pins_by_side(Def(args.base_def))
        narrow = pins_by_side(Def(args.narrow_def))
    except LayoutError as error:
        print(f"PINS FAIL cannot run: {error}")
        return 1
    compared = 0
    differ = []
    for name, place in sorted(base.items()):
        if place[0] not in KEPT:
            continue
        compared += 1
        if narrow.get(name) != place:
            differ.append(f"{name}: base {place}, narrow {narrow.get(name)}")
    extra = [name for name, place in narrow.items() if place[0] in KEPT and name not in base]
    differ += [f"{name}: only in the narrow revision" for name in extra]
    for line in differ[:20]:
        print(line)
    if compared == 0:
        print("PINS FAIL cannot run: no west, east or south pins in the base revision")
        return 1
    print(f"PINS {'PASS' if not differ else 'FAIL'} {compared} west, east and south pins compared, {len(differ)} differ")
    return 0 if not differ else 1


if __name__ == "__main__":
    sys.exit(main())
