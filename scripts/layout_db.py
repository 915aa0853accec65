# ==============================================================
# layout_db.py  DEF and LEF reader for the project's checks
# ==============================================================

import gzip
import os
import re
from pathlib import Path


class LayoutError(Exception):
    pass


def _text(path):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"missing file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def platform_lefs():
    root = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    found = sorted(root.glob("*.lef"))
    if not found:
        raise LayoutError(f"no LEF files under {root}")
    return found


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        text = _text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            body = match[2]
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z]+(?:\s+[A-Z]+)?)", body)
            if size:
                sizes[match[1]] = (float(size[1]), float(size[2]))
                classes[match[1]] = kind[1] if kind else ""
    if not sizes:
        raise LayoutError("no MACRO sizes in the LEF files")
    return sizes, classes


class Def:
    def __init__(self, path):
        text = _text(path)
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        if not units:
            raise LayoutError(f"{path}: no UNITS line")
        self.dbu = int(units[1])
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not die:
            raise LayoutError(f"{path}: no DIEAREA")
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = [(match[1], int(match[2]) / self.dbu, int(match[3]) / self.dbu, match[4],
                      int(match[5]), int(match[7]) / self.dbu)
                     for match in re.finditer(r"^ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+\d+", text, re.M)]
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.nets = self._nets(self._section(text, "NETS"))
        self.text = text

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        if not match:
            raise LayoutError(f"no {name} section")
        return match[2]

    def _components(self, body):
        found = {}
        for entry in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match[3])
            found[match[1].replace("\\", "")] = {
                "master": match[2],
                "status": place[1] if place else "UNPLACED",
                "x": int(place[2]) / self.dbu if place else None,
                "y": int(place[3]) / self.dbu if place else None,
                "orient": place[4] if place else None,
            }
        return found

    def _pins(self, body):
        found = {}
        for entry in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            rest = match[2]
            layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            use = re.search(r"\+\s+USE\s+(\S+)", rest)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
            found[match[1].replace("\\", "")] = {
                "layer": layer[1] if layer else None,
                "x": int(place[2]) / self.dbu if place else None,
                "y": int(place[3]) / self.dbu if place else None,
                "use": use[1] if use else "SIGNAL",
                "direction": direction[1] if direction else None,
            }
        return found

    def _nets(self, body):
        found = {}
        for entry in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            head = match[2].split("+")[0]
            found[match[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        return found

    def core(self):
        if not self.rows:
            raise LayoutError("no ROW lines, so no core area")
        xs, ys = [], []
        for _, x, y, _, count, step in self.rows:
            xs += [x, x + count * step]
            ys.append(y)
        height = min(b - a for a, b in zip(sorted(set(ys)), sorted(set(ys))[1:])) if len(set(ys)) > 1 else 0.27
        return (min(xs), min(ys), max(xs), max(ys) + height)
