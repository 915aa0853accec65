#!/usr/bin/env python3
# ==============================================================
# views_check.py  Hand-off views against the routed DEF
# ==============================================================
"""Check the block's LEF abstract and Liberty views against its DEF.

LEF: one macro of the design's name and the die's size, every DEF pin
and no other, signal pins on M4 to M7, supplies marked as power and
ground. Liberty: one cell of the design's name, every DEF signal pin and
no other, clk as the clock, each input but those named as unchecked with a
timing check against clk, and each output with a clk arc unless the
sign-off configuration allows it to be constant. With views from slow to
fast, every clock-to-output delay of each view must be below the one
before, as it would not be if a faster view had taken a slower corner's
delays.

Prints one PASS or FAIL line per item and a VIEWS PASS or VIEWS FAIL line;
exits 1 on any failure or on a file that can't be read or parsed.
"""

import argparse
import re
import sys
import tomllib

SIGNAL_LAYERS = {"M4", "M5", "M6", "M7"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def fail_exit(message):
    print(f"FAIL {message}")
    print("VIEWS FAIL")
    sys.exit(1)


def read_def(path):
    """Design name, die size in um and pins {name: use} of a DEF."""
    text = open(path).read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and section):
        fail_exit(f"def: {path} lacks DESIGN, UNITS, DIEAREA or PINS")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    pins = {}
    for entry in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?)(?=^\s*-\s|\Z)", section.group(2), re.M | re.S):
        use = re.search(r"\+\s+USE\s+(\w+)", entry.group(2))
        pins[entry.group(1)] = use.group(1) if use else "SIGNAL"
    if len(pins) != int(section.group(1)):
        fail_exit(f"def: PINS says {section.group(1)}, {len(pins)} parsed")
    return design.group(1), ((x1 - x0) / dbu, (y1 - y0) / dbu), pins


