#!/usr/bin/env python3
# ==============================================================
# eco_compare.py  Register compare and cones of a functional change
# ==============================================================

import argparse
import json
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import Netlist, NetlistError, Simulator, read_functions, register_name  # noqa: E402

HELD = {"scan_en": 0, "test_mode": 0}
CANDIDATES = 6


# --------------------------------------------------------------
# Net kinds
# --------------------------------------------------------------

def describe(netlist, net):
    if net in ("1'b0", "1'h0"):
        return ("const", 0)
    if net in ("1'b1", "1'h1"):
        return ("const", 1)
    if net in HELD:
        return ("const", HELD[net])
    if net in netlist.assigns:
        return describe(netlist, netlist.assigns[net])
    if net not in netlist.driver:
        if net in netlist.inputs:
            return ("leaf", ("port", net), False)
        return ("const", 0)
    instance, pin = netlist.driver[net]
    if netlist.is_register(instance):
        return ("leaf", ("register", register_name(instance)), pin == "QN")
    return ("gate", instance, pin)


# --------------------------------------------------------------
# Proofs with an SMT solver
# --------------------------------------------------------------

def smt_expression(text, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            value = disjunction()
            take()
            return value
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return inputs[token]

    def conjunction():
        terms = [primary()]
        while peek() == "*":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def disjunction():
        terms = [conjunction()]
        while peek() == "+":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return disjunction()


class Prover:
    """Writes the cones of the nets asked about as SMT definitions, with
    shared leaves, and asks whether pairs of nets can differ."""

    def __init__(self, designs, functions):
        self.designs = designs
        self.functions = functions
        self.symbols = {}
        self.leaves = {}
        self.lines = []

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"l{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[key]} Bool)")
        return self.leaves[key]

    def symbol(self, tag, net):
        netlist = self.designs[tag]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.symbols:
                stack.pop()
                continue
            kind = describe(netlist, current)
            if kind[0] == "const":
                self.symbols[(tag, current)] = "true" if kind[1] else "false"
                stack.pop()
                continue
            if kind[0] == "leaf":
                leaf = self.leaf(kind[1])
                self.symbols[(tag, current)] = f"(not {leaf})" if kind[2] else leaf
                stack.pop()
                continue
            instance, pin = kind[1], kind[2]
            cell = netlist.cells[instance]
            text = self.functions.get(cell, {}).get(pin)
            if text is None:
                leaf = self.leaf(("macro", instance, pin))
                self.symbols[(tag, current)] = leaf
                stack.pop()
                continue
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)) - {"0", "1"})
            pins = netlist.pins[instance]
            missing = [pins[name] for name in names if (tag, pins[name]) not in self.symbols]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.symbols[(tag, pins[name])] for name in names}
            name = f"{tag}{len(self.symbols)}"
            self.lines.append(f"(define-fun {name} () Bool {smt_expression(text, inputs)})")
            self.symbols[(tag, current)] = name
            stack.pop()
        return self.symbols[(tag, net)]

    def differ(self, pairs):
        """For each ((tag, net), (tag, net)) pair: True where the two can differ."""
        if not pairs:
            return []
        queries = []
        for first, second in pairs:
            left = self.symbol(*first)
            right = self.symbol(*second)
            queries.append(f"(push)(assert (not (= {left} {right})))(check-sat)(pop)")
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("\n".join(self.lines) + "\n" + "\n".join(queries) + "\n")
            script = handle.name
        result = subprocess.run(["z3", "-smt2", script], capture_output=True, text=True, timeout=3600)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        if len(answers) != len(pairs) or "unknown" in answers:
            raise NetlistError(f"solver gave {len(answers)} answers for {len(pairs)} questions: {result.stderr[:400]}")
        Path(script).unlink()
        return [answer == "sat" for answer in answers]


# --------------------------------------------------------------
# Endpoints
# --------------------------------------------------------------

def clock_gate_of(netlist, instance):
    net = netlist.pins[instance].get("CLK")
    if net in netlist.driver and netlist.is_clock_gate(netlist.driver[net][0]):
        return netlist.driver[net][0]
    return None


def endpoints(netlist):
    """Data endpoints: register D pins, clock gate enables (by the first
    register that each gate clocks) and output ports."""
    found = {}
    gates = {}
    for instance in netlist.cells:
        if netlist.is_register(instance):
            name = register_name(instance)
            found[("register", name)] = (instance, "D")
            gate = clock_gate_of(netlist, instance)
            if gate:
                gates.setdefault(gate, []).append(name)
    for gate, registers in gates.items():
        found[("gate", min(registers))] = (gate, "ENA")
    for port in netlist.outputs:
        found[("port", port)] = (None, port)
    return found, gates


