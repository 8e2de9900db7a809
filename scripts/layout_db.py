"""Readers for LEF, DEF and gate-level Verilog, shared by the project's layout checks."""

import glob
import gzip
import os
import re


class CheckError(Exception):
    """A file that cannot be read or a line that cannot be parsed."""


def plain(name):
    """Name without the DEF or Verilog escapes, as the checks compare names."""
    return name.replace("\\", "")


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}                  # pin name: (direction, use)

    @property
    def is_block(self):
        return self.kind is not None and self.kind.startswith("BLOCK")

    @property
    def is_physical(self):
        """Taps, fill, decap and end caps, which hold no logic."""
        return self.kind in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL") or (
            self.kind is not None and self.kind.startswith("ENDCAP"))

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]


class Library:
    def __init__(self):
        self.masters = {}
        self.sites = {}
        self.routing_layers = []

    def read(self, path):
        master = None
        pin = None
        layer = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    master = Master(words[1])
                    self.masters[master.name] = master
                    pin = None
                elif key == "SITE" and len(words) > 1 and master is None:
                    layer = ("SITE", words[1])
                elif key == "LAYER" and len(words) > 1 and master is None:
                    layer = ("LAYER", words[1])
                elif key == "TYPE" and layer and layer[0] == "LAYER" and "ROUTING" in words:
                    if layer[1] not in self.routing_layers:
                        self.routing_layers.append(layer[1])
                elif key == "SIZE" and len(words) >= 4:
                    width, height = float(words[1]), float(words[3])
                    if master is not None and pin is None:
                        master.width, master.height = width, height
                    elif master is None and layer and layer[0] == "SITE":
                        self.sites[layer[1]] = (width, height)
                elif key == "CLASS" and master is not None and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(";").strip()
                elif key == "PIN" and master is not None and len(words) > 1:
                    pin = words[1]
                    master.pins[pin] = ["INPUT", "SIGNAL"]
                elif key == "DIRECTION" and pin is not None:
                    master.pins[pin][0] = words[1]
                elif key == "USE" and pin is not None:
                    master.pins[pin][1] = words[1]
                elif key == "END" and len(words) > 1:
                    if master is not None and words[1] == pin:
                        master.pins[pin] = tuple(master.pins[pin])
                        pin = None
                    elif master is not None and words[1] == master.name:
                        if master.width is None:
                            raise CheckError(f"{path}: macro {master.name} has no SIZE")
                        master = None
                    elif layer and words[1] == layer[1]:
                        layer = None
        return self

    def master(self, name):
        if name not in self.masters:
            raise CheckError(f"no LEF macro for cell {name}")
        return self.masters[name]

    def layer_index(self, name):
        if name not in self.routing_layers:
            raise CheckError(f"layer {name} is not a routing layer of the technology LEF")
        return self.routing_layers.index(name)


def platform_lefs(platform_dir, extra=()):
    """The technology LEF, every threshold voltage's cell LEF and the given macro LEFs."""
    paths = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
    paths += sorted(glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += list(extra)
    return paths


def read_library(paths):
    library = Library()
    for path in paths:
        library.read(path)
    if not library.routing_layers:
        raise CheckError("no routing layer in the LEF files (technology LEF missing?)")
    return library


# DEF

class Instance:
    __slots__ = ("name", "master", "x", "y", "orient", "status")

    def __init__(self, name, master, x=None, y=None, orient=None, status=None):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status


class Port:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = "SIGNAL"
        self.special = False
        self.shapes = []                # (layer, (x0, y0, x1, y1)) in DEF units, placed


class Net:
    __slots__ = ("name", "pins", "ports", "use", "layers")

    def __init__(self, name):
        self.name = name
        self.pins = []                  # (instance, pin)
        self.ports = []
        self.use = "SIGNAL"
        self.layers = set()


def transform(rect, orient, x, y):
    """A port shape given about its origin, turned by the DEF orientation and moved to (x, y)."""
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turns = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b),
        "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
        "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
        "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a),
    }
    if orient not in turns:
        raise CheckError(f"unknown orientation {orient}")
    moved = [turns[orient](a, b) for a, b in corners]
    xs = [a + x for a, _ in moved]
    ys = [b + y for _, b in moved]
    return (min(xs), min(ys), max(xs), max(ys))


class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.die = None
        self.rows = []                  # (site, x0, y0 of the first row, x1, y0 of the last row)
        self.instances = {}
        self.ports = {}
        self.nets = {}
        self.placement_blockages = []

    def um(self, value):
        return value / self.dbu


_LOCATION = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
_UNPLACED = re.compile(r"\+\s*UNPLACED\b")
_PORT_LAYER = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*"
                         r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
_WIRE_LAYER = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(\w+)")


