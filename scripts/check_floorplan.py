#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the specification's floorplan and scan targets."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import CheckError, Connectivity, platform_lefs, read_def, read_library, read_verilog  # noqa: E402

# TARGETS
UTILIZATION = 62.0                      # starting utilization of cells and macros over the core, %
ASPECT = 1.5                            # die width over height
ASPECT_TOLERANCE = 0.01
HEIGHT_STEP_UM = 1.08                   # die height step of the outline (4 rows, 30 sites)
MACROS = {"fakeregfile_128x64": 39, "fakeram_256x64": 1}   # NUM_CONN 80: 32 staging, 5 sub-command, 2 counter
ORIENTATIONS = {"N", "FN", "FS", "S"}   # R0, MY, MX, R180
MIN_LAYER = "M2"
MAX_LAYER = "M7"
CHAINS = 16
CHAIN_CLOCK = {chain: "core_clk" for chain in range(15)} | {15: "ahb_hclk"}

# Edge of every signal pin, first match wins.
PIN_SIDES = [
    (r"pdu_", "west"),
    (r"(hw|cpl)_", "east"),
    (r"(cmd|sub)_", "north"),
    (r"ahb_", "south"),
    (r"(core_clk|core_rst_n)$", "south"),
    (r"(scan_en|test_mode)$", "south"),
    (r"scan_(in|out)\[\d+\]$", "south"),
]


class Report:
    def __init__(self):
        self.misses = []

    def line(self, topic, text, ok=True):
        print(f"{topic:<12} {'ok  ' if ok else 'MISS'} {text}")
        if not ok:
            self.misses.append(f"{topic}: {text}")


# FLOW SETTINGS

