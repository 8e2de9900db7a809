#!/usr/bin/env python3
"""SLVT share of the standard cells of a layout or netlist, against the specification's limit."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import CheckError, Connectivity, platform_lefs, read_def, read_library, read_verilog  # noqa: E402

LIMIT = 32.0                            # SLVT share of the cells, %
SLVT = re.compile(r"_ASAP7_75t_SL$")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")

# Units whose cones the threshold-voltage policy gives SLVT; the clock tree is the fifth group.
POLICY_UNITS = [r"u_conn_state", r"u_crc32c_\w+", r"u_aligner", r"u_lookup"]
CLOCK_PORTS = ["core_clk", "ahb_hclk"]


def policy_unit(name):
    """The policy unit in a hierarchical instance name, or None."""
    for part in name.split(".")[:-1]:
        part = re.sub(r"\[\d+\]$", "", part)
        for pattern in POLICY_UNITS:
            if re.fullmatch(pattern, part):
                return part
    return None


def top_unit(name):
    return re.sub(r"\[\d+\]$", "", name.split(".")[0]) if "." in name else None


def clock_cells(design, graph):
    """Cells that carry a clock: clock gates and every buffer or inverter on a clock net."""
    found = set()
    queue = [design.ports[port].net for port in CLOCK_PORTS if port in design.ports]
    if len(queue) != len(CLOCK_PORTS):
        raise CheckError(f"clock ports {', '.join(CLOCK_PORTS)} not all found")
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        for instance, pin in graph.loads.get(net, []):
            master = graph.master(instance)
            carries = (master.name.startswith("ICG") and pin == "CLK") or (
                re.match(r"(BUF|INV|CKINV|CKBUF|HB)", master.name) and len(master.inputs()) == 1)
            if carries:
                found.add(instance)
                for out in master.outputs():
                    queue.append(graph.pin_net(instance, out))
    return found


def owners(design, graph, cells):
    """Unit of each cell: its own hierarchical name, else the units of the named cells it drives."""
    reach = {}

    def units_of(instance, path):
        if instance in reach:
            return reach[instance]
        if instance in path:
            return set()
        path.add(instance)
        found = set()
        master = graph.master(instance)
        for out in master.outputs():
            net = graph.pin_net(instance, out)
            if net is None:
                continue
            if design.nets[net].ports:
                found.add("(ports)")
            for load, _ in graph.loads.get(net, []):
                if "." in load:
                    found.add(load)
                else:
                    found |= units_of(load, path)
        path.discard(instance)
        reach[instance] = found
        return found

    result = {}
    for name in cells:
        if "." in name:
            result[name] = {name}
        else:
            sys.setrecursionlimit(100000)
            result[name] = units_of(name, set())
    return result


def run(args):
    platform_dir = args.platform_dir or os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    macro_lefs = [os.path.join(platform_dir, "lef", name) for name in ("fakeregfile_128x64.lef", "fakeram_256x64.lef")]
    library = read_library(platform_lefs(platform_dir, macro_lefs))
    if args.def_file:
        print(f"layout       {args.def_file}")
        design = read_def(args.def_file)
    else:
        print(f"netlist      {args.netlist}")
        design = read_verilog(args.netlist)
    graph = Connectivity(design, library)

    # COUNTED CELLS
    cells = []
    skipped = {"macros": 0, "taps, fill and decap": 0}
    for name, instance in design.instances.items():
        master = library.master(instance.master)
        if master.is_block:
            skipped["macros"] += 1
        elif master.is_physical:
            skipped["taps, fill and decap"] += 1
        elif not THRESHOLD.search(master.name):
            raise CheckError(f"cell {master.name} of {name} has no threshold-voltage suffix")
        else:
            if args.def_file and instance.status not in ("PLACED", "FIXED", "COVER"):
                raise CheckError(f"{name} is not placed")
            cells.append(name)
    if not cells:
        raise CheckError("no standard cell counted")
    slvt = [name for name in cells if SLVT.search(design.instances[name].master)]
    share = 100 * len(slvt) / len(cells)
    print(f"counted      every standard cell with logic: {len(cells)} cells "
          f"(left out: {', '.join(f'{count} {kind}' for kind, count in skipped.items())})")

    # POLICY SPLIT
    clock = clock_cells(design, graph)
    units = owners(design, graph, [name for name in cells if name not in clock])
    groups = {"clock tree": [0, 0], "policy units": [0, 0], "other units": [0, 0]}
    per_unit = {}
    outside = {}
    for name in cells:
        is_slvt = SLVT.search(design.instances[name].master) is not None
        if name in clock:
            group = "clock tree"
        else:
            reached = units[name]
            group = "policy units" if any(policy_unit(unit) for unit in reached) else "other units"
            for unit in {policy_unit(unit) for unit in reached} - {None}:
                per_unit.setdefault(unit, [0, 0])
                per_unit[unit][0] += 1
                per_unit[unit][1] += is_slvt
            if group == "other units" and is_slvt:
                for unit in {top_unit(unit) or unit for unit in reached} or {"(unconnected)"}:
                    outside[unit] = outside.get(unit, 0) + 1
        groups[group][0] += 1
        groups[group][1] += is_slvt

    print(f"{'group':<24} {'cells':>8} {'SLVT':>8} {'share':>8} {'of all SLVT':>12}")
    for group, (count, count_slvt) in groups.items():
        print(f"{group:<24} {count:>8} {count_slvt:>8} {100 * count_slvt / max(count, 1):>7.1f}% "
              f"{100 * count_slvt / max(len(slvt), 1):>11.1f}%")
    for unit, (count, count_slvt) in sorted(per_unit.items()):
        print(f"  {unit:<22} {count:>8} {count_slvt:>8} {100 * count_slvt / max(count, 1):>7.1f}%")
    if outside:
        ranked = sorted(outside.items(), key=lambda item: -item[1])[:6]
        print("SLVT outside the policy, by the units the cells feed: "
              + ", ".join(f"{unit} {count}" for unit, count in ranked))
    print(f"{'total':<24} {len(cells):>8} {len(slvt):>8} {share:>7.1f}%   limit {LIMIT:.0f}%")
    return share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed or later DEF")
    source.add_argument("--netlist", help="gate-level Verilog netlist")
    parser.add_argument("--platform-dir", help="ASAP7 platform folder (default $PLATFORM_DIR)")
    args = parser.parse_args()
    try:
        share = run(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"SLVT share: FAIL, cannot run: {error}")
        return 2
    if share > LIMIT:
        print(f"SLVT share: FAIL, {share:.1f}% is over the limit of {LIMIT:.0f}%")
        return 1
    print(f"SLVT share: PASS, {share:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
