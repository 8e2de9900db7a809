"""Flat gate-level netlist of the block with the cell functions of the kit's Liberty, and a
bit-parallel simulation of its combinational logic from values given at register outputs and ports."""

import collections
import gzip
import random
import re

# LIBERTY

FUNCTION = re.compile(r'function\s*:\s*"([^"]*)"')


def read_liberty(paths):
    """Cell name -> {"inputs": [...], "outputs": {pin: function or None}, "sequential": bool}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r'\b(ff|latch|clock_gating_integrated_cell)\b', body))}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    function = FUNCTION.search(pin_body)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def block(text, start):
    """The text between the brace at start and its match."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced braces in Liberty")


def compile_function(function, inputs):
    """A Liberty function as a Python function of the input values (ints used as bit vectors)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^&|']|\S", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        left = term()
        while peek() in ("+", "|", "^"):
            operator = "|" if take() in ("+", "|") else "^"
            left = f"({left} {operator} {term()})"
        return left

    def term():
        left = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {factor()})"
        return left

    def factor():
        token = take()
        if token == "!":
            return f"(~{factor()} & MASK)"
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"bad function {function}")
            result = value
        elif token in ("0", "1"):
            result = "0" if token == "0" else "MASK"
        else:
            if token not in inputs:
                raise ValueError(f"function {function} names {token}, not an input")
            result = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            result = f"(~{result} & MASK)"
        return result

    code = expression()
    if peek() is not None:
        raise ValueError(f"bad function {function}")
    return eval(f"lambda v, MASK: {code}")


# NETLIST

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)


def clean(name):
    """A netlist name without its Verilog escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, library):
        with open(path) as handle:
            text = handle.read()
        self.library = library
        self.cells = {}
        self.inputs = []
        self.outputs = []
        for direction, high, low, names in PORT.findall(text):
            for name in names.split(","):
                name = clean(name)
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {pin: clean(net) for pin, net in CONNECTION.findall(body) if net.strip()}
            self.cells[clean(name)] = (master, pins)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            cell = library.get(master)
            for pin, net in pins.items():
                if cell and pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_register(self, name):
        cell = self.library.get(self.cells[name][0])
        return cell is None or cell["sequential"]

    def combinational(self, name):
        cell = self.library.get(self.cells[name][0])
        return cell is not None and not cell["sequential"] and all(cell["outputs"].values())

    def fanin_cone(self, net, limit=100000):
        """Nets in the combinational cone behind a net, the net included."""
        seen = {net}
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            source = self.driver.get(current)
            if not source or not self.combinational(source[0]):
                continue
            master, pins = self.cells[source[0]]
            for pin in self.library[master]["inputs"]:
                if pin in pins and pins[pin] not in seen:
                    seen.add(pins[pin])
                    stack.append(pins[pin])
        return seen


class Simulation:
    """Values of all nets for LANES runs at once; each value is an int whose bit k is run k."""

    def __init__(self, netlist, lanes=256, seed=1):
        self.netlist = netlist
        self.lanes = lanes
        self.mask = (1 << lanes) - 1
        self.random = random.Random(seed)
        self.values = {}
        self.compiled = {}

    def draw(self):
        return self.random.getrandbits(self.lanes)

    def source(self, net, value):
        self.values[net] = value & self.mask

    def value(self, net):
        if net in self.values:
            return self.values[net]
        order = []
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            source = self.netlist.driver.get(current)
            if not source or not self.netlist.combinational(source[0]):
                self.values[current] = self.draw() if current not in ("1'b0", "1'b1") else (
                    self.mask if current == "1'b1" else 0)
                continue
            master, pins = self.netlist.cells[source[0]]
            inputs = [pins.get(pin) for pin in self.netlist.library[master]["inputs"]]
            if expanded:
                self.evaluate(source[0])
                continue
            stack.append((current, True))
            for net_in in inputs:
                if net_in is not None and net_in not in self.values:
                    stack.append((net_in, False))
        return self.values[net]

    def evaluate(self, name):
        master, pins = self.netlist.cells[name]
        cell = self.netlist.library[master]
        inputs = [self.values.get(pins.get(pin), 0) if pins.get(pin) is not None else 0 for pin in cell["inputs"]]
        for pin, function in cell["outputs"].items():
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(function, cell["inputs"])
            if pin in pins:
                self.values[pins[pin]] = self.compiled[key](inputs, self.mask)
