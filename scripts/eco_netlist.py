# ==============================================================
# eco_netlist.py  Gate netlists, cell functions and simulation
# ==============================================================

import gzip
import random
import re
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L", "rd_out"}
REGISTER_PREFIXES = ("DFF", "SDF")
CLOCK_GATE_PREFIX = "ICG"
BUFFER_PREFIXES = ("BUF", "HB")


class NetlistError(Exception):
    pass


# --------------------------------------------------------------
# Cell functions from Liberty
# --------------------------------------------------------------

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match[1]
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match[1]
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match[1]
    if not functions:
        raise NetlistError("no cell functions in the Liberty files")
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|()]", expression):
        raise NetlistError(f"cell function not understood: {text}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = f"lambda {', '.join(names)}: ({expression})" if names else f"lambda: ({expression})"
    return names, eval(code)


# --------------------------------------------------------------
# Netlist
# --------------------------------------------------------------

def _name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def _split_concat(text):
    text = text.strip()
    if text.startswith("{"):
        body = text[1:-1]
        parts = []
        for part in re.findall(r"\\\S+\s|[^,\s]+", body):
            parts.append(_name(part))
        return parts
    return [_name(text)]


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise NetlistError(f"missing netlist {self.path}")
        text = self.path.read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.assigns = {}
        for statement in re.split(r";\s*\n", text):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire")):
                continue
            if statement.startswith(("input", "output")):
                self._port(statement)
                continue
            if statement.startswith("assign"):
                match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)", statement)
                if not match:
                    raise NetlistError(f"assign not understood: {statement[:80]}")
                self.assigns[_name(match[1])] = _name(match[2])
                continue
            match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                if statement.startswith("endmodule"):
                    continue
                raise NetlistError(f"statement not understood: {statement[:80]}")
            cell, name, body = match[1], _name(match[2]), match[3]
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s)|[^)\s]*)\s*\)", body):
                bits = _split_concat(net) if net else []
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = bit
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise NetlistError(f"no cells in {self.path}")

    def _port(self, statement):
        match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if not match:
            raise NetlistError(f"port not understood: {statement[:80]}")
        names = [_name(part) for part in match[4].split(",")]
        for name in names:
            if match[2] is not None:
                high, low = int(match[2]), int(match[3])
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if match[1] == "input" else self.outputs).extend(bits)

    def is_register(self, instance):
        return self.cells[instance].startswith(REGISTER_PREFIXES)

    def is_clock_gate(self, instance):
        return self.cells[instance].startswith(CLOCK_GATE_PREFIX)

    def registers(self):
        return {register_name(name): name for name in self.cells if self.is_register(name)}


def register_name(instance):
    return instance.split("$")[0]


# --------------------------------------------------------------
# Simulation of random words
# --------------------------------------------------------------

class Simulator:
    """Values of every net for random words at the leaves: ports,
    register outputs, macro outputs and clock gate outputs."""

    def __init__(self, netlist, functions, leaves, width, held=None):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        self.functions = {}
        self.leaves = leaves
        self.held = held or {}
        for cell in set(netlist.cells.values()):
            if cell in functions:
                self.functions[cell] = {pin: compile_function(text) for pin, text in functions[cell].items()}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random_word(self.width)
        return self.leaves[key]

    def value(self, net):
        stack = [net]
        values = self.values
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                values[current] = self.mask
                stack.pop()
                continue
            if current in self.held:
                values[current] = self.mask if self.held[current] else 0
                stack.pop()
                continue
            if current in netlist.assigns:
                source = netlist.assigns[current]
                if source in values:
                    values[current] = values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in netlist.driver:
                key = ("port", current) if current in netlist.inputs else ("undriven", current)
                values[current] = self.leaf(key) if key[0] == "port" else 0
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            cell = netlist.cells[instance]
            if netlist.is_register(instance):
                word = self.leaf(("register", register_name(instance)))
                values[current] = (~word & self.mask) if pin == "QN" else word
                stack.pop()
                continue
            if cell not in self.functions or pin not in self.functions[cell]:
                values[current] = self.leaf(("macro", instance, pin))
                stack.pop()
                continue
            names, function = self.functions[cell][pin]
            pins = netlist.pins[instance]
            missing = [pins[name] for name in names if pins.get(name) is not None and pins[name] not in values]
            if missing:
                stack.extend(missing)
                continue
            arguments = [values.get(pins.get(name), 0) for name in names]
            values[current] = function(*arguments) & self.mask
            stack.pop()
        return values[net]


def random_word(width):
    quarter = width // 4
    parts = [
        random.getrandbits(quarter),
        random.getrandbits(quarter) & random.getrandbits(quarter),
        random.getrandbits(quarter) | random.getrandbits(quarter),
        random.getrandbits(quarter) & random.getrandbits(quarter) & random.getrandbits(quarter),
    ]
    word = 0
    for part in parts:
        word = (word << quarter) | part
    return word