def _statements(lines):
    """DEF statements of a section, each from its '-' to its ';'."""
    text = []
    for line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("-") and text:
            raise CheckError(f"unterminated DEF statement: {' '.join(text)[:120]}")
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise CheckError(f"unterminated DEF statement: {' '.join(text)[:120]}")


def read_def(path, connectivity=True):
    design = Design()
    with open_text(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN":
                design.name = words[1]
            elif key == "UNITS":
                design.dbu = int(words[3])
            elif key == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    raise CheckError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                design.die = tuple(points)
            elif key == "ROW":
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", line.strip())
                if not match:
                    raise CheckError(f"{path}: unparsed ROW line: {line.strip()}")
                x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
                design.rows.append((match.group(1), x, y, x + count_x * step_x, y + (count_y - 1) * step_y))
            elif key in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                section = []
                for inner in lines:
                    if inner.startswith("END " + key):
                        break
                    section.append(inner)
                else:
                    raise CheckError(f"{path}: section {key} has no END")
                if key == "COMPONENTS":
                    _components(design, section, int(words[1]), path)
                elif key == "PINS":
                    _pins(design, section, int(words[1]), path)
                elif key == "NETS" and connectivity:
                    _nets(design, section, int(words[1]), path)
                elif key == "BLOCKAGES":
                    _blockages(design, section)
    if design.dbu is None or design.die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    return design


def _components(design, lines, count, path):
    for statement in _statements(lines):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"{path}: unparsed component: {statement[:120]}")
        instance = Instance(plain(words[1]), words[2])
        match = _LOCATION.search(statement)
        if match:
            instance.status = match.group(1)
            instance.x, instance.y = int(match.group(2)), int(match.group(3))
            instance.orient = match.group(4)
        elif _UNPLACED.search(statement):
            instance.status = "UNPLACED"
        design.instances[instance.name] = instance
    if len(design.instances) != count:
        raise CheckError(f"{path}: COMPONENTS announces {count} and holds {len(design.instances)}")


def _pins(design, lines, count, path):
    for statement in _statements(lines):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise CheckError(f"{path}: unparsed pin: {statement[:120]}")
        port = Port(plain(match.group(1)))
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        port.net = plain(net.group(1)) if net else None
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        port.direction = direction.group(1) if direction else None
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        if use:
            port.use = use.group(1)
        port.special = bool(re.search(r"\+\s*SPECIAL\b", statement))
        if "POLYGON" in statement:
            raise CheckError(f"{path}: pin {port.name} has a polygon, which this reader does not take")
        parts = re.split(r"\+\s*PORT\b", statement)
        groups = parts[1:] if len(parts) > 1 else parts
        for group in groups:
            location = _LOCATION.search(group)
            for layer, *corners in _PORT_LAYER.findall(group):
                if not location:
                    port.shapes.append((layer, None))
                    continue
                rect = tuple(int(value) for value in corners)
                port.shapes.append((layer, transform(rect, location.group(4),
                                                     int(location.group(2)), int(location.group(3)))))
        design.ports[port.name] = port
    if len(design.ports) != count:
        raise CheckError(f"{path}: PINS announces {count} and holds {len(design.ports)}")


def _nets(design, lines, count, path):
    for statement in _statements(lines):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise CheckError(f"{path}: unparsed net: {statement[:120]}")
        net = Net(plain(match.group(1)))
        head, _, tail = statement[match.end():].partition("+")
        for owner, pin in _CONNECTION.findall(head):
            if owner == "PIN":
                net.ports.append(plain(pin))
            else:
                net.pins.append((plain(owner), pin))
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        if use:
            net.use = use.group(1)
        if tail:
            net.layers.update(_WIRE_LAYER.findall(tail))
        design.nets[net.name] = net
    if len(design.nets) != count:
        raise CheckError(f"{path}: NETS announces {count} and holds {len(design.nets)}")


def _blockages(design, lines):
    for statement in _statements(lines):
        if "PLACEMENT" in statement:
            for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                design.placement_blockages.append((tuple(int(value) for value in rect), "SOFT" in statement))


# GATE-LEVEL VERILOG

def _split_top(text):
    parts, depth, current = [], 0, []
    for char in text:
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        depth += {"{": 1, "}": -1}.get(char, 0)
        current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


