#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import CheckError, Connectivity, platform_lefs, read_def, read_library, read_verilog  # noqa: E402

MACRO_LEFS = ["fakeregfile_128x64.lef", "fakeram_256x64.lef"]

# CLASSES
# Each rule is (class, instance name pattern, master pattern), with the names that the flow's scripts and
# the layout tool give the cells they add. A cell whose name matches a rule but whose master does not is an
# error, like a cell that matches no rule.
TAPS = "taps and end caps"
FILL = "fill and decap"
MACROS = "SRAM macros"
LOGIC = "logic"
CLOCK_GATES = "clock gates"
CLOCK = "clock buffers and inverters"
HOLD = "hold buffers"
REPAIR = "repair buffers"
REBUILT = "rebuilt logic"
PORTS = "port buffers"
TIES = "tie cells"
SPARES = "spare cells"

CELL_CLASSES = [LOGIC, CLOCK_GATES, CLOCK, HOLD, REPAIR, REBUILT, PORTS, TIES, SPARES]
PHYSICAL_CLASSES = [TAPS, FILL, MACROS]

REPEATER = r"(BUFx\d+f?|HB\dxp67|INVx(\d+|p33|p67)|CKINVDCx\d+)_ASAP7_75t_(L|SL)"
GATE = r"[A-Z][A-Z0-9]*x(\d+|p\d+)\w*_ASAP7_75t_(L|SL)"

NAME_RULES = [
    (TAPS, r"(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_\w+", r"TAPCELL_ASAP7_75t_(L|SL|R)"),
    (FILL, r"FILLER_\d+_\d+", r"(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(L|SL)"),
    (SPARES, r"spare_\w+", r"(INV|BUF|NAND2|NOR2|AND2|OR2|XOR2|AO22|AOI22|OA22|TIELO|SDFH)x\w+_ASAP7_75t_(L|SL)"),
    (CLOCK, r"clkbuf_\w+|sram_clock_buffer\d*", REPEATER),
    (HOLD, r"hold\d+", REPEATER),
    (PORTS, r"(input|output|port_buffer)\d+", REPEATER),
    (REPAIR, r"(rebuffer|load_slew)\d+", REPEATER),
    (REBUILT, r"remap\d+", GATE),
]
TIE_MASTER = r"TIE(HI|LO)x1_ASAP7_75t_(L|SL)"
MACRO_MASTER = r"fake(regfile|ram)_\d+x\d+"
CLOCK_GATE_MASTER = r"ICG\w+_ASAP7_75t_(L|SL)"


class Unclassified(Exception):
    pass


def classify(name, master, synthesized):
    """Class of one cell of a layout, by its name and master."""
    for cell_class, name_pattern, master_pattern in NAME_RULES:
        if re.fullmatch(name_pattern, name):
            if not re.fullmatch(master_pattern, master):
                raise Unclassified(f"{name} ({master}) is named as {cell_class} but its master is not one")
            return cell_class
    if name in synthesized:
        if re.fullmatch(MACRO_MASTER, master):
            return MACROS
        if re.fullmatch(CLOCK_GATE_MASTER, master):
            return CLOCK_GATES
        if re.fullmatch(GATE, master):
            return LOGIC
        raise Unclassified(f"{name} ({master}) is a synthesized cell of an unknown master")
    # Ties are added at the floorplan, one for each load of a constant, and are named after the load.
    if re.fullmatch(TIE_MASTER, master):
        return TIES
    raise Unclassified(f"{name} ({master}) fits no class")


def classify_layout(design, synthesized):
    classes = {}
    unclassified = []
    for name, instance in design.instances.items():
        try:
            classes[name] = classify(name, instance.master, synthesized)
        except Unclassified as error:
            unclassified.append(str(error))
    return classes, unclassified


# SYNTHESIS AGAINST LAYOUT
def family(master):
    match = re.match(r"([A-Z][A-Z0-9]*?)x", master)
    if not match:
        return master
    return "INV" if match.group(1) == "CKINVDC" else match.group(1)


