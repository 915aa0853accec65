#!/usr/bin/env python3
# ==============================================================
# handoff_check.py  Hand-off package files and pins
# ==============================================================
"""Check one revision's hand-off package.

Files: every file that the package must hold is there and not empty,
every file of the manifest has its size and sum, and every file is in
the manifest. Pins: the LEF abstract, the final DEF and the pin table
hold the same pins, with the same direction and the same shapes (layer
and rectangle, to the database unit), and the table's order along each
edge follows the positions.

Prints one PASS or FAIL line per item and HANDOFF PASS or HANDOFF FAIL;
exits 1 on any failure or on a file that can't be read.
"""

import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

from pin_table import DefError, read_pins

TOP = "oncilla_utx"
RAILS = ("VDD", "VSS")


def required(modes, corners):
    names = [f"{TOP}.gds", f"{TOP}.v", f"{TOP}.lef", f"{TOP}.spef", f"{TOP}_pins.csv", "manifest.txt",
             "reports/summary.txt"]
    names += [f"{TOP}_{corner}.lib" for corner in ("slow", "typical", "fast")]
    names += [f"{TOP}_{mode}.sdc" for mode in modes]
    for mode in modes:
        for corner in corners:
            names += [f"reports/timing/{mode}_{corner}_setup.rpt", f"reports/timing/{mode}_{corner}_hold.rpt",
                      f"reports/ports/{mode}_{corner}_budgets.sdc"]
    names += [f"reports/ir/{rail}.txt" for rail in RAILS]
    return names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_files(package, modes, corners, results):
    absent = [name for name in required(modes, corners)
              if not (package / name).is_file() or (package / name).stat().st_size == 0]
    results.append((not absent, f"files: missing or empty: {absent[:8]}"))

    manifest = package / "manifest.txt"
    if not manifest.is_file():
        results.append((False, "manifest: no manifest.txt"))
        return
    listed = {}
    for line in manifest.read_text().splitlines()[1:]:
        words = line.split(None, 4)
        if line.startswith("#") or words[:1] == ["file"]:
            continue
        if len(words) < 4 or not re.fullmatch(r"[0-9a-f]{64}", words[2]):
            results.append((False, f"manifest: unreadable row {line[:60]!r}"))
            return
        listed[words[0]] = (int(words[1]), words[2])
    present = {path.relative_to(package).as_posix() for path in package.rglob("*")
               if path.is_file() and path.name != "manifest.txt"}
    unlisted = sorted(present - set(listed))
    gone = sorted(set(listed) - present)
    results.append((not unlisted and not gone, f"manifest: {len(listed)} files listed; "
                    f"not listed {unlisted[:5]}, listed but absent {gone[:5]}"))
    wrong = [name for name in sorted(present & set(listed))
             if (package / name).stat().st_size != listed[name][0] or sha256(package / name) != listed[name][1]]
    results.append((not wrong, f"manifest: size or sha256 differs for {wrong[:5]}"))


def lef_pins(path):
    """{pin: (direction, {(layer, box)})} of the LEF macro, boxes in database units."""
    text = path.read_text()
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    scale = int(units.group(1)) if units else 1000
    pins = {}
    for entry in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", entry.group(2))
        shapes = set()
        layer = None
        for statement in entry.group(2).split(";"):
            words = statement.split()
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
            elif "RECT" in words:
                numbers = words[words.index("RECT") + 1:][-4:]
                box = tuple(round(float(value) * scale) for value in numbers)
                shapes.add((layer, box))
        pins[entry.group(1).replace("\\", "")] = (direction.group(1) if direction else "", shapes)
    return pins


def def_pins(path):
    units, _, shapes = read_pins(path)
    pins = {}
    for shape in shapes:
        direction, found = pins.setdefault(shape["pin"], (shape["direction"], set()))
        found.add((shape["layer"], shape["box"]))
    return units, pins


def table_pins(path, scale):
    pins = {}
    edges = {}
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    for row in csv.DictReader(lines):
        x, y = round(float(row["x_um"]) * scale), round(float(row["y_um"]) * scale)
        width, height = round(float(row["width_um"]) * scale), round(float(row["height_um"]) * scale)
        direction, found = pins.setdefault(row["pin"], (row["direction"], set()))
        found.add((row["layer"], (x, y, x + width, y + height)))
        if row["order"]:
            edges.setdefault(row["edge"], []).append((int(row["order"]), x, y, row["pin"]))
    return pins, edges


def compare(name_a, pins_a, name_b, pins_b, results):
    missing = sorted(set(pins_a) - set(pins_b))
    extra = sorted(set(pins_b) - set(pins_a))
    results.append((not missing and not extra,
                    f"pins/{name_a}-{name_b}/names: {len(pins_a)} and {len(pins_b)}; "
                    f"only in {name_a} {missing[:5]}, only in {name_b} {extra[:5]}"))
    common = sorted(set(pins_a) & set(pins_b))
    direction = [name for name in common if pins_a[name][0].upper() != pins_b[name][0].upper()]
    results.append((not direction, f"pins/{name_a}-{name_b}/direction: {len(direction)} differ {direction[:5]}"))
    layer = [name for name in common
             if {shape[0] for shape in pins_a[name][1]} != {shape[0] for shape in pins_b[name][1]}]
    results.append((not layer, f"pins/{name_a}-{name_b}/layer: {len(layer)} differ {layer[:5]}"))
    shapes = [name for name in common if name not in layer and pins_a[name][1] != pins_b[name][1]]
    results.append((not shapes, f"pins/{name_a}-{name_b}/position: {len(shapes)} differ {shapes[:5]}"))


def check_order(edges, results):
    unordered = []
    for edge, entries in sorted(edges.items()):
        along = 2 if edge in ("west", "east") else 1
        entries.sort()
        numbers = [entry[0] for entry in entries]
        places = [entry[along] for entry in entries]
        if numbers != list(range(1, len(entries) + 1)) or places != sorted(places):
            unordered.append(edge)
    results.append((bool(edges) and not unordered,
                    f"pins/table/order: edges {sorted(edges)}; out of order {unordered}"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("package", type=Path)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    results = []
    try:
        if not args.package.is_dir():
            raise OSError(f"no package folder {args.package}")
        check_files(args.package, args.modes, args.corners, results)
        units, from_def = def_pins(args.def_path)
        from_lef = lef_pins(args.package / f"{TOP}.lef")
        from_table, edges = table_pins(args.package / f"{TOP}_pins.csv", units)
        compare("lef", from_lef, "def", from_def, results)
        compare("table", from_table, "def", from_def, results)
        check_order(edges, results)
    except (OSError, DefError, KeyError, ValueError) as error:
        results.append((False, f"read: {error}"))

    for passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {text}")
    failed = [text for passed, text in results if not passed]
    print("HANDOFF FAIL" if failed else f"HANDOFF PASS {len(results)} items")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
