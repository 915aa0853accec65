#!/usr/bin/env python3
# ==============================================================
# pin_table.py  Pin placement table from the final DEF
# ==============================================================

import argparse
import sys
from pathlib import Path

COLUMNS = ("pin", "direction", "use", "edge", "order", "layer",
           "x_um", "y_um", "width_um", "height_um")
EDGES = ("west", "north", "east", "south")


class DefError(Exception):
    pass


def pins_section(path):
    """Units, die box and the text of the PINS section, read up to its end."""
    units = die = None
    body = []
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    die = tuple(numbers[:4])
                elif words[:1] == ["PINS"]:
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            body.append(line)
        else:
            raise DefError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA line before PINS")
    return units, die, "".join(body)


def orient(rect, orientation):
    (x0, y0), (x1, y1) = rect
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }.get(orientation)
    if turn is None:
        raise DefError(f"unknown orientation {orientation}")
    xa, ya = turn(x0, y0)
    xb, yb = turn(x1, y1)
    return min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)


def read_pins(path):
    """Die box in database units, units, and one entry per pin shape."""
    units, die, body = pins_section(path)
    shapes = []
    for entry in body.split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        direction = use = None
        ports = [[]]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                direction = words[index + 1]
            elif word == "USE":
                use = words[index + 1]
            elif word == "PORT" and ports[-1]:
                ports.append([])
            elif word == "LAYER":
                layer = words[index + 1]
                numbers = []
                index += 2
                while len(numbers) < 4 and index < len(words):
                    if words[index].lstrip("-").isdigit():
                        numbers.append(int(words[index]))
                    index += 1
                if len(numbers) < 4:
                    raise DefError(f"pin {name}: short LAYER rectangle")
                ports[-1].append(("shape", layer, ((numbers[0], numbers[1]), (numbers[2], numbers[3]))))
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                ports[-1].append(("place", int(words[index + 2]), int(words[index + 3]), words[index + 5]))
                index += 6
                continue
            index += 1
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            if not places:
                raise DefError(f"pin {name}: a port without a placement")
            _, px, py, orientation = places[-1]
            for item in port:
                if item[0] != "shape":
                    continue
                x0, y0, x1, y1 = orient(item[2], orientation)
                shapes.append({"pin": name, "direction": direction or "", "use": use or "SIGNAL",
                               "layer": item[1], "box": (px + x0, py + y0, px + x1, py + y1)})
    if not shapes:
        raise DefError(f"{path}: no pin shapes")
    return units, die, shapes


def edge_of(box, die):
    x0, y0, x1, y1 = box
    left, bottom, right, top = die
    if x0 <= left:
        return "west"
    if x1 >= right:
        return "east"
    if y1 >= top:
        return "north"
    if y0 <= bottom:
        return "south"
    return "inside"


def rows(units, die, shapes):
    for shape in shapes:
        shape["edge"] = edge_of(shape["box"], die)

    # order along each edge: west and east from the south, north and south from the west
    for edge in EDGES:
        along = 1 if edge in ("west", "east") else 0
        on_edge = sorted((shape for shape in shapes if shape["edge"] == edge),
                         key=lambda shape: (shape["box"][along], shape["pin"]))
        for number, shape in enumerate(on_edge, 1):
            shape["order"] = number

    rank = {edge: position for position, edge in enumerate(EDGES + ("inside",))}
    shapes.sort(key=lambda shape: (rank[shape["edge"]], shape.get("order", 0), shape["pin"], shape["box"]))
    for shape in shapes:
        x0, y0, x1, y1 = shape["box"]
        yield (shape["pin"], shape["direction"], shape["use"], shape["edge"], str(shape.get("order", "")),
               shape["layer"], f"{x0 / units:.3f}", f"{y0 / units:.3f}",
               f"{(x1 - x0) / units:.3f}", f"{(y1 - y0) / units:.3f}")


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of a routed DEF as CSV.")
    parser.add_argument("def_path")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        units, die, shapes = read_pins(args.def_path)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"PIN TABLE FAIL {error}")
        return 1

    lines = [
        f"# generated by scripts/pin_table.py from {args.def_path}; do not edit",
        "# one row per pin shape; x_um and y_um are its lower-left corner, in um from the die's lower-left corner",
        "# order counts along the edge: west and east from the south, north and south from the west",
        ",".join(COLUMNS),
    ]
    lines += [",".join(row) for row in rows(units, die, shapes)]
    Path(args.output).write_text("\n".join(lines) + "\n")
    north = sum(1 for shape in shapes if shape["edge"] == "north")
    print(f"PIN TABLE {args.output}: {len(shapes)} shapes of {len({shape['pin'] for shape in shapes})} pins, "
          f"{north} on the north edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
