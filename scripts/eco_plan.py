#!/usr/bin/env python3
"""Gate-level patch of the underflow ECO for the routed base netlist, written as Tcl for flow/eco_apply.tcl.

With --synthesis the same patch is planned on the base's synthesis netlist, with plain flops for the new
registers, for flow/eco_netlist.tcl: the ECO's synthesis-level netlist, which sign-off's equivalence
compares with the ECO's final netlist.

The base netlist keeps the names of its registers, not of its nets. The nets that the patch needs are
found by their function: the registers and ports drive random values in a bit-parallel simulation of
the combinational logic, and a net is taken where its values equal the function that the RTL names.
"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist  # noqa: E402

LANES = 256
WIDTH = 24                  # outstanding-byte count
CONN_BITS = 7
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
PLAIN_FLOP = "DFFHQNx1_ASAP7_75t_L"
FLOP = SCAN_FLOP


class PlanError(Exception):
    pass


class Patch:
    """New cells and nets, and the reconnections of existing pins, in the order they are made."""

    def __init__(self, prefix):
        self.prefix = prefix
        self.lines = []
        self.count = 0
        self.cells = 0

    def net(self):
        self.count += 1
        name = f"{self.prefix}_n{self.count}"
        self.lines.append(f"eco::net {name}")
        return name

    def cell(self, master, pins, name=None):
        """A new cell; pins maps input pins to nets, and the output pin Y or QN gets a new net."""
        self.cells += 1
        if name is None:
            name = f"{self.prefix}_{self.cells}"
        output = self.net()
        self.lines.append(f"eco::cell {tcl(name)} {master}")
        for pin, net in pins.items():
            self.lines.append(f"eco::pin {tcl(name)} {pin} {tcl(net)}")
        out_pin = "QN" if master.startswith("SDF") else "Y"
        self.lines.append(f"eco::pin {tcl(name)} {out_pin} {output}")
        return name, output

    def move_loads(self, net, new_net, keep):
        """Every load of net but the cells in keep goes to new_net."""
        self.lines.append(f"eco::move_loads {tcl(net)} {new_net} {{{' '.join(tcl(name) for name in keep)}}}")

    def repin(self, cell, pin, net):
        self.lines.append(f"eco::pin {tcl(cell)} {pin} {tcl(net)}")


def tcl(name):
    """A name as one Tcl word, with the database's escapes before brackets."""
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    return "{" + escaped + "}"


