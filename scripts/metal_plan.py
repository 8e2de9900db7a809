#!/usr/bin/env python3
"""Gate-level plan of the metal revision on the underflow revision's netlist.

FATAL bit 0 and ERR_INFO bit 31 each get a clear: the feedback of the register into its own next state
is cut and taken through a gate with the clear, so that the register holds only while no clear comes.
Both clears are decoded afresh from the address, write data and strobe registers. The underflow
revision's own clear of UNDERFLOW_INFO already ends a crossing path with little slack, so the plan puts
no load on its gates. Nets are found by their function in a bit-parallel simulation from random register
values, with register writes to the low words made common so that one-word decodes are seen.

Each gate input lists every net that carries its value; the metal stage takes the one with the most
setup slack, and a spare gate of the named master for each gate. With --synthesis the plan is written as
new cells on the first net of each list, for flow/eco_netlist.tcl, which gives the synthesis-level
netlist of the metal revision.
"""

import argparse
import copy
import glob
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist  # noqa: E402
import eco_plan  # noqa: E402

LANES = 2048
PREFIX = "metal_clear"
MASTERS = {
    "AND2": ("AND2x2_ASAP7_75t_L", lambda a, b: a & b),
    "NAND2": ("NAND2x1_ASAP7_75t_L", lambda a, b: ~(a & b)),
    "NOR2": ("NOR2x1_ASAP7_75t_L", lambda a, b: ~(a | b)),
    "OR2": ("OR2x2_ASAP7_75t_L", lambda a, b: a | b),
    "INV": ("INVx2_ASAP7_75t_L", lambda a: ~a),
    "AO22": ("AO22x1_ASAP7_75t_L", lambda a, b: a & b),
}
INPUT_PINS = {1: ["A"], 2: ["A", "B"]}
# A spare AO22 keeps B1 and B2 on its cluster's low tie, so it serves as an AND of A1 and A2.
FORM_PINS = {"AO22": ["A1", "A2"]}


PlanError = eco_plan.PlanError


def presource(design, address_registers, seed, likely=()):
    """Every register output and input port gets a random value, drawn in name order so that a changed
    copy of the netlist sees the same values. The register address is mostly one of the low eight words,
    and the registers in likely are mostly 1, so that register writes are common."""
    netlist = design.netlist
    sim = design.sim
    draw = random.Random(seed)
    for name in sorted(netlist.cells):
        if netlist.combinational(name):
            continue
        master, pins = netlist.cells[name]
        cell = netlist.library.get(master)
        for pin, net in sorted(pins.items()):
            if cell and pin in cell["outputs"]:
                sim.source(net, draw.getrandbits(LANES))
    for net in sorted(netlist.inputs):
        sim.source(net, draw.getrandbits(LANES))
    words = [draw.randrange(8) if draw.random() < 0.75 else draw.randrange(1024) for _ in range(LANES)]
    for bit, register in enumerate(address_registers):
        value = sum(((word >> bit) & 1) << lane for lane, word in enumerate(words))
        sim.source(design.inverted_output(register), ~value)
    for register, state in likely:
        value = sum((draw.random() < 0.8) << lane for lane in range(LANES))
        sim.source(design.inverted_output(register), ~value if state else value)


class Plan:
    """New gates and reconnected pins, with the values of the new nets. A gate input is a list of nets
    that carry the same value."""

    def __init__(self, design):
        self.design = design
        self.gates = []
        self.repins = []
        self.values = {}
        self.notes = []

    def value(self, nets):
        net = nets[0]
        if net in self.values:
            return self.values[net]
        return self.design.sim.value(net)

    def gate(self, label, kind, inputs, *others):
        """A new gate; others are further (kind, inputs) forms of the same function, of which the metal
        stage takes the one whose inputs have the most slack."""
        output = f"{PREFIX}_{label}"
        forms = []
        for form_kind, form_inputs in [(kind, inputs)] + list(others):
            master, function = MASTERS[form_kind]
            value = function(*[self.value(nets) for nets in form_inputs]) & self.design.mask
            if forms and value != self.values[output]:
                raise PlanError(f"the forms of {label} compute different things")
            self.values[output] = value
            pins = FORM_PINS.get(form_kind, INPUT_PINS[len(form_inputs)])
            forms.append((master, dict(zip(pins, form_inputs))))
        self.gates.append((label, forms, output))
        return [output]

    def nets(self, value, what, avoid=()):
        """Every driven net with this value outside the cells in avoid, or inside them if there is no
        other."""
        every = self.design.nets_with(value)
        if not every:
            raise PlanError(f"no net carries {what}")
        nets = [net for net in every if self.design.netlist.driver[net][0] not in avoid]
        if not nets:
            self.notes.append(f"{what} only on nets of the clear of UNDERFLOW_INFO: {', '.join(sorted(every))}")
            nets = every
        return sorted(nets)


