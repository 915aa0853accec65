#!/usr/bin/env python3
# ==============================================================
# floorplan_check.py  Placed layout against floorplan and scan targets
# ==============================================================

import argparse
import re
import sys
from pathlib import Path

from layout_db import Def, LayoutError, platform_lefs, read_lef_sizes
from utilization import utilization

UPRIGHT = {"N", "FN", "FS", "S"}
SIDES = [
    ("south", re.compile(r"^(clk|clk_phase|rst_n|cfg_rst_n|scan_en|test_mode|scan_in|scan_out)(\[|$)")),
    ("west", re.compile(r"^in_")),
    ("east", re.compile(r"^out_")),
    ("north", re.compile(r"^(cfg_|sts_)")),
]
SIGNAL_LAYERS = {f"M{number}" for number in range(1, 8)}


class Findings:
    def __init__(self):
        self.failed = []

    def item(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failed.append(name)


def side_of(pin, die, tolerance=0.5):
    x0, y0, x1, y1 = die
    if pin["x"] is None:
        return None
    if abs(pin["x"] - x0) <= tolerance:
        return "west"
    if abs(pin["x"] - x1) <= tolerance:
        return "east"
    if abs(pin["y"] - y1) <= tolerance:
        return "north"
    if abs(pin["y"] - y0) <= tolerance:
        return "south"
    return "inside"


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match[1]) if match else 0