class Design:
    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.sim = eco_netlist.Simulation(netlist, LANES, seed=seed)
        self.mask = self.sim.mask
        self.signatures = None

    def register(self, pattern):
        """The one register whose name matches the pattern."""
        found = [name for name in self.netlist.cells if re.fullmatch(pattern, name) and self.netlist.is_register(name)]
        if len(found) != 1:
            raise PlanError(f"{len(found)} registers match {pattern}: {found[:4]}")
        return found[0]

    def registers(self, pattern, count):
        found = {}
        for name in self.netlist.cells:
            match = re.fullmatch(pattern, name)
            if match and self.netlist.is_register(name):
                found[int(match.group(1))] = name
        if sorted(found) != list(range(count)):
            raise PlanError(f"registers {pattern}: found bits {sorted(found)}, expected 0 to {count - 1}")
        return [found[bit] for bit in range(count)]

    def inverted_output(self, register):
        """The net on the register's QN pin, the complement of its value."""
        master, pins = self.netlist.cells[register]
        if "QN" not in pins:
            raise PlanError(f"{register} ({master}) has no connected QN pin")
        return pins["QN"]

    def value(self, register):
        return ~self.sim.value(self.inverted_output(register)) & self.mask

    def run(self):
        for net in list(self.netlist.driver):
            self.sim.value(net)
        self.signatures = {}
        for net, value in self.sim.values.items():
            self.signatures.setdefault(value, []).append(net)

    def nets_with(self, value):
        return [net for net in self.signatures.get(value & self.mask, []) if net in self.netlist.driver]

    def net_with(self, value, what):
        """A driven net with exactly these values, the one with the fewest loads."""
        nets = self.nets_with(value)
        if not nets:
            raise PlanError(f"no net carries {what}")
        return min(nets, key=lambda net: (len(self.netlist.loads[net]), net))

    def true_output(self, register, patch):
        """A net that carries the register's value: behind its QN through inverters and buffers only,
        or a new inverter."""
        polarity = {self.inverted_output(register): 1}
        queue = [self.inverted_output(register)]
        while queue:
            net = queue.pop(0)
            for cell, pin in self.netlist.loads[net]:
                master, pins = self.netlist.cells[cell]
                kind = "INV" if master.startswith("INV") else "BUF" if master.startswith("BUF") else None
                if kind is None or "Y" not in pins or pins["Y"] in polarity:
                    continue
                polarity[pins["Y"]] = polarity[net] ^ (kind == "INV")
                queue.append(pins["Y"])
        true_nets = [net for net, inverted in polarity.items() if not inverted]
        if true_nets:
            return min(true_nets, key=lambda net: (len(self.netlist.loads[net]), net))
        return patch.cell("INVx1_ASAP7_75t_L", {"A": self.inverted_output(register)})[1]

    def d_net(self, register):
        return self.netlist.cells[register][1]["D"]

    def reset_gate(self, register, rest, patch):
        """A net whose AND with rest gives the register's D input: the synchronous reset of its unit,
        taken from the D cone as it stands or from the complement that the cone holds."""
        d_net = self.d_net(register)
        target = self.sim.value(d_net)
        # A net that carries D itself, such as the input of a hold buffer in front of D, is no reset gate.
        cone = [net for net in self.netlist.fanin_cone(d_net, 400) if net != d_net and net in self.netlist.driver]
        found = [net for net in cone if self.sim.value(net) & rest == target and self.sim.value(net) != target]
        if not found:
            found = [net for net in cone if ~self.sim.value(net) & rest & self.mask == target
                     and ~self.sim.value(net) & self.mask != target]
            if not found:
                raise PlanError(f"no reset gate found in the D cone of {register}")
            active = max(found, key=lambda net: (len(self.netlist.loads[net]), net))
            gates = self.nets_with(~self.sim.value(active))
            if gates:
                return max(gates, key=lambda net: (len(self.netlist.loads[net]), net))
            return patch.cell("INVx2_ASAP7_75t_L", {"A": active})[1]
        return max(found, key=lambda net: (len(self.netlist.loads[net]), net))


def subtractor(design, current, amount_n, excess):
    """Values of debit_current + debit_amount_n + 1, bit by bit with the carry out, and of the underflow
    condition (borrow or excess), on the simulation's lanes."""
    value = design.value
    currents = [value(register) for register in current]
    amounts = [value(register) for register in amount_n]
    sums = [0] * (WIDTH + 1)
    for lane in range(LANES):
        c = sum(((currents[bit] >> lane) & 1) << bit for bit in range(WIDTH))
        n = sum(((amounts[bit] >> lane) & 1) << bit for bit in range(WIDTH))
        total = c + n + 1
        for bit in range(WIDTH + 1):
            sums[bit] |= ((total >> bit) & 1) << lane
    return sums, (~sums[WIDTH] & design.mask) | value(excess)


def result_roots(design, sums):
    """For each result bit, the nets where the subtractor makes it: they carry the bit or its complement
    and their driver reads neither, so every reader of the result lies behind them."""
    netlist = design.netlist
    found = []
    for bit in range(WIDTH):
        true_nets = set(design.nets_with(sums[bit]))
        false_nets = set(design.nets_with(~sums[bit]))
        roots = []
        for net in sorted(true_nets | false_nets):
            cell, _ = netlist.driver[net]
            master, pins = netlist.cells[cell]
            inputs = [pins[pin] for pin in netlist.library[master]["inputs"] if pin in pins]
            if not any(net_in in true_nets or net_in in false_nets for net_in in inputs):
                roots.append((net, net in false_nets))
        if not roots:
            raise PlanError(f"result bit {bit}: no net carries it")
        found.append(roots)
    return found


def clamp_points(netlist, seed):
    """Driver pins of the result bits' roots, where the clamp cuts each bit."""
    design = Design(netlist, seed)
    current = design.registers(r"u_conn_state\.debit_current\[(\d+)\]\$.*", WIDTH)
    amount_n = design.registers(r"u_lookup\.debit_amount_n\[(\d+)\]\$.*", WIDTH)
    excess = design.register(r"u_lookup\.debit_excess\$.*")
    design.run()
    sums, _ = subtractor(design, current, amount_n, excess)
    lines = ["set clamp_bits {"]
    for bit, roots in enumerate(result_roots(design, sums)):
        for root, _ in roots:
            lines.append(f"    {{{bit} {driver_pin(netlist, root)}}}")
    lines.append("}")
    return lines