def feedback_pins(design, register):
    """Pins in the register's next-state cone that read the register itself, through its QN or a
    buffer or inverter of it, with the polarity that each reads."""
    netlist = design.netlist
    mask = design.mask
    d_net = netlist.cells[register][1]["D"]
    state = design.value(register)
    cone = netlist.fanin_cone(d_net, 2000)
    found = []
    for net in sorted(cone):
        source = netlist.driver.get(net)
        if not source or not netlist.combinational(source[0]):
            continue
        master, pins = netlist.cells[source[0]]
        for pin in netlist.library[master]["inputs"]:
            if pin not in pins:
                continue
            value = design.sim.value(pins[pin])
            if value == state:
                found.append((source[0], pin, pins[pin], False))
            elif value == ~state & mask:
                found.append((source[0], pin, pins[pin], True))
    # A pin behind another feedback pin reads the register through it, so only the first cut is made.
    cut = []
    for cell, pin, net, inverted in found:
        if not any(net != other and net in netlist.fanin_cone(other, 50) for _, _, other, _ in found):
            cut.append((cell, pin, net, inverted))
    if not cut:
        raise PlanError(f"no pin in the next-state cone of {register} reads the register")
    return cut


def endpoints(netlist, cell):
    """Register pins and ports that the cell's output reaches through combinational cells."""
    master, pins = netlist.cells[cell]
    outputs = [pins[pin] for pin in netlist.library[master]["outputs"] if pin in pins]
    seen = set(outputs)
    stack = list(outputs)
    found = set()
    while stack:
        net = stack.pop()
        if net in netlist.outputs:
            found.add(("port", net))
        for load, pin in netlist.loads[net]:
            if not netlist.combinational(load):
                found.add((load, pin))
                continue
            load_master, load_pins = netlist.cells[load]
            for out_pin in netlist.library[load_master]["outputs"]:
                net_out = load_pins.get(out_pin)
                if net_out and net_out not in seen:
                    seen.add(net_out)
                    stack.append(net_out)
    return found


def hold_with_clear(plan, register, clear, label):
    """The register's feedback pins read the register held only while no clear comes."""
    design = plan.design
    qn = [design.inverted_output(register)]
    kept_n = None
    kept = None
    for cell, pin, net, inverted in feedback_pins(design, register):
        reached = endpoints(design.netlist, cell)
        if reached != {(register, "D")}:
            raise PlanError(f"{cell} also drives {sorted(reached - {(register, 'D')})[:3]}, so its pin {pin} cannot be cut")
        if inverted:
            if kept_n is None:
                kept_n = plan.gate(f"{label}_hold_n", "OR2", [[net], clear])
            plan.repins.append((cell, pin, kept_n[0]))
        else:
            if kept is None:
                kept = plan.gate(f"{label}_hold", "NOR2", [qn, clear])
            plan.repins.append((cell, pin, kept[0]))


def changed_netlist(netlist, plan):
    """A copy of the netlist with the plan's gates and reconnections, for the check."""
    changed = copy.copy(netlist)
    changed.cells = dict(netlist.cells)
    changed.driver = dict(netlist.driver)
    for label, forms, output in plan.gates:
        master, pins = forms[0]
        name = f"{PREFIX}_{label}_cell"
        changed.cells[name] = (master, dict({pin: nets[0] for pin, nets in pins.items()}, Y=output))
        changed.driver[output] = (name, "Y")
    for cell, pin, net in plan.repins:
        master, pins = changed.cells[cell]
        changed.cells[cell] = (master, dict(pins, **{pin: net}))
    return changed


