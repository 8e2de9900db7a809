#!/usr/bin/env python3
"""Cycle-exact check of the RTL against a git revision: every port at every clock edge, over every bench run."""

import argparse
import concurrent.futures
import io
import json
import os
import re
import shutil
import subprocess
import sys
import tarfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MONITOR = os.path.join(ROOT, "scripts", "trace_monitor.sv")
RUN_TIMEOUT_S = 600
BUILD_TIMEOUT_S = 1200

PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", re.MULTILINE)


class CompareError(Exception):
    pass


def load_json(path):
    with open(path) as handle:
        return json.load(handle)


def module_ports(path, module):
    """Names of the ANSI ports of a module, in order."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(module), text)
    if not start:
        raise CompareError(f"module {module} not found in {path}")
    end = text.find(");", start.end())
    if end < 0:
        raise CompareError(f"port list of {module} not closed in {path}")
    return [match.group(3) for match in PORT_DECLARATION.finditer(text[start.end():end])]


def extract_revision(revision, destination, paths):
    """Files of a revision, read from git without touching the index or the work tree."""
    archive = subprocess.run(["git", "-C", ROOT, "archive", "--format=tar", revision] + paths,
                             capture_output=True)
    if archive.returncode != 0:
        raise CompareError(f"git archive {revision}: {archive.stderr.decode().strip()}")
    if os.path.isdir(destination):
        shutil.rmtree(destination)
    os.makedirs(destination)
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(destination, filter="data")


def bench_sources(bench_root, design):
    """Macro models from the sign-off configuration, then the bench files of design.json."""
    with open(os.path.join(bench_root, "signoff", "rds.toml"), "rb") as handle:
        config = tomllib.load(handle)
    models = []
    for macro in config.get("macro", []):
        models += [os.path.join(bench_root, path) for path in macro.get("model", [])]
    if len(models) < len(design.get("macros") or []):
        raise CompareError("a macro of design.json has no simulation model in the sign-off configuration")
    bench = design["bench"]
    files = [os.path.join(bench_root, path) for path in bench["files"]]
    includes = [os.path.join(bench_root, path) for path in bench.get("inc") or []]
    includes.append(os.path.join(bench_root, "sim", "cells"))
    return models, files, includes


def build(name, rtl_root, bench_root, work, jobs):
    """Verilator build of the committed bench around the RTL under rtl_root, with the port monitor bound in."""
    design = load_json(os.path.join(rtl_root, "design.json"))
    rtl = [os.path.join(rtl_root, path) for path in design["files"]]
    missing = [path for path in rtl if not os.path.isfile(path)]
    if missing:
        raise CompareError(f"{name}: missing RTL {missing[0]}")
    top_file = next((path for path in rtl if os.path.basename(path) == design["top"] + ".sv"), None)
    if top_file is None:
        raise CompareError(f"{name}: no file {design['top']}.sv among the RTL")
    dut_ports = module_ports(top_file, design["top"])
    monitor_ports = module_ports(MONITOR, "rds_trace_monitor")
    if sorted(dut_ports) != sorted(monitor_ports):
        raise CompareError(f"{name}: monitor ports differ from {design['top']}: "
                           f"{sorted(set(dut_ports) ^ set(monitor_ports))}")

    bench_design = load_json(os.path.join(bench_root, "design.json"))
    models, bench_files, bench_includes = bench_sources(bench_root, bench_design)
    directory = os.path.join(work, name)
    os.makedirs(directory, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(jobs), "--Mdir", os.path.join(directory, "obj"), "--top-module", bench_design["bench"]["top"],
               "-o", "bench", "-CFLAGS", "-O1"]
    command += ["-I" + path for path in bench_includes]
    command += models + rtl + bench_files + [MONITOR]
    with open(os.path.join(directory, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CompareError(f"{name}: build timed out after {BUILD_TIMEOUT_S} s")
    binary = os.path.join(directory, "obj", "bench")
    if result.returncode != 0 or not os.path.isfile(binary):
        raise CompareError(f"{name}: build failed, see {os.path.join(directory, 'build.log')}")
    return binary


def run(binary, plusargs, trace_path, log_path):
    """One bench run. The trace lines go to one file, everything else to the log. Returns a failure or None."""
    command = [binary, "+verilator+seed+1"] + plusargs
    edges = 0
    with open(trace_path, "w") as trace, open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                if line.startswith("TRACE "):
                    trace.write(line[6:])
                    edges += 1
                else:
                    log.write(line)
            code = process.wait(timeout=RUN_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            return "timed out", edges
    with open(log_path) as handle:
        lines = [line.rstrip("\n") for line in handle][1:]
    bench_lines = [line for line in lines if line and not line.startswith("- ")]
    if code != 0:
        return f"exit code {code}", edges
    if any("BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line for line in lines):
        return "the bench reported a failure", edges
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        return "no closing BENCH PASS", edges
    if edges == 0:
        return "no trace lines", edges
    return None, edges


def first_difference(base_path, candidate_path):
    """None when both traces are equal, else a description of the first edge that differs."""
    with open(base_path) as base, open(candidate_path) as candidate:
        number = 0
        while True:
            left = base.readline()
            right = candidate.readline()
            number += 1
            if left == right:
                if not left:
                    return None
                continue
            if not left or not right:
                shorter = "base" if not left else "candidate"
                return f"the {shorter} trace ends at edge {number}"
            left_fields = left.split()
            right_fields = right.split()
            if left_fields[:2] != right_fields[:2]:
                return f"edge {number}: base {' '.join(left_fields[:2])} against candidate {' '.join(right_fields[:2])}"
            ports = [f"{a} -> {b.split('=', 1)[1]}" for a, b in zip(left_fields[2:], right_fields[2:]) if a != b]
            return f"edge {number} ({left_fields[0]} clock at {left_fields[1]} ps): " + ", ".join(ports[:4])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default="HEAD", help="git revision of the reference RTL (default HEAD)")
    parser.add_argument("--candidate", default=ROOT,
                        help="folder holding design.json and the RTL it names (default the work tree)")
    parser.add_argument("--bench", default=None,
                        help="git revision of the bench, macro models and design.json (default the work tree)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "trace_compare"), help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs of each build")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs entry of design.json to run (default every entry)")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    bench_root = ROOT
    if args.bench:
        bench_root = os.path.join(work, "bench_tree")
        try:
            extract_revision(args.bench, bench_root, ["tb", "sim", "design.json", "signoff/rds.toml"])
        except CompareError as error:
            print(f"trace_compare: {error}")
            return 1

    design = load_json(os.path.join(bench_root, "design.json"))
    entries = design["bench"]["plusargs"]
    if args.run:
        unknown = [entry for entry in args.run if entry not in entries]
        if unknown:
            print(f"trace_compare: not a plusargs entry of design.json: {unknown[0]}")
            return 1
        entries = args.run
    period = f"+period_ns={design['clocks'][0]['period_ns']}"

    base_root = os.path.join(work, "base_rtl")
    try:
        extract_revision(args.base, base_root, ["rtl", "design.json"])
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            base_build = pool.submit(build, "base", base_root, bench_root, work, max(1, args.jobs // 2))
            candidate_build = pool.submit(build, "candidate", os.path.abspath(args.candidate), bench_root, work,
                                          max(1, args.jobs // 2))
            binaries = {"base": base_build.result(), "candidate": candidate_build.result()}
    except CompareError as error:
        print(f"trace_compare: {error}")
        return 1

    print(f"trace_compare: base {args.base}, candidate {os.path.relpath(os.path.abspath(args.candidate), ROOT)}, "
          f"bench {args.bench or 'work tree'}")
    passed = 0
    failed = 0
    for entry in entries:
        name = entry.replace("+", "").replace(" ", ",")
        plusargs = entry.split() + [period]
        outcome = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            futures = {}
            for side, binary in binaries.items():
                trace_path = os.path.join(work, side, f"{name}.trace")
                log_path = os.path.join(work, side, f"{name}.log")
                futures[side] = (pool.submit(run, binary, plusargs, trace_path, log_path), trace_path)
            for side, (future, trace_path) in futures.items():
                outcome[side] = future.result() + (trace_path,)
        problems = [f"{side} run: {result[0]}" for side, result in outcome.items() if result[0]]
        difference = first_difference(outcome["base"][2], outcome["candidate"][2])
        if difference:
            problems.append(f"traces differ at {difference}")
        edges = outcome["candidate"][1]
        if problems:
            failed += 1
            print(f"FAIL {name}: " + "; ".join(problems))
        else:
            passed += 1
            print(f"PASS {name}: both runs pass, {edges} edges identical")
            for side in binaries:
                os.remove(outcome[side][2])
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed == len(entries) else 1


if __name__ == "__main__":
    sys.exit(main())