def endpoint_net(netlist, place):
    instance, pin = place
    return pin if instance is None else netlist.pins[instance][pin]


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="register compare of two netlists and the cones that differ")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prove", nargs="+", required=True, help="module prefixes whose equal-looking endpoints are proved")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    random.seed(args.seed)
    functions = read_functions(args.lib)
    FUNCTIONS_SEEN.update(cell for cell, pins in functions.items() if "Y" in pins or "SN" in pins)
    old = Netlist(args.old)
    new = Netlist(args.new)
    leaves = {}
    simulate = {"o": Simulator(old, functions, leaves, args.width, HELD),
                "n": Simulator(new, functions, leaves, args.width, HELD)}
    designs = {"o": old, "n": new}
    prover = Prover(designs, functions)

    old_points, old_gates = endpoints(old)
    new_points, new_gates = endpoints(new)
    added = sorted(set(new_points) - set(old_points))
    dropped = sorted(set(old_points) - set(new_points))
    if dropped:
        raise NetlistError(f"endpoints of the release netlist missing from the new one: {dropped[:10]}")

    # endpoints that differ by simulation, or by proof in the named modules
    changed = []
    to_prove = []
    for key in sorted(set(old_points) & set(new_points)):
        old_net = endpoint_net(old, old_points[key])
        new_net = endpoint_net(new, new_points[key])
        if simulate["o"].value(old_net) != simulate["n"].value(new_net):
            changed.append((key, "simulation"))
        elif key[1].startswith(tuple(args.prove)):
            to_prove.append((key, old_net, new_net))
    answers = prover.differ([(("o", old_net), ("n", new_net)) for _, old_net, new_net in to_prove])
    for (key, _, _), differs in zip(to_prove, answers):
        if differs:
            changed.append((key, "proof"))
    changed.sort()

    # gates that clock the same registers in both
    for key, how in changed:
        if key[0] == "gate":
            old_set = sorted(old_gates[old_points[key][0]])
            new_set = sorted(new_gates[new_points[key][0]])
            if old_set != new_set:
                raise NetlistError(f"clock gate {key[1]} clocks other registers in the new netlist")

    # cones of the changed and added endpoints, cut at nets that the
    # release netlist already has
    old_by_value = {}
    for net in sorted(set(old.driver) | set(old.inputs)):
        old_by_value.setdefault(simulate["o"].value(net), []).append(net)
    cut = {}
    copied = set()
    visited = set()
    frontier = [endpoint_net(new, new_points[key]) for key, _ in changed]
    frontier += [endpoint_net(new, new_points[key]) for key in added]
    rounds = 0
    while frontier:
        rounds += 1
        frontier = [net for net in dict.fromkeys(frontier) if net not in visited]
        visited.update(frontier)
        pairs = []
        owners = []
        for net in frontier:
            kind = describe(new, net)
            if kind[0] != "gate":
                continue
            for candidate in old_by_value.get(simulate["n"].value(net), [])[:CANDIDATES]:
                pairs.append((("n", net), ("o", candidate)))
                owners.append((net, candidate))
        answers = prover.differ(pairs)
        for (net, candidate), differs in zip(owners, answers):
            if not differs and net not in cut:
                cut[net] = candidate
        following = []
        for net in frontier:
            if net in cut:
                continue
            kind = describe(new, net)
            if kind[0] == "const":
                cut[net] = "1'b1" if kind[1] else "1'b0"
            elif kind[0] == "leaf":
                source = kind[1]
                if source[0] == "port":
                    cut[net] = source[1]
                elif ("register", source[1]) in old_points:
                    register = old_points[("register", source[1])][0]
                    pin = "QN" if kind[2] else "Q"
                    cut[net] = old.pins[register][pin]
                else:
                    copied.add(new.driver[net][0])
            else:
                instance = kind[1]
                copied.add(instance)
                for pin, input_net in new.pins[instance].items():
                    if pin.split("[")[0] not in ("Y", "QN", "Q", "SN", "CON", "GCLK"):
                        following.append(input_net)
        frontier = following

    # the patch
    cells = {}
    for instance in sorted(copied):
        pins = {}
        for pin, net in new.pins[instance].items():
            if net in cut and pin not in ("Y", "QN", "Q", "SN", "CON"):
                pins[pin] = {"old": cut[net]}
            else:
                pins[pin] = {"new": net}
        cells[instance] = {"cell": new.cells[instance], "register": new.is_register(instance), "pins": pins}
    rewired = []
    for key, how in changed:
        instance, pin = old_points[key]
        net = endpoint_net(new, new_points[key])
        rewired.append({"endpoint": key[1], "kind": key[0], "instance": instance, "pin": pin,
                        "net": {"old": cut[net]} if net in cut else {"new": net}, "found_by": how})
    patch = {"old": args.old, "new": args.new, "cells": cells, "rewired": rewired,
             "added_registers": [key[1] for key in added if key[0] == "register"]}
    Path(args.patch).write_text(json.dumps(patch, indent=1, sort_keys=True) + "\n")

    # release cells that the change leaves without a load
    dead = dead_cells(old, [(item["instance"], item["pin"]) for item in rewired])

    # report
    area = cell_areas(args.lib)
    lines = [f"old netlist   {args.old}: {len(old.cells)} cells, {len(old.registers())} registers",
             f"new netlist   {args.new}: {len(new.cells)} cells, {len(new.registers())} registers",
             f"endpoints     {len(old_points)} old, {len(new_points)} new",
             f"proved        {len(to_prove)} endpoints of {', '.join(args.prove)} by the solver; "
             f"the rest compared on {args.width} random words",
             f"changed       {len(changed)} endpoints, added {len(added)}",
             f"cut rounds    {rounds}", ""]
    lines.append("endpoint                                   kind      found by    cone cells")
    for key, how in changed:
        lines.append(f"{key[1]:42s} {key[0]:9s} {how:11s} {cone_size(new, endpoint_net(new, new_points[key]), cut, copied)}")
    for key in added:
        lines.append(f"{key[1]:42s} {key[0]:9s} {'added':11s} {cone_size(new, endpoint_net(new, new_points[key]), cut, copied)}")
    lines.append("")
    lines.append("cells copied from the new netlist, by type")
    counts = {}
    for instance in copied:
        counts.setdefault(new.cells[instance], 0)
        counts[new.cells[instance]] += 1
    total = 0.0
    for cell in sorted(counts):
        total += counts[cell] * area.get(cell, 0.0)
        lines.append(f"  {cell:32s} {counts[cell]:5d}  {counts[cell] * area.get(cell, 0.0):8.3f} um2")
    lines.append(f"  {'total':32s} {len(copied):5d}  {total:8.3f} um2")
    lines.append("")
    dead_area = sum(area.get(old.cells[instance], 0.0) for instance in dead)
    lines.append(f"release cells left without a load: {len(dead)}, {dead_area:.3f} um2")
    lines.append(f"cell area of the change in the synthesis netlist: {total - dead_area:+.3f} um2")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))
    print(f"copied {len(copied)} cells, {total:.3f} um2")