def _verilog_bits(text, widths):
    """Bits of a net expression, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{") and text.endswith("}"):
        bits = []
        for part in _split_top(text[1:-1]):
            bits.extend(_verilog_bits(part, widths))
        return bits
    match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", text)
    if match:
        digits = match.group(2).replace("_", "").rjust(int(match.group(1)), "0")[-int(match.group(1)):]
        return ["const:" + digit for digit in digits]
    match = re.fullmatch(r"(\d+)'[hHdD][0-9a-fA-F_]+", text)
    if match:
        value = text.split("'")[1]
        number = int(value[1:].replace("_", ""), 16 if value[0] in "hH" else 10)
        return ["const:" + digit for digit in format(number, "b").rjust(int(match.group(1)), "0")[-int(match.group(1)):]]
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?", text)
    if not match:
        raise CheckError(f"unparsed net expression in the netlist: {text[:80]}")
    name = plain(match.group(1))
    if match.group(2) is not None:
        high = int(match.group(2))
        low = int(match.group(3)) if match.group(3) is not None else high
        if match.group(3) is None:
            return [f"{name}[{high}]"]
    elif name in widths:
        high, low = widths[name]
    else:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_verilog(path, top=None):
    """One flat module of cell instances and assigns, as synthesis and layout write it."""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+([^\s(;]+)\s*(?:\([^;]*?\))?\s*;(.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        raise CheckError(f"{path}: no module")
    if top is None and len(modules) > 1:
        raise CheckError(f"{path}: {len(modules)} modules, name the top")
    body = None
    for name, module_body in modules:
        if top is None or name == top:
            body = module_body
            design_name = name
    if body is None:
        raise CheckError(f"{path}: no module {top}")

    design = Design()
    design.name = design_name
    widths = {}
    aliases = {}
    statements = [statement.strip() for statement in body.split(";") if statement.strip()]
    for statement in statements:
        match = re.match(r"(input|output|inout|wire|reg)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)",
                         statement, flags=re.S)
        if not match:
            continue
        for name in re.split(r"\s*,\s*", match.group(4).strip()):
            if not name:
                continue
            if match.group(2) is not None:
                widths[plain(name)] = (int(match.group(2)), int(match.group(3)))
            if match.group(1) in ("input", "output", "inout"):
                for bit in _verilog_bits(name, widths):
                    port = Port(bit)
                    port.net = bit
                    port.direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[match.group(1)]
                    design.ports[bit] = port

    for statement in statements:
        first = statement.split()[0]
        if first in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            continue
        if first == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, flags=re.S)
            if not match:
                raise CheckError(f"{path}: unparsed assign: {statement[:120]}")
            left = _verilog_bits(match.group(1), widths)
            right = _verilog_bits(match.group(2), widths)
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of unequal widths: {statement[:120]}")
            aliases.update(zip(left, right))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise CheckError(f"{path}: unparsed statement: {statement[:120]}")
        master, name, connections = match.groups()
        instance = Instance(plain(name), master)
        design.instances[instance.name] = instance
        for part in _split_top(connections):
            pin_match = re.fullmatch(r"\.(\w+)\s*\((.*)\)", part, flags=re.S)
            if not pin_match:
                raise CheckError(f"{path}: unparsed connection of {instance.name}: {part[:80]}")
            pin, expression = pin_match.groups()
            bits = _verilog_bits(expression, widths)
            if len(bits) == 1:
                design.nets.setdefault(bits[0], Net(bits[0])).pins.append((instance.name, pin))
            else:
                for index, bit in enumerate(reversed(bits)):
                    design.nets.setdefault(bit, Net(bit)).pins.append((instance.name, f"{pin}[{index}]"))

    # Assigns join nets: every alias is merged into the net it copies.
    def root(name):
        seen = set()
        while name in aliases and name not in seen:
            seen.add(name)
            name = aliases[name]
        return name

    merged = {}
    for name, net in design.nets.items():
        target = merged.setdefault(root(name), Net(root(name)))
        target.pins.extend(net.pins)
    for name, port in design.ports.items():
        port.net = root(name)
        target = merged.setdefault(port.net, Net(port.net))
        target.ports.append(name)
    design.nets = {name: net for name, net in merged.items() if not name.startswith("const:")}
    return design


# CONNECTIVITY

class Connectivity:
    """Driver and loads of every net, with each pin's direction from the LEF."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = {}                # (instance, pin): net name
        self.driver = {}                # net name: (instance, pin) or ("PIN", port)
        self.loads = {}                 # net name: [(instance, pin)]
        for net in design.nets.values():
            loads = []
            for instance_name, pin in net.pins:
                instance = design.instances.get(instance_name)
                if instance is None:
                    raise CheckError(f"net {net.name} names instance {instance_name}, which does not exist")
                master = library.master(instance.master)
                if pin not in master.pins:
                    raise CheckError(f"net {net.name} names pin {pin} of {instance.master}, which has none")
                direction, use = master.pins[pin]
                if use in ("POWER", "GROUND"):
                    continue
                self.net_of[(instance_name, pin)] = net.name
                if direction == "OUTPUT":
                    self.driver[net.name] = (instance_name, pin)
                else:
                    loads.append((instance_name, pin))
            for port_name in net.ports:
                port = design.ports.get(port_name)
                if port is not None and port.direction == "INPUT":
                    self.driver.setdefault(net.name, ("PIN", port_name))
            self.loads[net.name] = loads

    def master(self, instance_name):
        return self.library.master(self.design.instances[instance_name].master)

    def pin_net(self, instance_name, pin):
        return self.net_of.get((instance_name, pin))
