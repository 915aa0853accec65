#!/usr/bin/env python3
# ==============================================================
# scan_chains.py  Scan chains traced through a gate-level netlist
# ==============================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

IDENTIFIER = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?"
INSTANCE = re.compile(rf"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(rf"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*({IDENTIFIER})?\s*\)")
NUMBER = r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+"
CONSTANT = re.compile(rf"^{NUMBER}$")
ASSIGN = re.compile(rf"^\s*assign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER}|{NUMBER})\s*$", re.S)
STATEMENT = re.compile(r"[^;\\]*(?:\\\S*[^;\\]*)*;")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}

SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|SDFL)")
REPEATER = re.compile(r"^(BUF|HB)")
# the repair also uses the clock inverters (CKINVDC) as plain inverters
INVERTER = re.compile(r"^(INV|CKINV)")
MAX_DEPTH = 16


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\b", text, re.M)
        if len(modules) != 1:
            raise NetlistError(f"{len(modules)} modules in {path}, expected one flat module")
        if not re.search(r";\s*endmodule\s*$", text):
            raise NetlistError(f"{path} does not close with endmodule")
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)

        # statements
        for statement in self.statements(text):
            head = statement.split(None, 1)[0] if statement.strip() else ""
            if head == "assign":
                match = ASSIGN.match(statement)
                if not match:
                    raise NetlistError(f"assign not understood: {statement.strip()[:80]}")
                if not CONSTANT.match(match[2]):
                    self.aliases[match[2].strip()].append(match[1].strip())
                continue
            if head in KEYWORDS:
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise NetlistError(f"statement not understood: {statement.strip()[:80]}")
            cell, name, body = match[1], match[2].strip(), match[3]
            self.cells[name] = cell
            connections = {}
            for pin, net in PIN.findall(body):
                if net:
                    connections[pin] = net.strip()
                    self.loads[net.strip()].append((name, pin))
            self.pins[name] = connections
        if not self.cells:
            raise NetlistError(f"no instances in {path}")

    @staticmethod
    def statements(text):
        # Escaped names run to the next white space and may hold a semicolon.
        for match in STATEMENT.finditer(text):
            yield match[0][:-1]

    def flops(self, pattern):
        return sorted(name for name, cell in self.cells.items() if pattern.match(cell))

    # scan inputs and output ports behind a net, through repeaters and inverters
    def sinks(self, net, inverted=0, depth=0, seen=None):
        seen = set() if seen is None else seen
        if net in seen or depth > MAX_DEPTH:
            return []
        seen.add(net)
        found = []
        if net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for alias in self.aliases.get(net, []):
            found += self.sinks(alias, inverted, depth + 1, seen)
        for inst, pin in self.loads.get(net, []):
            cell = self.cells[inst]
            if pin == "SI" and SCAN_FLOP.match(cell):
                found.append(("flop", inst, inverted))
            elif pin == "A" and (REPEATER.match(cell) or INVERTER.match(cell)):
                output = self.pins[inst].get("Y")
                if output:
                    flip = 1 if INVERTER.match(cell) else 0
                    found += self.sinks(output, inverted ^ flip, depth + 1, seen)
        return found


def trace(netlist, chains):
    results = []
    faults = []
    placed = {}
    for index in range(chains):
        net = f"scan_in[{index}]"
        length = 0
        inversions = 0
        end = None
        while True:
            found = netlist.sinks(net)
            flops = [item for item in found if item[0] == "flop"]
            ports = [item for item in found if item[0] == "port"]
            if not flops and [item[1] for item in ports] == [f"scan_out[{index}]"]:
                inversions += ports[0][2]
                end = ports[0][1]
                break
            if len(flops) != 1 or ports:
                where = f"after {length} flops at net {net}"
                what = ", ".join(item[1] for item in flops[:3] + ports[:3]) or "nothing"
                faults.append(f"chain {index} broken {where}: {len(flops)} scan inputs, "
                              f"{len(ports)} scan outputs ({what})")
                break
            _, flop, inverted = flops[0]
            if flop in placed:
                faults.append(f"chain {index} reaches {flop} again (first on chain {placed[flop]})")
                break
            placed[flop] = index
            length += 1
            inversions += inverted + 1
            net = netlist.pins[flop].get("QN")
            if net is None:
                faults.append(f"chain {index} broken after {length} flops: {flop} has no QN net")
                break
        results.append((index, length, inversions, end))
    return results, faults, placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True, help="chain file that the scan bench reads")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"SCAN FAIL cannot trace: {error}")
        return 1

    scan_flops = netlist.flops(SCAN_FLOP)
    plain_flops = netlist.flops(PLAIN_FLOP)
    results, faults, placed = trace(netlist, args.chains)

    # chain file
    lines = [f"flops {len(scan_flops)}"]
    for index, length, inversions, end in results:
        state = "ok" if end else "broken"
        lines.append(f"chain {index} {length} {inversions} {state}")
        print(f"TRACE chain {index:2d}: {length} flops, {inversions} inversions, "
              f"{'ends at ' + end if end else 'broken'}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    # netlist-wide faults
    off_chain = [name for name in scan_flops if name not in placed]
    print(f"TRACE {len(scan_flops)} scan flops, {len(placed)} on a chain, {len(plain_flops)} plain flops")
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    if off_chain and not faults:
        faults.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    for fault in faults:
        print(f"SCAN FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
