#!/usr/bin/env python3
# ==============================================================
# eco_picture.py  Picture of the cells of a layout change
# ==============================================================

import argparse
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_db import Def, LayoutError, platform_lefs, read_lef_sizes  # noqa: E402

OLD = (96, 96, 96)
NEW = (230, 40, 40)
HOLD = (250, 200, 40)
MACRO = (60, 120, 60)
EMPTY = (16, 16, 16)


def changed(name):
    return "eco1_" in name or name.startswith(("u_counters.extra_passes", "u_counters.event_q[5]"))


def main():
    parser = argparse.ArgumentParser(description="picture of the cells of a layout change")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels a micron")
    parser.add_argument("--margin", type=float, default=5.0, help="microns round the change")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(platform_lefs())
    layout = Def(args.def_file)
    cells = []
    for name, component in layout.components.items():
        if component["x"] is None or component["master"] not in sizes:
            continue
        if classes.get(component["master"], "").startswith("CORE SPACER") or "WELLTAP" in classes.get(component["master"], ""):
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, component["x"], component["y"], width, height, component["master"]))

    # the region: new cells but the delay cells at the ports
    region = [cell for cell in cells if changed(cell[0]) and "eco1_hold" not in cell[0]]
    if not region:
        print(f"FAIL: no cell of the change in {args.def_file}")
        return 1
    x0 = min(cell[1] for cell in region) - args.margin
    y0 = min(cell[2] for cell in region) - args.margin
    x1 = max(cell[1] + cell[3] for cell in region) + args.margin
    y1 = max(cell[2] + cell[4] for cell in region) + args.margin
    width = int((x1 - x0) * args.scale)
    height = int((y1 - y0) * args.scale)
    pixels = [[EMPTY] * width for _ in range(height)]

    def paint(cell, colour):
        left = int((cell[1] - x0) * args.scale)
        bottom = int((cell[2] - y0) * args.scale)
        right = int((cell[1] + cell[3] - x0) * args.scale)
        top = int((cell[2] + cell[4] - y0) * args.scale)
        for row in range(max(bottom, 0), min(top, height)):
            line = pixels[height - 1 - row]
            for column in range(max(left, 0), min(right - 1, width)):
                line[column] = colour

    new_count = 0
    for cell in cells:
        if cell[1] > x1 or cell[2] > y1 or cell[1] + cell[3] < x0 or cell[2] + cell[4] < y0:
            continue
        if changed(cell[0]):
            continue
        paint(cell, MACRO if classes.get(cell[5], "").startswith("BLOCK") else OLD)
    for cell in cells:
        if changed(cell[0]):
            paint(cell, HOLD if "eco1_hold" in cell[0] else NEW)
            new_count += 1

    raster = Path(args.out).with_suffix(".ppm")
    with open(raster, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        for line in pixels:
            handle.write(bytes(value for pixel in line for value in pixel))
    subprocess.run(["convert", str(raster), "-colors", "64", args.out], check=True)
    raster.unlink()
    print(f"region {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um, {new_count} cells of the change, picture {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LayoutError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