def check_pins(layout, findings, keep_height):
    wrong = []
    unplaced = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        wanted = next((side for side, pattern in SIDES if pattern.match(name)), None)
        if wanted is None:
            wrong.append(f"{name} (no side assigned)")
        elif side_of(pin, layout.die) != wanted:
            wrong.append(f"{name} on {side_of(pin, layout.die)}, not {wanted}")
    findings.item("pins/placed", not unplaced, f"{len(unplaced)} unplaced" + (f": {unplaced[:5]}" if unplaced else ""))
    findings.item("pins/sides", not wrong, f"{len(wrong)} on a wrong side" + (f": {wrong[:5]}" if wrong else ""))

    for bus in ("in_tdata", "out_tdata", "in_tkeep", "out_tkeep"):
        bits = sorted((bit_of(name), pin["y"]) for name, pin in layout.pins.items() if name.startswith(bus + "["))
        ordered = all(a[1] < b[1] for a, b in zip(bits, bits[1:]))
        findings.item(f"pins/order/{bus}", bool(bits) and ordered, f"{len(bits)} bits, byte 0 south" if ordered else "bits out of order")

    if keep_height is not None:
        y_top = layout.die[1] + keep_height
        high = [name for name, pin in layout.pins.items() if side_of(pin, layout.die) in ("west", "east") and pin["y"] > y_top]
        findings.item("pins/narrow_height", not high, f"west and east pins below y = {y_top:.2f}" + (f", not {high[:5]}" if high else ""))

    layers = [f"{name} on {pin['layer']}" for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND") and pin["layer"] not in SIGNAL_LAYERS]
    findings.item("pins/layers", not layers, "signal pins on M1 to M7" + (f", not {layers[:5]}" if layers else ""))


def check_macros(layout, sizes, findings, halo):
    x0, y0, x1, y1 = layout.core()
    macros = {name: item for name, item in layout.components.items() if item["master"].startswith("fakeram")}
    counts = {}
    for item in macros.values():
        counts[item["master"]] = counts.get(item["master"], 0) + 1
    findings.item("macros/count", counts == {"fakeram_256x128": 8, "fakeram7_64x256": 4}, str(counts))
    bad_orient = [f"{name} {item['orient']}" for name, item in macros.items() if item["orient"] not in UPRIGHT]
    findings.item("macros/orientation", not bad_orient, "pins on a vertical edge" + (f", not {bad_orient}" if bad_orient else ""))
    unfixed = [name for name, item in macros.items() if item["status"] != "FIXED"]
    findings.item("macros/fixed", not unfixed, "every macro FIXED" + (f", not {unfixed}" if unfixed else ""))
    boxes = {}
    outside = []
    for name, item in macros.items():
        width, height = sizes[item["master"]]
        if item["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (item["x"], item["y"], item["x"] + width, item["y"] + height)
        boxes[name] = box
        if box[0] < x0 - 1e-3 or box[1] < y0 - 1e-3 or box[2] > x1 + 1e-3 or box[3] > y1 + 1e-3:
            outside.append(name)
    findings.item("macros/inside_core", not outside, "inside the core" + (f", not {outside}" if outside else ""))
    fold = {name: box for name, box in boxes.items() if macros[name]["master"] == "fakeram_256x128"}
    # The floorplan puts each macro's pins on the M4 tracks, so flush means
    # less than one M4 pitch (0.048 um) from the edge, where no row fits.
    track = 0.048
    flush = [name for name, box in fold.items()
             if not (-1e-3 <= box[1] - y0 < track) and not (-1e-3 <= y1 - box[3] < track)]
    findings.item("macros/fold_flush", not flush,
                  f"fold macros within {track} um of the south or north core edge" + (f", not {flush}" if flush else ""))
    grid = 1e-4
    overlaps = [f"{a}/{b}" for a in boxes for b in boxes if a < b and not (
        boxes[a][2] <= boxes[b][0] + grid or boxes[b][2] <= boxes[a][0] + grid
        or boxes[a][3] <= boxes[b][1] + grid or boxes[b][3] <= boxes[a][1] + grid)]
    findings.item("macros/overlap", not overlaps, "no overlap" + (f", not {overlaps}" if overlaps else ""))

    intruders = []
    for name, item in layout.components.items():
        if item["master"].startswith("fakeram") or item["x"] is None or item["master"] not in sizes:
            continue
        width, height = sizes[item["master"]]
        cx, cy = item["x"] + width / 2, item["y"] + height / 2
        for macro, box in boxes.items():
            if box[0] - halo < cx < box[2] + halo and box[1] - halo < cy < box[3] + halo:
                intruders.append(f"{name} at {macro}")
                break
    findings.item("macros/keepout", not intruders, f"no cell within {halo} um of a macro" + (f", not {intruders[:5]} ({len(intruders)})" if intruders else ""))


def check_scan(layout, findings, chains):
    flops = {name for name, item in layout.components.items() if re.match(r"^(SDF|DFF|SDFH)", item["master"])}
    plain = sorted(name for name in flops if not layout.components[name]["master"].startswith("SDF"))
    findings.item("scan/full", not plain, f"{len(flops)} flip-flops, all scan" + (f"; plain: {plain[:5]} ({len(plain)})" if plain else ""))
    by_pin = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            by_pin[(inst, pin)] = net
    repeaters = {name for name, item in layout.components.items() if re.match(r"^(BUF|HB)", item["master"])}
    inverters = {name for name, item in layout.components.items() if item["master"].startswith(("INV", "CKINV"))}

    # scan inputs reached from a net, through buffers and inverter pairs;
    # hold repair strings up to a few dozen buffers on a scan input
    def scan_sinks(net, depth=0):
        found = []
        for inst, pin in layout.nets.get(net, []):
            if pin == "SI" and inst in flops:
                found.append(inst)
            elif depth < 64 and pin == "A" and (inst in repeaters or inst in inverters):
                found += scan_sinks(by_pin.get((inst, "Y")), depth + 1)
        return found

    def reaches_port(net, port, depth=0):
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN" and pin == port:
                return True
            if depth < 64 and pin == "A" and (inst in repeaters or inst in inverters):
                if reaches_port(by_pin.get((inst, "Y")), port, depth + 1):
                    return True
        return False

    si_on_net = {net: scan_sinks(net) for net in layout.nets}
    lengths = []
    seen = set()
    broken = []
    ends = []
    for index in range(chains):
        net = by_pin.get(("PIN", f"scan_in[{index}]"))
        length = 0
        last = None
        while net is not None:
            sinks = si_on_net.get(net, [])
            if not sinks and reaches_port(net, f"scan_out[{index}]"):
                break
            if len(sinks) != 1:
                broken.append(f"chain {index} at net {net}: {len(sinks)} scan inputs")
                net = None
                break
            flop = sinks[0]
            if flop in seen:
                broken.append(f"chain {index} loops at {flop}")
                net = None
                break
            seen.add(flop)
            length += 1
            last = flop
            net = by_pin.get((flop, "QN")) or by_pin.get((flop, "Q"))
        if net is None:
            broken.append(f"chain {index} does not reach scan_out[{index}]")
        lengths.append(length)
        if last and re.search(r"u_sync.*(stage_?0|first|\[0\])", last):
            ends.append(f"chain {index} ends on {last}")
    findings.item("scan/chains", not broken, f"{chains} chains traced" + (f"; {broken[:4]}" if broken else ""))
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    findings.item("scan/balance", balanced, f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
    missing = len(flops) - len(seen)
    findings.item("scan/coverage", missing == 0, f"{len(seen)} of {len(flops)} flip-flops on a chain")
    findings.item("scan/ends", not ends, "no chain ends on a synchronizer's first stage" + (f"; {ends}" if ends else ""))


def check_settings(config, findings):
    text = Path(config).read_text() if Path(config).is_file() else ""
    findings.item("settings/config", bool(text), f"{config} read")
    top = re.search(r"^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", text, re.M)
    bottom = re.search(r"^\s*export\s+MIN_ROUTING_LAYER\s*\??=\s*(\S+)", text, re.M)
    findings.item("settings/top_layer", bool(top) and top[1] == "M7", f"MAX_ROUTING_LAYER {top[1] if top else 'unset'}")
    findings.item("settings/bottom_layer", bool(bottom) and bottom[1] in ("M1", "M2"), f"MIN_ROUTING_LAYER {bottom[1] if bottom else 'unset'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--util-max", type=float, required=True)
    parser.add_argument("--util-min", type=float, default=0.0)
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--no-scan", action="store_true", help="before stitching: scan is not judged, and says so")
    parser.add_argument("--keep-height", type=float, default=None, help="height above the die bottom that west and east pins stay under")
    args = parser.parse_args()
    findings = Findings()
    try:
        layout = Def(args.def_file)
        sizes, _ = read_lef_sizes(platform_lefs())
        figures = utilization(layout, sizes)
        ok = args.util_min <= figures["utilization_pct"] <= args.util_max
        findings.item("utilization", ok, f"{figures['utilization_pct']:.2f}% (allowed {args.util_min:.1f} to {args.util_max:.1f})")
        check_pins(layout, findings, args.keep_height)
        check_macros(layout, sizes, findings, args.halo)
        if args.no_scan:
            print("SKIPPED scan: chains are not stitched at this stage")
        else:
            check_scan(layout, findings, args.chains)
        check_settings(args.config, findings)
    except (LayoutError, OSError, KeyError, ValueError) as error:
        print(f"FLOORPLAN FAIL cannot run: {error}")
        return 1
    verdict = "PASS" if not findings.failed else "FAIL"
    print(f"FLOORPLAN {verdict}" + (f" ({', '.join(findings.failed)})" if findings.failed else ""))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