def write_tcl(path, routed, patch, mapping):
    """The patch as brace-quoted Tcl lists: cells with their pins, the
    rewired endpoints, and the routed net of each release net used."""
    def word(text):
        if "{" in text or "}" in text:
            raise NetlistError(f"name with a brace: {text}")
        return "{" + text + "}"

    lines = [f"# generated by scripts/eco_map.py from {patch['new']} and {routed.path}, do not edit",
             "set eco_cells {"]
    for name, cell in sorted(patch["cells"].items()):
        pins = []
        for pin, reference in sorted(cell["pins"].items()):
            kind, net = next(iter(reference.items()))
            pins.append("{" + " ".join([word(pin), kind, word(net)]) + "}")
        lines.append("  {" + " ".join([word(name), word(cell["cell"]), str(int(cell["register"]))] + pins) + "}")
    lines.append("}")
    lines.append("set eco_rewired {")
    for item in patch["rewired"]:
        kind, net = next(iter(item["net"].items()))
        lines.append("  {" + " ".join([word(item["instance"]), word(item["pin"]), kind, word(net)]) + "}")
    lines.append("}")
    lines.append("set eco_old_nets {")
    for net in sorted(mapping):
        lines.append("  {" + " ".join([word(net), word(mapping[net])]) + "}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def dead_cells(netlist, removed_pins):
    loads = {net: set(pins) for net, pins in netlist.loads.items()}
    for instance, pin in removed_pins:
        loads.get(netlist.pins[instance][pin], set()).discard((instance, pin))
    dead = set()
    stack = [netlist.pins[instance][pin] for instance, pin in removed_pins]
    while stack:
        net = stack.pop()
        if loads.get(net) or net in netlist.outputs or net not in netlist.driver:
            continue
        instance = netlist.driver[net][0]
        if instance in dead or netlist.is_register(instance) or netlist.is_clock_gate(instance):
            continue
        outputs = [other for pin, other in netlist.pins[instance].items() if pin.split("[")[0] in ("Y", "SN", "CON")]
        if any(loads.get(other) or other in netlist.outputs for other in outputs):
            continue
        if netlist.cells[instance] not in FUNCTIONS_SEEN:
            continue
        dead.add(instance)
        for pin, other in netlist.pins[instance].items():
            if pin.split("[")[0] not in ("Y", "SN", "CON"):
                loads.get(other, set()).discard((instance, pin))
                stack.append(other)
    return dead


FUNCTIONS_SEEN = set()


def cone_size(netlist, net, cut, copied):
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in cut or current not in netlist.driver:
            continue
        instance = netlist.driver[current][0]
        if instance in seen or instance not in copied:
            continue
        seen.add(instance)
        if netlist.is_register(instance):
            continue
        for pin, input_net in netlist.pins[instance].items():
            if pin.split("[")[0] not in ("Y", "QN", "Q", "SN", "CON", "GCLK"):
                stack.append(input_net)
    return len(seen)


def cell_areas(libs):
    areas = {}
    lef_dir = Path(libs[0]).resolve().parent.parent.parent / "lef"
    for lef in sorted(lef_dir.glob("asap7sc7p5t_*.lef")):
        text = lef.read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            areas.setdefault(match[1], float(match[2]) * float(match[3]))
    return areas


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, subprocess.TimeoutExpired) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