def driver_pin(netlist, net):
    cell, pin = netlist.driver[net]
    return tcl(f"{cell}/{pin}")


def plan(netlist, prefix, seed):
    design = Design(netlist, seed)
    mask = design.mask
    patch = Patch(prefix)
    notes = []

    # REGISTERS OF THE BASE
    current = design.registers(r"u_conn_state\.debit_current\[(\d+)\]\$.*", WIDTH)
    amount_n = design.registers(r"u_lookup\.debit_amount_n\[(\d+)\]\$.*", WIDTH)
    excess = design.register(r"u_lookup\.debit_excess\$.*")
    debit_valid = design.register(r"u_lookup\.debit_valid\$.*")
    debit_conn = design.registers(r"u_conn_state\.debit_conn\[(\d+)\]\$.*", CONN_BITS)
    underflow_valid = design.register(r"u_conn_state\.underflow_valid\$.*")
    fatal = design.register(r"u_regs\.u_core\.fatal_underflow\$.*")
    req_sync = design.register(r"u_regs\.u_req_sync\.stage2\$.*")
    ack = design.register(r"u_regs\.u_core\.ack\$.*")
    scrub = design.register(r"u_subcmd_table\.scrub_busy\$.*")
    req_write = design.register(r"u_regs\.u_ahb\.req_write\$.*")
    req_addr = design.registers(r"u_regs\.u_ahb\.req_addr\[(\d+)\]\$.*", 10)
    req_wdata_31 = design.register(r"u_regs\.u_ahb\.req_wdata\[31\]\$.*")
    ack_rdata = design.registers(r"u_regs\.u_core\.ack_rdata\[(\d+)\]\$.*", 32)

    design.run()
    value = design.value
    sums, borrow_or_excess = subtractor(design, current, amount_n, excess)

    # CLAMP
    # Each result bit is cut where the subtractor makes it, at the net that carries the bit or its
    # complement and whose driver reads neither; all readers of the result lie behind it. A net that
    # carries the complement is ORed with the underflow condition, a true one ANDed with its complement.
    condition = design.net_with(borrow_or_excess, "the underflow condition (borrow or excess)")
    notes.append(f"underflow condition on {condition}")
    # The condition comes after the last sum bit and drives 24 gates, so it gets a buffer of its own
    # and the clamp gates are SLVT.
    _, condition = patch.cell("BUFx12f_ASAP7_75t_SL", {"A": condition})
    condition_n = None
    for bit, roots in enumerate(result_roots(design, sums)):
        for root, complement in roots:
            if complement:
                gate, clamped = patch.cell("OR2x2_ASAP7_75t_SL", {"A": root, "B": condition})
            else:
                if condition_n is None:
                    _, condition_n = patch.cell("INVx4_ASAP7_75t_SL", {"A": condition})
                gate, clamped = patch.cell("AND2x2_ASAP7_75t_SL", {"A": root, "B": condition_n})
            patch.move_loads(root, clamped, [gate])
            notes.append(f"result bit {bit}: {'complement' if complement else 'value'} on {root}")

    # CONNECTION OF THE UNDERFLOW
    # underflow_conn takes debit_conn in every debit cycle and clears in reset.
    valid = value(debit_valid)
    # debit_valid sits on the credit loop's paths, so its flop output takes one new load: an inverter that
    # drives the 14 new inputs, and a second for the complement.
    _, valid_net = patch.cell("INVx2_ASAP7_75t_L", {"A": design.inverted_output(debit_valid)})
    _, valid_n_net = patch.cell("INVx2_ASAP7_75t_L", {"A": valid_net})
    conn_reset = design.reset_gate(underflow_valid, valid & borrow_or_excess, patch)
    notes.append(f"connection state reset gate {conn_reset}")
    underflow_conn = []
    for bit in range(CONN_BITS):
        name = f"u_conn_state.underflow_conn[{bit}]$_SDFFE_PP0P_"
        underflow_conn.append(name)
        # QN of the new flop is declared by its creation below; its D comes from a gate made first.
        patch.lines.append(f"eco::cell {tcl(name)} {FLOP}")
        patch.cells += 1
    flop_qn = {}
    for bit, name in enumerate(underflow_conn):
        flop_qn[name] = patch.net()
        patch.lines.append(f"eco::pin {tcl(name)} QN {flop_qn[name]}")
    for bit, name in enumerate(underflow_conn):
        _, hold_or_take = patch.cell("AOI22x1_ASAP7_75t_L", {
            "A1": valid_net, "A2": design.inverted_output(debit_conn[bit]),
            "B1": valid_n_net, "B2": flop_qn[name]})
        _, d_net = patch.cell("AND2x2_ASAP7_75t_L", {"A": conn_reset, "B": hold_or_take})
        patch.repin(name, "D", d_net)

    # REGISTER BLOCK
    underflow = value(underflow_valid)
    underflow_net = design.true_output(underflow_valid, patch)
    core_reset = design.reset_gate(fatal, underflow | value(fatal), patch)
    notes.append(f"register block reset gate {core_reset}")
    load = value(req_sync) & ~value(ack) & mask
    serve = load & ~value(scrub) & mask
    strobe = serve & value(req_write)

    # Address decode of UNDERFLOW_INFO (word 5) from the inverted address outputs.
    address_n = [design.inverted_output(register) for register in req_addr]
    _, high = patch.cell("AND4x1_ASAP7_75t_L", {"A": address_n[9], "B": address_n[8], "C": address_n[7],
                                                "D": address_n[6]})
    _, middle = patch.cell("AND4x1_ASAP7_75t_L", {"A": address_n[5], "B": address_n[4], "C": address_n[3],
                                                  "D": address_n[1]})
    _, ones = patch.cell("NOR2x1_ASAP7_75t_L", {"A": address_n[2], "B": address_n[0]})
    _, select = patch.cell("AND3x1_ASAP7_75t_L", {"A": high, "B": middle, "C": ones})

    strobe_nets = design.nets_with(strobe)
    if strobe_nets:
        strobe_net = min(strobe_nets, key=lambda net: (len(netlist.loads[net]), net))
    else:
        _, serve_n = patch.cell("NAND3x1_ASAP7_75t_L", {
            "A": design.true_output(req_sync, patch), "B": design.inverted_output(ack),
            "C": design.inverted_output(scrub)})
        _, strobe_net = patch.cell("NOR2x1_ASAP7_75t_L", {"A": serve_n, "B": design.inverted_output(req_write)})
    notes.append(f"write strobe on {strobe_net}")
    wdata_31 = design.true_output(req_wdata_31, patch)
    _, clear = patch.cell("AND3x1_ASAP7_75t_L", {"A": strobe_net, "B": select, "C": wdata_31})

    flag = "u_regs.u_core.underflow_flag$_SDFF_PP0_"
    info = [f"u_regs.u_core.underflow_info_conn[{bit}]$_SDFFE_PP0P_" for bit in range(CONN_BITS)]
    for name in [flag] + info:
        patch.lines.append(f"eco::cell {tcl(name)} {FLOP}")
        patch.cells += 1
        flop_qn[name] = patch.net()
        patch.lines.append(f"eco::pin {tcl(name)} QN {flop_qn[name]}")

    # flag: set by an underflow, cleared by a write of 1 to bit 31 unless an underflow comes with it
    _, kept = patch.cell("NOR2x1_ASAP7_75t_L", {"A": flop_qn[flag], "B": clear})
    _, flag_d = patch.cell("OA21x2_ASAP7_75t_L", {"A1": underflow_net, "A2": kept, "B": core_reset})
    patch.repin(flag, "D", flag_d)

    # connection: taken by the first underflow after the flag was clear, or with a clear
    _, take = patch.cell("OA21x2_ASAP7_75t_L", {"A1": flop_qn[flag], "A2": clear, "B": underflow_net})
    _, take_n = patch.cell("INVx1_ASAP7_75t_L", {"A": take})
    for bit, name in enumerate(info):
        _, hold_or_take = patch.cell("AOI22x1_ASAP7_75t_L", {
            "A1": take, "A2": flop_qn[underflow_conn[bit]], "B1": take_n, "B2": flop_qn[name]})
        _, d_net = patch.cell("AND2x2_ASAP7_75t_L", {"A": core_reset, "B": hold_or_take})
        patch.repin(name, "D", d_net)

    # Read path: word 5 read 0 in the base, so its bits join the acknowledge data's D inputs by an OR. The
    # acknowledge data has no reset, so the term takes the register's load condition alone, without the reset.
    load_nets = design.nets_with(load)
    if load_nets:
        load_net = min(load_nets, key=lambda net: (len(netlist.loads[net]), net))
        _, read_n = patch.cell("NAND2x1_ASAP7_75t_L", {"A": load_net, "B": select})
    else:
        _, read = patch.cell("AND3x1_ASAP7_75t_L", {
            "A": design.true_output(req_sync, patch), "B": design.inverted_output(ack), "C": select})
        _, read_n = patch.cell("INVx1_ASAP7_75t_L", {"A": read})
    for bit, name in [(31, flag)] + list(enumerate(info)):
        register = ack_rdata[bit]
        old_d = design.d_net(register)
        _, term = patch.cell("NOR2x1_ASAP7_75t_L", {"A": read_n, "B": flop_qn[name]})
        _, new_d = patch.cell("OR2x2_ASAP7_75t_L", {"A": old_d, "B": term})
        patch.repin(register, "D", new_d)

    # SCAN AND CLOCK
    # The new flops join the chain and the clock leaf of a register of their unit that has no enable.
    patch.lines.append(f"eco::join {tcl(underflow_valid)} {{{' '.join(tcl(name) for name in underflow_conn)}}}")
    patch.lines.append(f"eco::join {tcl(ack)} {{{' '.join(tcl(name) for name in [flag] + info)}}}")
    return patch, notes