def plan_patch(netlist, seed, mistake=False):
    eco_plan.LANES = LANES
    design = eco_plan.Design(netlist, seed)
    fatal = design.register(r"u_regs\.u_core\.fatal_underflow\$.*")
    err_valid = design.register(r"u_regs\.u_core\.err_valid\$.*")
    req_sync = design.register(r"u_regs\.u_req_sync\.stage2\$.*")
    ack = design.register(r"u_regs\.u_core\.ack\$.*")
    scrub = design.register(r"u_subcmd_table\.scrub_busy\$.*")
    req_write = design.register(r"u_regs\.u_ahb\.req_write\$.*")
    req_addr = design.registers(r"u_regs\.u_ahb\.req_addr\[(\d+)\]\$.*", 10)
    req_wdata_31 = design.register(r"u_regs\.u_ahb\.req_wdata\[31\]\$.*")
    likely = [(req_sync, 1), (ack, 0), (scrub, 0), (req_write, 1), (req_wdata_31, 1)]
    presource(design, req_addr, seed, likely)
    design.run()
    value = design.value
    mask = design.mask
    plan = Plan(design)
    notes = []

    # CLEARS
    address = [value(register) for register in req_addr]

    def word(number, bits):
        result = mask
        for bit in bits:
            result &= address[bit] if (number >> bit) & 1 else ~address[bit] & mask
        return result

    strobe = value(req_sync) & ~value(ack) & ~value(scrub) & value(req_write) & mask
    wdata_31 = value(req_wdata_31)
    underflow_clear = strobe & word(5, range(10)) & wdata_31
    err_clear = strobe & word(7, range(10)) & wdata_31
    if not underflow_clear or not err_clear:
        raise PlanError("the simulation never writes word 5 or word 7")

    # The underflow revision's decode and clear of UNDERFLOW_INFO take no new load.
    existing_clear = design.net_with(underflow_clear, "the clear of UNDERFLOW_INFO bit 31")
    avoid = {netlist.driver[net][0] for net in netlist.fanin_cone(existing_clear, 60)
             if net in netlist.driver and netlist.combinational(netlist.driver[net][0])}
    notes.append(f"clear of UNDERFLOW_INFO on {existing_clear}, whose {len(avoid)} cone cells take no new load")

    def nets(number, bits, what):
        return plan.nets(word(number, bits), what, avoid)

    write_n = plan.gate("write_n", "NAND2", [plan.nets(strobe, "the write strobe", avoid),
                                             plan.nets(wdata_31, "write data bit 31", avoid)])
    # Where no net decodes bits 9:4, two nets that decode parts of them are joined by one more gate.
    def clear_bits(bits, what):
        if design.nets_with(word(0, bits)):
            return nets(0, bits, what)
        for split in range(1, len(bits)):
            low, high = bits[:split], bits[split:]
            if design.nets_with(word(0, low)) and design.nets_with(word(0, high)):
                parts = [nets(0, high, f"address bits {high[-1]}:{high[0]} clear"),
                         nets(0, low, f"address bits {low[-1]}:{low[0]} clear")]
                return plan.gate(f"clear_{high[-1]}_{low[0]}", "AND2", parts, ("AO22", parts))
        raise PlanError(f"no net carries {what}, nor two parts of it")

    upper_bits = list(range(4, 10))
    upper_forms = []
    if design.nets_with(~word(0, upper_bits) & mask):
        upper_forms.append(("NOR2", [plan.nets(~word(0, upper_bits) & mask, "address bits 9:4 not all clear", avoid),
                                     nets(8, [3], "address bit 3 set")]))
    upper = plan.gate("upper", "AND2", [clear_bits(upper_bits, "address bits 9:4 clear"),
                                        nets(0, [3], "address bit 3 clear")], *upper_forms)
    bits_2_0 = plan.gate("bits_2_0", "NOR2", [nets(0, [2], "address bit 2 clear"), nets(0, [0], "address bit 0 clear")],
                         ("AND2", [nets(4, [2], "address bit 2 set"), nets(1, [0], "address bit 0 set")]))
    select = {}
    for label, number, bit_1 in (("err", 7, "set"), ("fatal", 5, "clear")):
        low = plan.gate(f"{label}_low", "AND2", [bits_2_0, nets(number, [1], f"address bit 1 {bit_1}")])
        select_n = plan.gate(f"{label}_select_n", "NAND2", [upper, low])
        select[label] = plan.gate(f"{label}_clear", "NOR2", [select_n, write_n])
    if plan.value(select["err"]) != err_clear or plan.value(select["fatal"]) != underflow_clear:
        raise PlanError("the decoded clears compute something else")
    if mistake:
        select["err"] = select["fatal"]

    notes += plan.notes

    # HOLD TERMS
    hold_with_clear(plan, fatal, select["fatal"], "fatal")
    hold_with_clear(plan, err_valid, select["err"], "err")

    # CHECK
    # The changed netlist must give each register the next state of the old one with the register
    # replaced by register AND NOT clear, from the same random values.
    changed = changed_netlist(design.netlist, plan)
    for register, clear in ((fatal, underflow_clear), (err_valid, err_clear)):
        d_net = netlist.cells[register][1]["D"]
        after = eco_plan.Design(changed, seed)
        presource(after, req_addr, seed, likely)
        reference = eco_plan.Design(netlist, seed)
        presource(reference, req_addr, seed, likely)
        held = value(register) & ~clear & mask
        reference.sim.source(design.inverted_output(register), ~held)
        if after.sim.value(d_net) != reference.sim.value(d_net):
            raise PlanError(f"the next state of {register} is not the old one with the clear")
        if after.sim.value(d_net) == design.sim.value(d_net):
            raise PlanError(f"the next state of {register} does not change with the clear")
        notes.append(f"{register}: next state checked on {LANES} random draws")
    return plan, notes