def name_stem(name, master, cell_class):
    if cell_class == TIES:
        return master
    return re.match(r"[A-Za-z_]*", name).group(0)


def without_vt(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", master)


def compare_synthesis(synthesized, design):
    changes = collections.Counter()
    removed = collections.Counter()
    for name, master in synthesized.items():
        instance = design.instances.get(name)
        if instance is None:
            changes["removed"] += 1
            removed[family(master)] += 1
        elif instance.master == master:
            changes["unchanged"] += 1
        elif re.match(r"DFFHQNx\d", master) and re.match(r"SDFHx\d", instance.master):
            changes["swapped to a scan flop"] += 1
        elif without_vt(instance.master) == without_vt(master):
            changes["threshold voltage changed"] += 1
        elif family(instance.master) == family(master):
            changes["resized"] += 1
        else:
            changes["another cell type"] += 1
    return changes, removed


# HOLD BUFFER ENDPOINTS
def sink_group(connectivity, classes, instance_name, pin):
    design = connectivity.design
    master = design.instances[instance_name].master
    base = re.sub(r"\[\d+\]$", "", pin)
    if re.fullmatch(MACRO_MASTER, master):
        unit = instance_name.split(".")[0]
        return f"SRAM {base} ({unit})"
    if re.match(r"(SDFH|DFF)", master):
        return {"D": "flop D", "SI": "flop SI", "SE": "flop scan enable"}.get(pin, f"flop {pin}")
    if re.match(r"ICG", master):
        return {"ENA": "clock-gate enable", "SE": "clock-gate scan enable"}.get(pin, f"clock gate {pin}")
    if classes[instance_name] in (LOGIC, REBUILT, SPARES):
        return "logic gate input"
    return f"other ({classes[instance_name]})"


# A chain runs on through hold, repair and port buffers, which pass the data on unchanged, and ends at
# any other cell or at a port.
PASS_THROUGH = (HOLD, REPAIR, PORTS)


def hold_endpoints(connectivity, classes):
    """Sink pins at the end of every hold buffer chain, grouped, and each buffer's groups."""
    design = connectivity.design
    outputs = {name: port for name, port in design.ports.items() if port.direction == "OUTPUT"}
    pins = collections.Counter()
    buffers = collections.Counter()
    seen_sinks = set()
    for name, cell_class in classes.items():
        if cell_class != HOLD:
            continue
        groups = set()
        frontier = [name]
        visited = set()
        while frontier:
            following = []
            for current in frontier:
                if current in visited:
                    continue
                visited.add(current)
                for output in connectivity.master(current).outputs():
                    net = connectivity.pin_net(current, output)
                    if net is None:
                        raise CheckError(f"hold buffer {current} has no net on {output}")
                    for port in design.nets[net].ports:
                        if port in outputs:
                            groups.add("output port")
                            if ("PIN", port) not in seen_sinks:
                                seen_sinks.add(("PIN", port))
                                pins["output port"] += 1
                    for load, pin in connectivity.loads[net]:
                        if classes[load] in PASS_THROUGH:
                            following.append(load)
                            continue
                        group = sink_group(connectivity, classes, load, pin)
                        groups.add(group)
                        if (load, pin) not in seen_sinks:
                            seen_sinks.add((load, pin))
                            pins[group] += 1
            frontier = following
        if not groups:
            raise CheckError(f"hold buffer {name} drives no sink")
        buffers[groups.pop() if len(groups) == 1 else "several groups"] += 1
    return pins, buffers


# REPORT
def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        lines.append("  ".join(cells))
    return "\n".join(lines)


def figure(value):
    return f"{value:,}"


def run(arguments):
    synthesized = {name: instance.master for name, instance in read_verilog(arguments.synth).instances.items()}
    print(f"cell classes: {arguments.label}, synthesized netlist {arguments.synth} "
          f"with {figure(len(synthesized))} cells")

    stage_counts = {}
    failed = False
    last = None
    for path in arguments.defs:
        design = read_def(path, connectivity=False)
        classes, unclassified = classify_layout(design, synthesized)
        for message in unclassified:
            print(f"cell classes: UNCLASSIFIED in {path}: {message}")
        if unclassified:
            failed = True
        stage = os.path.basename(path)
        stage_counts[stage] = collections.Counter(classes.values())
        last = (path, design, classes)
    if failed:
        print("cell classes: FAIL, cells that fit no class")
        return 1

    # CLASSES BY STAGE
    stages = list(stage_counts)
    rows = []
    for cell_class in CELL_CLASSES:
        rows.append([cell_class] + [figure(stage_counts[stage][cell_class]) for stage in stages])
    rows.append(["cells"] + [figure(sum(stage_counts[stage][name] for name in CELL_CLASSES)) for stage in stages])
    for cell_class in PHYSICAL_CLASSES:
        rows.append([cell_class] + [figure(stage_counts[stage][cell_class]) for stage in stages])
    rows.append(["components"] + [figure(sum(stage_counts[stage].values())) for stage in stages])
    print()
    print(table(rows, ["class"] + stages))

    # ADDED CELLS BY NAME
    path, design, classes = last
    stems = collections.defaultdict(collections.Counter)
    for name, cell_class in classes.items():
        if cell_class in (CLOCK, HOLD, REPAIR, REBUILT, PORTS, TIES, SPARES):
            stems[cell_class][name_stem(name, design.instances[name].master, cell_class)] += 1
    print()
    print(f"added cells of {os.path.basename(path)} by name:")
    for cell_class in CELL_CLASSES:
        if stems[cell_class]:
            print(f"  {cell_class}: " + ", ".join(f"{stem} {figure(count)}"
                                                for stem, count in stems[cell_class].most_common()))

    # SYNTHESIZED CELLS IN THE LAST LAYOUT
    changes, removed = compare_synthesis(synthesized, design)
    print()
    print(f"synthesized cells in {os.path.basename(path)}:")
    order = ["unchanged", "threshold voltage changed", "resized", "swapped to a scan flop", "another cell type",
             "removed"]
    print(table([[key, figure(changes[key])] for key in order], ["synthesized cell", "count"]))
    print("removed by cell type: " + ", ".join(f"{name} {count}" for name, count in removed.most_common()))

    # HOLD BUFFERS
    if arguments.hold_endpoints:
        macro_lefs = [os.path.join(arguments.platform_dir, "lef", name) for name in MACRO_LEFS]
        library = read_library(platform_lefs(arguments.platform_dir, macro_lefs))
        design = read_def(path, connectivity=True)
        connectivity = Connectivity(design, library)
        pins, buffers = hold_endpoints(connectivity, classes)
        groups = sorted(set(pins) | set(buffers), key=lambda group: (-pins[group], group))
        print()
        print(f"hold buffers of {os.path.basename(path)} by the sinks at the end of their chains:")
        rows = [[group, figure(pins[group]), figure(buffers[group])] for group in groups]
        rows.append(["all", figure(sum(pins.values())), figure(sum(buffers.values()))])
        print(table(rows, ["sink group", "sink pins", "hold buffers"]))
    print()
    print("cell classes: PASS, every cell classified")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Cells of a layout by class, stage by stage.")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the level")
    parser.add_argument("--def", dest="defs", action="append", required=True,
                        help="a stage's DEF, repeated in flow order; the last one is compared with synthesis")
    parser.add_argument("--label", default="layout", help="name of the layout in the report")
    parser.add_argument("--hold-endpoints", action="store_true", help="group the sinks of the last DEF's hold buffers")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms", "asap7"))
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except CheckError as error:
        print(f"cell classes: FAIL, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