def write_points(netlist, args):
    points = clamp_points(netlist, seed=1)
    if clamp_points(netlist, seed=2) != points:
        raise PlanError("a second simulation with other random values chose other nets")
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/eco_plan.py --points from {args.netlist}.\n")
        handle.write("\n".join(points) + "\n")
    print(f"eco plan: clamp points of {WIDTH} result bits written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the base's final netlist")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                  "platforms", "asap7"))
    parser.add_argument("--prefix", default="eco_underflow", help="names of the new cells and nets")
    parser.add_argument("--out", required=True, help="Tcl patch for flow/eco_apply.tcl, or with --synthesis for "
                        "flow/eco_netlist.tcl")
    parser.add_argument("--synthesis", action="store_true",
                        help="plan on the base's synthesis netlist, whose flops are not yet scan flops, for "
                             "flow/eco_netlist.tcl")
    parser.add_argument("--points", action="store_true",
                        help="write only the clamp's driver pins, for the base flow's clamp target")
    args = parser.parse_args()
    global FLOP
    FLOP = PLAIN_FLOP if args.synthesis else SCAN_FLOP

    library_dir = os.path.join(args.platform_dir, "lib", "NLDM")
    paths = []
    for vt in ("LVT", "SLVT"):
        for kind in ("AO", "INVBUF", "OA", "SIMPLE"):
            paths += glob.glob(os.path.join(library_dir, f"asap7sc7p5t_{kind}_{vt}_SS_nldm_2*.lib*"))
        paths += glob.glob(os.path.join(library_dir, f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"))
    paths += [os.path.join(library_dir, name) for name in ("fakeregfile_128x64.lib", "fakeram_256x64.lib")]
    if len(paths) != 12:
        print(f"eco plan: expected 12 libraries, found {len(paths)}", file=sys.stderr)
        return 2
    try:
        netlist = eco_netlist.Netlist(args.netlist, eco_netlist.read_liberty(paths))
        if args.points:
            return write_points(netlist, args)
        patch, notes = plan(netlist, args.prefix, seed=1)
        # A net is chosen by its values on random draws; other draws must choose the same nets.
        again, _ = plan(netlist, args.prefix, seed=2)
        if again.lines != patch.lines:
            raise PlanError("a second simulation with other random values chose other nets")
    except (PlanError, ValueError, KeyError) as error:
        print(f"eco plan: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/eco_plan.py from {args.netlist}: {patch.cells} new cells.\n")
        for note in notes:
            handle.write(f"# {note}\n")
        handle.write("\n".join(patch.lines) + "\n")
    print(f"eco plan: {patch.cells} new cells, written to {args.out}")
    for note in notes:
        print(f"eco plan: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