def write_layout(plan, path, netlist_path, notes):
    with open(path, "w") as handle:
        handle.write(f"# Generated by scripts/metal_plan.py from {netlist_path}: {len(plan.gates)} gates, "
                     f"{len(plan.repins)} pins connected again.\n")
        for note in notes:
            handle.write(f"# {note}\n")
        for label, forms, output in plan.gates:
            choices = []
            for master, pins in forms:
                pairs = " ".join(f"{pin} {{{' '.join(eco_plan.tcl(net) for net in nets)}}}" for pin, nets in pins.items())
                choices.append(f"{{{master} {{{pairs}}}}}")
            handle.write(f"metal::gate {label} {{{' '.join(choices)}}} {output}\n")
        for cell, pin, net in plan.repins:
            handle.write(f"metal::repin {eco_plan.tcl(cell)} {pin} {eco_plan.tcl(net)}\n")


def write_synthesis(plan, path, netlist_path, notes):
    lines = []
    for label, forms, output in plan.gates:
        master, pins = forms[0]
        # A Verilog netlist cannot give a cell and a net one name.
        cell = f"{PREFIX}_gate_{label}"
        lines.append(f"eco::net {output}")
        lines.append(f"eco::cell {cell} {master}")
        for pin, nets in pins.items():
            lines.append(f"eco::pin {cell} {pin} {eco_plan.tcl(nets[0])}")
        lines.append(f"eco::pin {cell} Y {output}")
    for cell, pin, net in plan.repins:
        lines.append(f"eco::pin {eco_plan.tcl(cell)} {pin} {eco_plan.tcl(net)}")
    with open(path, "w") as handle:
        handle.write(f"# Generated by scripts/metal_plan.py --synthesis from {netlist_path}: {len(plan.gates)} new "
                     f"cells.\n")
        for note in notes:
            handle.write(f"# {note}\n")
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the underflow revision's final or synthesis-level netlist")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                  "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--synthesis", action="store_true", help="write new cells for flow/eco_netlist.tcl")
    parser.add_argument("--test", action="store_true",
                        help="plan with a wrong gate in the clear of ERR_INFO; passes only if the check refuses it")
    args = parser.parse_args()

    library_dir = os.path.join(args.platform_dir, "lib", "NLDM")
    paths = []
    for vt in ("LVT", "SLVT"):
        for kind in ("AO", "INVBUF", "OA", "SIMPLE"):
            paths += glob.glob(os.path.join(library_dir, f"asap7sc7p5t_{kind}_{vt}_SS_nldm_2*.lib*"))
        paths += glob.glob(os.path.join(library_dir, f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"))
    paths += [os.path.join(library_dir, name) for name in ("fakeregfile_128x64.lib", "fakeram_256x64.lib")]
    if len(paths) != 12:
        print(f"metal plan: expected 12 libraries, found {len(paths)}", file=sys.stderr)
        return 2
    netlist = eco_netlist.Netlist(args.netlist, eco_netlist.read_liberty(paths))

    if args.test:
        try:
            plan_patch(netlist, seed=1, mistake=True)
        except PlanError as error:
            print(f"metal plan test: the wrong gate was refused ({error})")
            return 0
        print("metal plan test: a plan with a wrong gate passed the check", file=sys.stderr)
        return 1

    try:
        plan, notes = plan_patch(netlist, seed=1)
        again, _ = plan_patch(netlist, seed=2)
        if (again.gates, again.repins) != (plan.gates, plan.repins):
            raise PlanError("a second simulation with other random values chose other nets")
    except (PlanError, ValueError, KeyError) as error:
        print(f"metal plan: {error}", file=sys.stderr)
        return 1
    (write_synthesis if args.synthesis else write_layout)(plan, args.out, args.netlist, notes)
    print(f"metal plan: {len(plan.gates)} gates and {len(plan.repins)} pins connected again, written to {args.out}")
    for note in notes:
        print(f"metal plan: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
