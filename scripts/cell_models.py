#!/usr/bin/env python3
"""Simulation models for the cells of a gate-level netlist: the kit's combinational models and our own
sequential ones, renamed for each threshold voltage that the netlist uses."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import CheckError, platform_lefs, read_library, read_verilog  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_SOURCES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "dff.v"]
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def function_of(master):
    """Cell name without drive strength and threshold voltage: SDFHx4_ASAP7_75t_SL gives SDFH."""
    return re.sub(r"x\d+(p\d+)?(DC|f)?$", "", SUFFIX.sub("", master))


def kit_modules(stdcell_dir):
    """The kit's models that run without timing checks, by name stem: the combinational cells and the
    flow's plain flops. Their timing blocks are left out."""
    modules = {}
    for name in KIT_SOURCES:
        path = os.path.join(stdcell_dir, name)
        if not os.path.isfile(path):
            raise CheckError(f"missing kit model file {path}")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, flags=re.S | re.M):
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match.group(0), flags=re.S)
            modules[match.group(1)] = body
    empty = os.path.join(stdcell_dir, "empty.v")
    if os.path.isfile(empty):
        with open(empty) as handle:
            for name in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\s*;", handle.read(), flags=re.M):
                modules.setdefault(name, f"module {name}_ASAP7_75t_R;\nendmodule")
    if not modules:
        raise CheckError(f"no kit cell model found in {stdcell_dir}")
    return modules


def own_models(cells_dir):
    """Our own cell models, one module each, by function."""
    models = {}
    for path in sorted(glob.glob(os.path.join(cells_dir, "*.sv"))):
        with open(path) as handle:
            text = handle.read()
        names = re.findall(r"^module\s+(\w+)", text, flags=re.M)
        if len(names) != 1:
            raise CheckError(f"{path} holds {len(names)} modules, one expected")
        models[function_of(names[0])] = (names[0], text)
    return models


def write_models(netlist, library, stdcell_dir, cells_dir, target):
    kit = kit_modules(stdcell_dir)
    own = own_models(cells_dir)
    masters = sorted({instance.master for instance in netlist.instances.values()})
    sources = {"own": 0, "kit": 0, "empty": 0}
    with open(target, "w") as out:
        out.write("// Cell models for the netlist, renamed per threshold voltage; written by scripts/cell_models.py.\n")
        out.write("`timescale 1ns / 1ps\n")
        for master in masters:
            lef = library.master(master)
            if lef.is_block:
                continue
            stem = SUFFIX.sub("", master)
            if not SUFFIX.search(master):
                raise CheckError(f"cell {master} has no threshold-voltage suffix")
            if function_of(master) in own:
                name, text = own[function_of(master)]
                out.write(re.sub(rf"\bmodule\s+{name}\b", f"module {master}", text, count=1) + "\n")
                sources["own"] += 1
            elif stem in kit:
                out.write(kit[stem].replace(f"{stem}_ASAP7_75t_R", master, 1) + "\n")
                sources["kit"] += 1
            elif not lef.inputs() and not lef.outputs():
                out.write(f"module {master};\nendmodule\n")
                sources["empty"] += 1
            else:
                raise CheckError(f"no simulation model for {master}: the kit has none that runs here and "
                                 f"sim/cells has none for {function_of(master)}")
    print(f"models       {len(masters)} cells: {sources['own']} from our own models, {sources['kit']} from the kit's, "
          f"{sources['empty']} empty (taps and fill)")



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="model file to write")
    parser.add_argument("--platform-dir", help="ASAP7 platform folder (default $PLATFORM_DIR)")
    args = parser.parse_args()
    platform_dir = args.platform_dir or os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    try:
        library = read_library(platform_lefs(platform_dir, [os.path.join(platform_dir, "lef", name) for name in
                                                            ("fakeregfile_128x64.lef", "fakeram_256x64.lef")]))
        netlist = read_verilog(args.netlist)
        write_models(netlist, library, os.path.join(platform_dir, "verilog", "stdcell"),
                     os.path.join(PROJECT, "sim", "cells"), args.out)
    except (CheckError, OSError) as error:
        print(f"cell models: FAIL, cannot run: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