def read_config(path, known):
    """Variables of a make include, with $(NAME) expanded from earlier lines and from known."""
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    values = dict(known)
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        # A configuration that includes another names it relative to its own folder.
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            inner_path = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(path)), included.group(1)))
            inner_dir = os.path.dirname(inner_path)
            inner = read_config(inner_path, {**known, "FLOW_DIR": inner_dir, "PROJECT_DIR": os.path.dirname(inner_dir)})
            values.update({name: value for name, value in inner.items() if name not in known})
            continue
        if re.match(r"\s*-?include\s", line):
            raise CheckError(f"{path}: include not understood: {line.strip()}")
        match = re.match(r"\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = re.sub(r"\$\((\w+)\)", lambda found: values.get(found.group(1), ""), value.strip())
        if operator == "?=" and name in values and name not in known:
            continue
        values[name] = (values.get(name, "") + " " + value).strip() if operator == "+=" else value
    return values


# GEOMETRY

def box_of(instance, master, dbu):
    width = round(master.width * dbu)
    height = round(master.height * dbu)
    if instance.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (instance.x, instance.y, instance.x + width, instance.y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design, library):
    if not design.rows:
        raise CheckError("the DEF has no ROW")
    boxes = []
    for site, x0, y0, x1, y_last in design.rows:
        if site not in library.sites:
            raise CheckError(f"row site {site} is not in the LEF")
        height = round(library.sites[site][1] * design.dbu)
        boxes.append((x0, y0, x1, y_last + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# CHECKS

def check_outline(report, design, library, netlist, core):
    die_width = design.um(design.die[2] - design.die[0])
    die_height = design.um(design.die[3] - design.die[1])
    ratio = die_width / die_height
    report.line("outline", f"die {die_width:.3f} x {die_height:.3f} um, width/height {ratio:.4f}, "
                f"target {ASPECT} within {ASPECT_TOLERANCE:.0%}",
                abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE)

    core_width = design.um(core[2] - core[0])
    core_height = design.um(core[3] - core[1])
    margins = [design.um(core[0] - design.die[0]), design.um(core[1] - design.die[1]),
               design.um(design.die[2] - core[2]), design.um(design.die[3] - core[3])]
    report.line("core", f"{core_width:.3f} x {core_height:.3f} um from the rows, margins west, south, east, "
                f"north {', '.join(f'{m:.3f}' for m in margins)} um")

    # Starting utilization: the synthesized netlist's cells and the macros, as the outline was sized.
    cell_area = 0.0
    macro_area = 0.0
    for instance in netlist.instances.values():
        master = library.master(instance.master)
        area = master.width * master.height
        if master.is_block:
            macro_area += area
        elif not master.is_physical:
            cell_area += area
    core_area = core_width * core_height
    utilization = 100 * (cell_area + macro_area) / core_area
    margin = (die_height - core_height) / 2
    smaller = (ASPECT * (die_height - HEIGHT_STEP_UM) - 2 * margin) * (die_height - HEIGHT_STEP_UM - 2 * margin)
    tolerance = 100 * (cell_area + macro_area) / smaller - utilization
    report.line("utilization", f"{cell_area:.1f} um2 of cells in the synthesized netlist and {macro_area:.1f} um2 "
                f"of macros over {core_area:.1f} um2 of core: {utilization:.2f}%, target {UTILIZATION:.0f}% "
                f"within {tolerance:.2f}% (one {HEIGHT_STEP_UM} um step of the die height)",
                abs(utilization - UTILIZATION) <= tolerance)

    placed = sum(library.master(i.master).width * library.master(i.master).height
                 for i in design.instances.values()
                 if not library.master(i.master).is_block and not library.master(i.master).is_physical)
    print(f"{'':<12}      placed layout: {placed:.1f} um2 of cells without taps and fill, "
          f"{100 * (placed + macro_area) / core_area:.2f}% with the macros")


def check_macros(report, design, library, core, halo, expected=None):
    dbu = design.dbu
    expected = expected or MACROS
    macros = []
    counts = {}
    for instance in design.instances.values():
        master = library.master(instance.master)
        if master.is_block:
            macros.append((instance, master))
            counts[master.name] = counts.get(master.name, 0) + 1
    wanted = ", ".join(f"{count} {name}" for name, count in expected.items())
    found = ", ".join(f"{count} {name}" for name, count in sorted(counts.items())) or "none"
    report.line("macros", f"{found} (specification: {wanted})", counts == expected)

    unplaced = [i.name for i, _ in macros if i.status not in ("PLACED", "FIXED", "COVER")]
    report.line("macros", f"{len(macros) - len(unplaced)} of {len(macros)} placed"
                + (f", unplaced: {unplaced[0]}" if unplaced else ""), not unplaced)
    if unplaced:
        return

    orientations = {}
    for instance, _ in macros:
        orientations.setdefault(instance.orient, []).append(instance.name)
    wrong = {orient: names for orient, names in orientations.items() if orient not in ORIENTATIONS}
    text = ", ".join(f"{orient} {len(names)}" for orient, names in sorted(orientations.items()))
    report.line("orientation", f"{text} (allowed {', '.join(sorted(ORIENTATIONS))})", not wrong)
    for orient, names in wrong.items():
        for name in names:
            print(f"{'':<12}      {name} is {orient}")

    boxes = [(instance.name, box_of(instance, master, dbu)) for instance, master in macros]
    outside = [name for name, box in boxes
               if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    report.line("macros", f"{len(boxes) - len(outside)} of {len(boxes)} inside the core"
                + (f", outside: {', '.join(outside[:3])}" if outside else ""), not outside)

    overlaps = [(a[0], b[0]) for index, a in enumerate(boxes) for b in boxes[index + 1:] if overlap(a[1], b[1])]
    report.line("macros", f"{len(overlaps)} overlapping pairs"
                + (f", such as {overlaps[0][0]} and {overlaps[0][1]}" if overlaps else ""), not overlaps)

    # Keep-outs: no standard cell, taps included, may reach into a macro's halo.
    halo_x, halo_y = round(halo[0] * dbu), round(halo[1] * dbu)
    zones = sorted((box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y, name) for name, box in boxes)
    intruders = []
    cells = 0
    for instance in design.instances.values():
        master = library.master(instance.master)
        if master.is_block:
            continue
        cells += 1
        if instance.x is None:
            continue
        box = box_of(instance, master, dbu)
        for zone in zones:
            if zone[0] >= box[2]:
                break
            if overlap(box, zone):
                intruders.append((instance.name, zone[4]))
                break
    report.line("halo", f"{len(intruders)} of {cells} standard cells inside a {halo[0]:g} x {halo[1]:g} um "
                f"macro halo", not intruders)
    for name, macro in intruders[:5]:
        print(f"{'':<12}      {name} in the halo of {macro}")


def pin_side(design, rect):
    x0, y0, x1, y1 = design.die
    sides = []
    if rect[0] <= x0:
        sides.append("west")
    if rect[2] >= x1:
        sides.append("east")
    if rect[1] <= y0:
        sides.append("south")
    if rect[3] >= y1:
        sides.append("north")
    return sides


def check_pins(report, design, library, config):
    low = library.layer_index(MIN_LAYER)
    high = library.layer_index(MAX_LAYER)
    for name, value in (("MIN_ROUTING_LAYER", MIN_LAYER), ("MAX_ROUTING_LAYER", MAX_LAYER)):
        setting = config.get(name)
        report.line("layers", f"{name} = {setting} in the flow settings (specification: {value})", setting == value)

    per_side = {}
    wrong_side = []
    wrong_layer = []
    unmatched = []
    signal = [port for port in design.ports.values() if port.use not in ("POWER", "GROUND") and not port.special]
    for port in signal:
        expected = next((side for pattern, side in PIN_SIDES if re.match(pattern, port.name)), None)
        if expected is None:
            unmatched.append(port.name)
            continue
        if not port.shapes or any(rect is None for _, rect in port.shapes):
            raise CheckError(f"pin {port.name} has no placed shape")
        for layer, rect in port.shapes:
            sides = pin_side(design, rect)
            if sides != [expected]:
                wrong_side.append((port.name, expected, "/".join(sides) or "no edge"))
            if not low <= library.layer_index(layer) <= high:
                wrong_layer.append((port.name, layer))
        per_side[expected] = per_side.get(expected, 0) + 1

    text = ", ".join(f"{side} {per_side.get(side, 0)}" for side in ("west", "north", "east", "south"))
    report.line("pins", f"{len(signal)} signal pins: {text}; {len(wrong_side)} on the wrong edge", not wrong_side)
    for name, expected, found in wrong_side[:10]:
        print(f"{'':<12}      {name} is on {found}, should be {expected}")
    report.line("pins", f"{len(unmatched)} signal pins without an edge rule"
                + (f": {', '.join(unmatched[:5])}" if unmatched else ""), not unmatched)
    report.line("layers", f"{len(wrong_layer)} signal pin shapes outside {MIN_LAYER} to {MAX_LAYER}"
                + (f", such as {wrong_layer[0][0]} on {wrong_layer[0][1]}" if wrong_layer else ""), not wrong_layer)

    routed = [net for net in design.nets.values() if net.layers and net.use not in ("POWER", "GROUND")]
    if routed:
        above = [net.name for net in routed if any(library.layer_index(layer) > high
                                                    for layer in net.layers if layer in library.routing_layers)]
        report.line("layers", f"{len(routed)} routed signal nets, {len(above)} with wires above {MAX_LAYER}"
                    + (f", such as {above[0]}" if above else ""), not above)
    else:
        print(f"{'':<12}      no signal wiring in this DEF, wire layers not checked")


# SCAN CHAINS

def is_buffer(name):
    return re.match(r"(BUF|HB)", name) is not None


def is_inverter(name):
    return re.match(r"(INV|CKINV)", name) is not None


class ScanTrace:
    def __init__(self, design, library):
        self.design = design
        self.graph = Connectivity(design, library)
        self.root_cache = {}

    def master(self, instance):
        return self.graph.master(instance)

    def is_register(self, instance):
        master = self.master(instance)
        return master.is_block or ("CLK" in master.pins and not master.name.startswith("ICG"))

    def clock_root(self, net):
        """The input port that clocks a net, through buffers, inverters and clock gates."""
        start = net
        if start in self.root_cache:
            return self.root_cache[start]
        root = None
        for _ in range(200):
            driver = self.graph.driver.get(net)
            if driver is None:
                break
            instance, pin = driver
            if instance == "PIN":
                root = pin
                break
            master = self.master(instance)
            if master.name.startswith("ICG"):
                net = self.graph.pin_net(instance, "CLK")
            elif (is_buffer(master.name) or is_inverter(master.name)) and len(master.inputs()) == 1:
                net = self.graph.pin_net(instance, master.inputs()[0])
            else:
                break
            if net is None:
                break
        self.root_cache[start] = root
        return root

    def register_clock(self, instance):
        master = self.master(instance)
        for pin in master.inputs():
            if pin == "CLK" or (master.is_block and "clk" in pin.lower()):
                net = self.graph.pin_net(instance, pin)
                if net is not None:
                    return self.clock_root(net)
        return None

    def next_stages(self, net):
        """SI pins and scan_out ports that a net reaches through buffers and inverters, with inversions."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.design.nets[current].ports:
                if port.startswith("scan_out["):
                    found.append(("PIN", port, inversions))
            for instance, pin in self.graph.loads.get(current, []):
                master = self.master(instance)
                if pin == "SI" and "SE" in master.pins:
                    found.append((instance, pin, inversions))
                elif is_buffer(master.name) or is_inverter(master.name):
                    out = self.graph.pin_net(instance, master.outputs()[0])
                    if out is not None:
                        queue.append((out, inversions + (1 if is_inverter(master.name) else 0)))
        return found

    def data_sources(self, instance, limit=50000):
        """Clocks of the registers in the fan-in cone of a flop's D pin."""
        clocks = set()
        start = self.graph.pin_net(instance, "D")
        queue = [start] if start else []
        seen = set()
        while queue and len(seen) < limit:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.graph.driver.get(net)
            if driver is None or driver[0] == "PIN":
                continue
            source = driver[0]
            if self.is_register(source):
                clocks.add(self.register_clock(source))
                continue
            for pin in self.master(source).inputs():
                net_in = self.graph.pin_net(source, pin)
                if net_in is not None:
                    queue.append(net_in)
        return clocks

    def data_loads(self, instance, limit=32):
        """Register pins that a flop's output reaches through a small cone, scan inputs aside.
        None where the cone is larger than limit nets or reaches a port."""
        found = set()
        start = self.graph.pin_net(instance, "QN")
        queue = [start] if start else []
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(seen) > limit or any(not port.startswith("scan_out[") for port in self.design.nets[net].ports):
                return None
            for load, pin in self.graph.loads.get(net, []):
                if pin in ("SI", "SE"):
                    continue
                if self.is_register(load):
                    found.add((load, pin))
                    continue
                for out in self.master(load).outputs():
                    net_out = self.graph.pin_net(load, out)
                    if net_out is not None:
                        queue.append(net_out)
        return found

    def first_stage(self, instance, clock):
        """Whether a flop takes another clock's data and passes it only to one flop of its own clock,
        as a synchronizer's first stage does. Registers that capture held data under a handshake
        feed wider logic and are not first stages."""
        foreign = {source for source in self.data_sources(instance) if source not in (clock, None)}
        if not foreign:
            return foreign, False
        loads = self.data_loads(instance)
        if loads is None or len(loads) != 1:
            return foreign, False
        load, pin = next(iter(loads))
        return foreign, pin == "D" and self.register_clock(load) == clock


def check_scan(report, design, library):
    trace = ScanTrace(design, library)
    scan_ins = sorted(p for p in design.ports if re.match(r"scan_in\[\d+\]$", p))
    scan_outs = sorted(p for p in design.ports if re.match(r"scan_out\[\d+\]$", p))
    report.line("scan", f"{len(scan_ins)} scan_in and {len(scan_outs)} scan_out ports "
                f"(specification: {CHAINS} chains)", len(scan_ins) == CHAINS and len(scan_outs) == CHAINS)

    scan_flops = {name for name, instance in design.instances.items()
                  if {"SI", "SE"} <= set(library.master(instance.master).pins)}
    plain_flops = [name for name, instance in design.instances.items()
                   if name not in scan_flops and trace.is_register(name) and not library.master(instance.master).is_block]
    without_twin = [name for name in plain_flops
                    if not {"RESETN", "SETN"} & set(library.master(design.instances[name].master).pins)]
    report.line("scan", f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan, "
                f"{len(without_twin)} of them without an asynchronous reset (these must be scan flops)",
                not without_twin and scan_flops)
    for name in without_twin[:5]:
        print(f"{'':<12}      {name} ({design.instances[name].master}) is not a scan flop")

    placed_in = {}
    chains = {}
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if port not in design.ports or design.ports[port].net not in design.nets:
            report.line("scan", f"chain {chain}: no net on {port}", False)
            continue
        net = design.ports[port].net
        flops = []
        inversions = 0
        end = None
        while True:
            stages = trace.next_stages(net)
            if len(stages) != 1:
                text = ", ".join(f"{a}/{b}" for a, b, _ in stages[:4]) or "nothing"
                report.line("scan", f"chain {chain}: net {net} after {len(flops)} flops reaches {text}, "
                            f"not exactly one next stage", False)
                break
            instance, pin, inverted = stages[0]
            inversions += inverted
            if instance == "PIN":
                end = pin
                break
            if instance in placed_in:
                report.line("scan", f"chain {chain}: {instance} is already in chain {placed_in[instance]}", False)
                break
            placed_in[instance] = chain
            flops.append(instance)
            net = trace.graph.pin_net(instance, "QN")
            inversions += 1
            if net is None:
                report.line("scan", f"chain {chain}: {instance} has no QN net", False)
                break
        if end is None:
            continue
        if end != f"scan_out[{chain}]":
            report.line("scan", f"chain {chain}: runs from scan_in[{chain}] to {end}", False)
            continue
        chains[chain] = (flops, inversions)

    # Clock domain of each chain and its last flop
    for chain, (flops, inversions) in sorted(chains.items()):
        clocks = {}
        for flop in flops:
            clock = trace.register_clock(flop)
            clocks[clock] = clocks.get(clock, 0) + 1
        expected = CHAIN_CLOCK[chain]
        text = ", ".join(f"{count} on {clock}" for clock, count in clocks.items()) or "no flop"
        report.line("scan", f"chain {chain}: {len(flops)} flops, {inversions} inversions, {text} "
                    f"(specification: {expected})", set(clocks) == {expected} and flops)
        if flops:
            last = flops[-1]
            foreign, first = trace.first_stage(last, expected)
            if first:
                text = f"a synchronizer's first stage on data of {', '.join(sorted(foreign))}"
            elif foreign:
                text = f"which captures held {', '.join(sorted(foreign))} data into wider logic, not a synchronizer"
            else:
                text = "which captures no other clock's data"
            report.line("scan", f"chain {chain}: ends on {last}, {text}", not first)

    missing = sorted(scan_flops - set(placed_in))
    report.line("scan", f"{len(placed_in)} of {len(scan_flops)} scan flops in exactly one chain"
                + (f", {len(missing)} in none, such as {missing[0]}" if missing else ""), not missing)
    return chains


# MAIN

def run(args):
    platform_dir = args.platform_dir or os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    flow_dir = os.path.dirname(os.path.abspath(args.config))
    config = read_config(args.config, {"PLATFORM_DIR": platform_dir, "FLOW_DIR": flow_dir,
                                       "PROJECT_DIR": os.path.dirname(flow_dir)})
    macro_lefs = config.get("ADDITIONAL_LEFS", "").split()
    if not macro_lefs:
        raise CheckError(f"{args.config}: no ADDITIONAL_LEFS")
    library = read_library(platform_lefs(platform_dir, macro_lefs))
    halo = [float(value) for value in config.get("MACRO_PLACE_HALO", "").split()]
    if len(halo) != 2:
        raise CheckError(f"{args.config}: MACRO_PLACE_HALO is not 'x y'")

    print(f"layout       {args.def_file}")
    print(f"settings     {args.config}")
    print(f"netlist      {args.netlist}")
    design = read_def(args.def_file)
    netlist = read_verilog(args.netlist)
    report = Report()
    core = core_box(design, library)
    check_outline(report, design, library, netlist, core)
    # A configuration may name its own macro counts (MACRO_COUNTS, master:count pairs).
    expected = None
    if config.get("MACRO_COUNTS"):
        expected = {}
        for pair in config["MACRO_COUNTS"].split():
            name, _, count = pair.partition(":")
            if not count.isdigit():
                raise CheckError(f"{args.config}: MACRO_COUNTS entry {pair} is not master:count")
            expected[name] = int(count)
    check_macros(report, design, library, core, halo, expected)
    check_pins(report, design, library, config)
    check_scan(report, design, library)
    return report


def make_bad_copy(source, target):
    """A copy of the layout with one staging macro turned R90 and pdu_tvalid moved to the east edge."""
    die_width = None
    macro_done = pin_done = False
    with open(source) as reader, open(target, "w") as writer:
        in_pin = False
        for line in reader:
            if line.startswith("DIEAREA"):
                die_width = int(re.findall(r"-?\d+", line)[2])
            if not macro_done and " fakeregfile_128x64 " in line and "u_staging" in line:
                line = re.sub(r"\)\s+(N|FN|FS|S)\s*;", ") W ;", line)
                macro_done = True
            if re.match(r"\s*- pdu_tvalid ", line):
                in_pin = True
            if in_pin and re.search(r"\+\s*(FIXED|PLACED)", line):
                line = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", lambda m: f"( {die_width - int(m.group(1))} {m.group(2)} )",
                              line, count=1)
                in_pin = False
                pin_done = True
            writer.write(line)
    if not (macro_done and pin_done):
        raise CheckError("could not make the bad copy: no staging macro or no pdu_tvalid pin found")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or later DEF")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that sized the outline")
    parser.add_argument("--platform-dir", help="ASAP7 platform folder (default $PLATFORM_DIR)")
    parser.add_argument("--test", metavar="FOLDER",
                        help="write a bad copy of the DEF into FOLDER and pass only if the check fails on it")
    args = parser.parse_args()

    try:
        if args.test:
            os.makedirs(args.test, exist_ok=True)
            bad = os.path.join(args.test, "bad_floorplan.def")
            make_bad_copy(args.def_file, bad)
            args.def_file = bad
            report = run(args)
            expected = ["orientation", "pins"]
            seen = [topic for topic in expected if any(miss.startswith(topic + ":") for miss in report.misses)]
            print(f"floorplan check test: {len(report.misses)} misses on the bad copy, expected misses "
                  f"{'seen' if seen == expected else 'NOT seen'} ({', '.join(expected)})")
            return 0 if seen == expected else 1
        report = run(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"floorplan check: FAIL, cannot run: {error}")
        return 2
    print(f"floorplan check: {'PASS' if not report.misses else f'FAIL, {len(report.misses)} misses'}")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