def check_lef(path, design, size, pins, results):
    text = open(path).read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    results.append((macros == [design], f"lef/macro: {macros} against {design}"))
    body = re.search(rf"^\s*MACRO\s+{re.escape(design)}\s*$(.*?)^\s*END\s+{re.escape(design)}\s*$",
                     text, re.M | re.S)
    if not body:
        results.append((False, f"lef/macro: no body for {design}"))
        return
    body = body.group(1)
    got = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    same = bool(got) and abs(float(got.group(1)) - size[0]) < 1e-3 and abs(float(got.group(2)) - size[1]) < 1e-3
    results.append((same, f"lef/size: {got.groups() if got else None} against die {size[0]:.3f} x {size[1]:.3f}"))
    lef_pins = {}
    for entry in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", entry.group(2))
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", entry.group(2)))
        lef_pins[entry.group(1)] = (use.group(1) if use else "SIGNAL", layers)
    missing = sorted(set(pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(pins))
    results.append((not missing and not extra,
                    f"lef/pins: {len(lef_pins)} of {len(pins)}; missing {missing[:5]}, extra {extra[:5]}"))
    bad_layer = sorted(name for name, (use, layers) in lef_pins.items()
                       if name not in SUPPLIES and (not layers or not layers <= SIGNAL_LAYERS))
    results.append((not bad_layer, f"lef/layers: signal pins off M4 to M7: {bad_layer[:5]}"))
    for name, use in SUPPLIES.items():
        got_use = lef_pins.get(name, ("none", set()))[0]
        results.append((got_use == use, f"lef/{name}: USE {got_use} against {use}"))


def liberty_groups(text, kind):
    """(name, body) of each group of this kind, by brace matching."""
    groups = []
    for match in re.finditer(rf'\b{kind}\s*\(\s*"?([^")]*)"?\s*\)\s*\{{', text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if depth:
            fail_exit(f"lib: unbalanced braces in {kind} {match.group(1)}")
        groups.append((match.group(1), text[match.end():index - 1]))
    return groups


def read_liberty(path, design):
    text = open(path).read()
    library = re.search(r'^\s*library\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    cells = liberty_groups(text, "cell")
    if not library or [name for name, _ in cells] != [design]:
        fail_exit(f"lib: {path} holds cells {[name for name, _ in cells]}, not one {design}")
    pins = {}
    for name, body in liberty_groups(cells[0][1], "pin"):
        arcs = []
        for _, timing in liberty_groups(body, "timing"):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            rise = re.search(r'cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-\d.]+)', timing)
            arcs.append((related.group(1) if related else "",
                         kind.group(1) if kind else "combinational",
                         float(rise.group(1)) if rise else None))
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = {"direction": direction.group(1) if direction else "",
                      "clock": re.search(r"clock\s*:\s*true", body) is not None,
                      "arcs": arcs}
    return library.group(1), pins


def constant_outputs(config):
    """Ports that the sign-off configuration allows to be constant."""
    with open(config, "rb") as handle:
        entries = tomllib.load(handle).get("allow", [])
    return {name for entry in entries if entry.get("what") == "constant_output"
            for name in entry.get("names", [])}


def check_liberty(path, design, def_pins, constants, results):
    library, pins = read_liberty(path, design)
    signals = {name for name, use in def_pins.items() if use == "SIGNAL"}
    missing = sorted(signals - set(pins))
    extra = sorted(set(pins) - signals)
    results.append((not missing and not extra,
                    f"lib/{library}/pins: {len(pins)} of {len(signals)}; missing {missing[:5]}, extra {extra[:5]}"))
    results.append((pins.get("clk", {}).get("clock", False), f"lib/{library}/clock: clk marked as clock"))
    no_check = sorted(name for name, pin in pins.items()
                      if pin["direction"] == "input" and not pin["clock"]
                      and not any(related == "clk" for related, _, _ in pin["arcs"]))
    no_arc = sorted(name for name, pin in pins.items()
                    if pin["direction"] == "output" and name.split("[")[0] not in constants
                    and not any(related == "clk" and kind == "rising_edge" for related, kind, _ in pin["arcs"]))
    results.append((not no_arc, f"lib/{library}/outputs: without a clk arc: {len(no_arc)} {no_arc[:5]}"))
    return library, pins, no_check


def clock_to_output(pins):
    return {name: min(delay for related, kind, delay in pin["arcs"]
                      if related == "clk" and kind == "rising_edge" and delay is not None)
            for name, pin in pins.items()
            if any(related == "clk" and kind == "rising_edge" and delay is not None
                   for related, kind, delay in pin["arcs"])}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="views from the slowest corner to the fastest")
    parser.add_argument("--config", required=True,
                        help="sign-off configuration; its constant outputs need no clk arc")
    parser.add_argument("--unchecked", nargs="*", default=[],
                        help="inputs that may have no check against clk")
    args = parser.parse_args()

    try:
        constants = constant_outputs(args.config)
        design, size, def_pins = read_def(args.def_path)
        results = []
        check_lef(args.lef, design, size, def_pins, results)
        views = [check_liberty(path, design, def_pins, constants, results) for path in args.lib]
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail_exit(f"read: {error}")

    # Only the inputs named as unchecked (the test pins, which the
    # functional mode holds by case analysis) may lack a check against clk.
    for library, _, no_check in views:
        unexpected = sorted(set(no_check) - set(args.unchecked))
        results.append((not unexpected,
                        f"lib/{library}/inputs: without a clk check: {no_check[:8]}; "
                        f"not named as unchecked: {unexpected[:5]}"))
    for (slow_name, slow_pins, _), (fast_name, fast_pins, _) in zip(views, views[1:]):
        slow, fast = clock_to_output(slow_pins), clock_to_output(fast_pins)
        common = sorted(set(slow) & set(fast))
        not_faster = [name for name in common if not fast[name] < slow[name]]
        results.append((bool(common) and not not_faster,
                        f"lib/corners: {fast_name} clock-to-output below {slow_name} on "
                        f"{len(common) - len(not_faster)} of {len(common)} outputs; not below: {not_faster[:5]}"))

    for passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {text}")
    failed = [text for passed, text in results if not passed]
    print("VIEWS FAIL" if failed else f"VIEWS PASS {len(results)} items")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
