#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist through every chain, with Verilator or Icarus."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import CheckError, plain, platform_lefs, read_library, read_verilog  # noqa: E402
from check_floorplan import CHAINS, Report, check_scan  # noqa: E402
from cell_models import write_models  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = os.path.join(PROJECT, "tests", "scan_shift_tb.sv")


# CHAINS

def read_chain_report(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "position", "instance"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{path} line {number}: unparsed: {line.strip()}")
            chain, position = int(fields[0]), int(fields[1])
            chains.setdefault(chain, [])
            if position != len(chains[chain]):
                raise CheckError(f"{path} line {number}: position {position} out of order")
            chains[chain].append(plain(fields[2]))
    return chains


def trace_chains(netlist, library, chain_report):
    report = Report()
    chains = check_scan(report, netlist, library)
    if report.misses:
        raise CheckError(f"the netlist's scan structure has {len(report.misses)} misses, see above")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"traced chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    if chain_report:
        flow = read_chain_report(chain_report)
        for chain, (flops, _) in sorted(chains.items()):
            if flow.get(chain) != flops:
                listed = flow.get(chain, [])
                where = next((i for i, (a, b) in enumerate(zip(listed, flops)) if a != b), min(len(listed), len(flops)))
                raise CheckError(f"chain {chain}: the flow's report lists {len(listed)} flops and the netlist has "
                                 f"{len(flops)}, first difference at position {where}")
        print(f"chains       the netlist's chains equal the flow's report {chain_report}")
    return chains


# SIMULATION

def run_command(command, log_path, cwd=None, timeout=3600):
    print("run          " + " ".join(command))
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    return result.returncode


def simulate(args, netlist_path, work):
    models = os.path.join(work, "cells.v")
    macros = sorted(glob.glob(os.path.join(PROJECT, "sim", "macros", "*.sv")))
    sources = [HARNESS, models] + macros + [netlist_path]
    chains_file = os.path.join(work, "chains.txt")
    log_path = os.path.join(work, "simulation.log")
    if args.simulator == "verilator":
        executable = os.environ.get("VERILATOR", "verilator")
        build = os.path.join(work, "obj")
        shutil.rmtree(build, ignore_errors=True)
        code = run_command([executable, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "-j", str(args.threads),
                            "--Mdir", build, "-o", "scan_shift"] + sources,
                           os.path.join(work, "build.log"))
        if code != 0:
            raise CheckError(f"the simulator's build failed ({code}), see {work}/build.log")
        code = run_command([os.path.join(build, "scan_shift"), f"+chains={chains_file}"], log_path)
    else:
        executable = os.environ.get("IVERILOG", "iverilog")
        binary = os.path.join(work, "scan_shift.vvp")
        code = run_command([executable, "-g2012", "-s", "scan_shift_tb", "-o", binary] + sources,
                           os.path.join(work, "build.log"))
        if code != 0:
            raise CheckError(f"the simulator's build failed ({code}), see {work}/build.log")
        code = run_command([os.environ.get("VVP", "vvp"), "-n", binary, f"+chains={chains_file}"], log_path)
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("chain ", "SCAN SHIFT")) or "rror" in line:
            print(line)
    verdicts = [line for line in lines if line.startswith("SCAN SHIFT ")]
    if code != 0 or len(verdicts) != 1:
        raise CheckError(f"the simulation ended with code {code} and {len(verdicts)} verdict lines, see {log_path}")
    mismatches = {}
    for line in lines:
        match = re.match(r"chain\s+(\d+)\s.*mismatches\s+(\d+)", line)
        if match:
            mismatches[int(match.group(1))] = int(match.group(2))
    return verdicts[0].startswith("SCAN SHIFT PASS"), mismatches


def make_bad_copy(source, target, chains):
    """A copy of the netlist with the scan enable of one flop in the middle of chain 7 tied low."""
    flops = chains[7][0]
    victim = flops[len(flops) // 2]
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"(\\" + re.escape(victim) + r"\s*\(.*?\.SE\()([^)]*)(\))", flags=re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        raise CheckError(f"could not tie the scan enable of {victim} in the bad copy")
    with open(target, "w") as handle:
        handle.write(text)
    return victim


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="scan-stitched gate-level netlist of rds")
    parser.add_argument("--chain-report", help="the flow's chain report, checked against the netlist")
    parser.add_argument("--work", required=True, help="build folder for models, simulator files and logs")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--platform-dir", help="ASAP7 platform folder (default $PLATFORM_DIR)")
    parser.add_argument("--test", action="store_true",
                        help="tie one flop's scan enable low in a copy, and pass only if its chain fails")
    args = parser.parse_args()

    platform_dir = args.platform_dir or os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    try:
        os.makedirs(args.work, exist_ok=True)
        library = read_library(platform_lefs(platform_dir, [os.path.join(platform_dir, "lef", name) for name in
                                                            ("fakeregfile_128x64.lef", "fakeram_256x64.lef")]))
        print(f"netlist      {args.netlist}")
        netlist = read_verilog(args.netlist)
        chains = trace_chains(netlist, library, args.chain_report)
        with open(os.path.join(args.work, "chains.txt"), "w") as handle:
            for chain, (flops, inversions) in sorted(chains.items()):
                handle.write(f"{chain} {len(flops)} {inversions}\n")
        write_models(netlist, library, os.path.join(platform_dir, "verilog", "stdcell"),
                     os.path.join(PROJECT, "sim", "cells"), os.path.join(args.work, "cells.v"))

        netlist_path = args.netlist
        if args.test:
            netlist_path = os.path.join(args.work, "bad_netlist.v")
            victim = make_bad_copy(args.netlist, netlist_path, chains)
            print(f"bad copy     {netlist_path}, scan enable of {victim} (chain 7) tied low")
        passed, mismatches = simulate(args, netlist_path, args.work)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"scan shift: FAIL, cannot run: {error}")
        return 2

    if args.test:
        caught = not passed and mismatches.get(7, 0) > 0 and all(
            count == 0 for chain, count in mismatches.items() if chain != 7)
        print(f"scan shift test: the bad copy {'fails on chain 7 alone, as expected' if caught else 'was NOT caught'}")
        return 0 if caught else 1
    print(f"scan shift: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
