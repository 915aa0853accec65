#!/usr/bin/env python3
# ==============================================================
# eco_map.py  Release nets of a change found in a routed netlist
# ==============================================================

import argparse
import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_compare import HELD, Prover, write_tcl  # noqa: E402
from eco_netlist import Netlist, NetlistError, Simulator, read_functions  # noqa: E402


def port_buffer_output(routed, port):
    """Logic meets an input port through its own buffer, behind any delay
    cells that hold repair put on the port's net."""
    net = port
    buffered = False
    while True:
        loads = routed.loads.get(net, [])
        if len(loads) != 1 or not routed.cells[loads[0][0]].startswith(("BUF", "HB")):
            break
        buffered = buffered or routed.cells[loads[0][0]].startswith("BUF")
        net = routed.pins[loads[0][0]]["Y"]
    if not buffered:
        raise NetlistError(f"input port {port} has no buffer of its own in the routed netlist")
    return net


def main():
    parser = argparse.ArgumentParser(description="release nets of a patch in a routed netlist")
    parser.add_argument("--patch", required=True, help="the patch of scripts/eco_compare.py")
    parser.add_argument("--routed", required=True, help="the routed netlist of one revision")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    random.seed(args.seed)
    patch = json.loads(Path(args.patch).read_text())
    functions = read_functions(args.lib)
    old = Netlist(patch["old"])
    routed = Netlist(args.routed)
    leaves = {}
    simulate = {"o": Simulator(old, functions, leaves, args.width, HELD),
                "r": Simulator(routed, functions, leaves, args.width, HELD)}
    prover = Prover({"o": old, "r": routed}, functions)

    used = set()
    for cell in patch["cells"].values():
        for reference in cell["pins"].values():
            if "old" in reference:
                used.add(reference["old"])
    for item in patch["rewired"]:
        if "old" in item["net"]:
            used.add(item["net"]["old"])

    # the net on the same driver pin, where the layout kept the cell
    found = {}
    pending = []
    for net in sorted(used):
        candidate = None
        if net in old.inputs:
            candidate = port_buffer_output(routed, net)
        elif net in old.driver:
            instance, pin = old.driver[net]
            if instance in routed.pins and pin in routed.pins[instance]:
                candidate = routed.pins[instance][pin]
        if candidate is not None:
            pending.append((net, candidate, "driver"))
        else:
            pending.append((net, None, "value"))

    # otherwise a routed net of the same value, the root of its buffers
    by_value = {}
    if any(how == "value" for _, _, how in pending):
        for net in sorted(routed.driver):
            instance = routed.driver[net][0]
            if routed.cells[instance].startswith("BUF"):
                continue
            by_value.setdefault(simulate["r"].value(net), []).append(net)
    pairs = []
    owners = []
    for net, candidate, how in pending:
        if how == "driver":
            pairs.append((("o", net), ("r", candidate)))
            owners.append((net, candidate, how))
        else:
            for other in by_value.get(simulate["o"].value(net), [])[:6]:
                pairs.append((("o", net), ("r", other)))
                owners.append((net, other, how))
    answers = prover.differ(pairs)
    for (net, candidate, how), differs in zip(owners, answers):
        if not differs and net not in found:
            found[net] = (candidate, how)
    missing = sorted(used - set(found))
    if missing:
        raise NetlistError(f"{len(missing)} release nets not found in the routed netlist: {missing[:8]}")

    mapped = dict(patch)
    mapped["routed"] = args.routed
    drivers = {}
    for net, (routed_net, how) in found.items():
        drivers[net] = routed_net
    write_tcl(args.tcl, routed, mapped, drivers)
    lines = [f"routed netlist {args.routed}",
             f"release nets   {len(used)}, {sum(1 for _, how in found.values() if how == 'driver')} on the same "
             f"driver, {sum(1 for _, how in found.values() if how == 'value')} found by value, all proved equal"]
    for net, (routed_net, how) in sorted(found.items()):
        if how == "value" or routed_net != net:
            lines.append(f"  {net:32s} {routed_net:40s} {how}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:2]))


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
