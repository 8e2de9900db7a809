#!/usr/bin/env python3
import argparse
import json
import shutil
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORE = "rds_regs_core.sv"

RUNS = {
    "clear": "+test=clear +seed=12",
    "underflow": "+test=underflow +seed=11",
    "errors": "+test=errors +seed=4",
}

# MUTANTS
# Each one replaces one or two lines of the metal revision's rds_regs_core.sv. The runs are tried in order, and the
# first that fails catches the mutant.
UNDERFLOW_CLEAR = "assign underflow_clear = write_strobe & (req_addr == UNDERFLOW_INFO_ADDR) & req_wdata[31];"
ERR_CLEAR = "assign err_clear       = write_strobe & (req_addr == ERR_INFO_ADDR) & req_wdata[31];"
FATAL_NEXT = "if (underflow_valid || underflow_clear) begin\n                fatal_underflow <= underflow_valid;"
ERR_NEXT = "if (ev_drop_valid || err_clear) begin\n                err_valid <= ev_drop_valid;"
FATAL_RESET = "            fatal_underflow <= 1'b0;\n"
ERR_RESET = "            err_valid       <= 1'b0;\n"

MUTANTS = [
    ("underflow_clear stuck at 0", UNDERFLOW_CLEAR, "assign underflow_clear = 1'b0;"),
    ("underflow_clear stuck at 1", UNDERFLOW_CLEAR, "assign underflow_clear = 1'b1;"),
    ("err_clear stuck at 0", ERR_CLEAR, "assign err_clear = 1'b0;"),
    ("err_clear stuck at 1", ERR_CLEAR, "assign err_clear = 1'b1;"),
    ("underflow_clear address one word low", UNDERFLOW_CLEAR,
     UNDERFLOW_CLEAR.replace("UNDERFLOW_INFO_ADDR", "UNDERFLOW_INFO_ADDR - 10'd1")),
    ("underflow_clear address one word high", UNDERFLOW_CLEAR,
     UNDERFLOW_CLEAR.replace("UNDERFLOW_INFO_ADDR", "UNDERFLOW_INFO_ADDR + 10'd1")),
    ("err_clear address one word low", ERR_CLEAR, ERR_CLEAR.replace("ERR_INFO_ADDR", "ERR_INFO_ADDR - 10'd1")),
    ("err_clear address one word high", ERR_CLEAR, ERR_CLEAR.replace("ERR_INFO_ADDR", "ERR_INFO_ADDR + 10'd1")),
    ("underflow_clear without data bit 31", UNDERFLOW_CLEAR, UNDERFLOW_CLEAR.replace(" & req_wdata[31]", "")),
    ("underflow_clear on data bit 31 low", UNDERFLOW_CLEAR, UNDERFLOW_CLEAR.replace("req_wdata[31]", "~req_wdata[31]")),
    ("err_clear without data bit 31", ERR_CLEAR, ERR_CLEAR.replace(" & req_wdata[31]", "")),
    ("err_clear on data bit 31 low", ERR_CLEAR, ERR_CLEAR.replace("req_wdata[31]", "~req_wdata[31]")),
    ("underflow_clear on reads too", UNDERFLOW_CLEAR, UNDERFLOW_CLEAR.replace("write_strobe", "serve")),
    ("err_clear on reads too", ERR_CLEAR, ERR_CLEAR.replace("write_strobe", "serve")),
    ("FATAL enable on no clear", FATAL_NEXT, FATAL_NEXT.replace("|| underflow_clear", "|| !underflow_clear")),
    ("ERR_INFO enable on no clear", ERR_NEXT, ERR_NEXT.replace("|| err_clear", "|| !err_clear")),
    ("FATAL ignores the clear", FATAL_NEXT, FATAL_NEXT.replace(" || underflow_clear", "")),
    ("ERR_INFO ignores the clear", ERR_NEXT, ERR_NEXT.replace(" || err_clear", "")),
    ("FATAL clear wins in the shared cycle", FATAL_NEXT,
     FATAL_NEXT.replace("<= underflow_valid;", "<= underflow_valid && !underflow_clear;")),
    ("ERR_INFO clear wins in the shared cycle", ERR_NEXT,
     ERR_NEXT.replace("<= ev_drop_valid;", "<= ev_drop_valid && !err_clear;")),
    ("FATAL reset lost", FATAL_RESET, ""),
    ("ERR_INFO bit 31 reset lost", ERR_RESET, ""),
]

# A rewrite with the same function, which every run must pass, so the script has to report it as a survivor
NO_CHANGE = ("no change (operands reordered)", UNDERFLOW_CLEAR,
             "assign underflow_clear = req_wdata[31] & (req_addr == UNDERFLOW_INFO_ADDR) & write_strobe;")


def load_design(metal):
    design = json.loads((metal / "design.json").read_text())
    rtl = [Path(name) for name in design["files"]]
    bench = [Path(name) for name in design["bench"]["files"]]
    include = [Path(name) for name in design["bench"]["inc"]]
    if not any(path.name == CORE for path in rtl):
        sys.exit(f"metal_mutants: {CORE} is not among the design files of {metal / 'design.json'}")
    return rtl, bench, include


def resolve(path):
    return path if path.is_absolute() else ROOT / path


def build(name, rtl, bench, include, work, jobs, compiler):
    models = sorted((ROOT / "sim" / "macros").glob("*.sv"))
    command = shlex.split(compiler) + ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", str(jobs), "-CFLAGS", "-O1", "--top-module", "rds_tb",
               "--Mdir", str(work / "obj"), "-o", "bench"]
    command += [f"-I{resolve(path)}" for path in include]
    command += [str(path) for path in models]
    command += [str(path) for path in rtl]
    command += [str(resolve(path)) for path in bench]
    log = work / "build.log"
    with log.open("w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"metal_mutants: build of {name} failed, see {log}")
    return work / "obj" / "bench"


# A run passes when it exits cleanly, its last line before the simulator's closing report is BENCH PASS and no
# line says BENCH FAIL. A run that outlives the time limit counts as failed.
def run(executable, plusargs, log, limit):
    command = [str(executable)] + plusargs.split() + ["+period_ns=0.64"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        log.write_text("time limit\n")
        return False
    log.write_text(result.stdout + result.stderr)
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    return (result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
            and "BENCH FAIL" not in result.stdout)


def main():
    parser = argparse.ArgumentParser(description="Control mutants of the metal revision's register clears.")
    parser.add_argument("--metal", default="build/metal", help="folder that make metal-rtl wrote")
    parser.add_argument("--work", default="build/metal_mutants", help="folder for the mutant builds and logs")
    parser.add_argument("--runs", default="clear,underflow,errors", help="runs to try, in order")
    parser.add_argument("--only", default="", help="mutants whose names contain this text")
    parser.add_argument("--jobs", type=int, default=4, help="build threads")
    parser.add_argument("--compiler", default="verilator", help="command that builds the bench from Verilator's options")
    parser.add_argument("--limit", type=int, default=120, help="seconds a run may take")
    parser.add_argument("--test", action="store_true", help="add a mutant that changes nothing")
    options = parser.parse_args()

    metal = resolve(Path(options.metal))
    work = resolve(Path(options.work))
    runs = [name for name in options.runs.split(",") if name]
    for name in runs:
        if name not in RUNS:
            sys.exit(f"metal_mutants: unknown run {name}")
    rtl, bench, include = load_design(metal)
    rtl = [resolve(path) for path in rtl]
    core = next(path for path in rtl if path.name == CORE)
    source = core.read_text()

    mutants = [mutant for mutant in MUTANTS if options.only in mutant[0]]
    if options.test:
        mutants.append(NO_CHANGE)
    for name, old, new in mutants:
        if source.count(old) != 1:
            sys.exit(f"metal_mutants: the text of mutant '{name}' is not found once in {core}")

    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # REFERENCE
    # Every run must pass on the unchanged RTL, or no verdict means anything.
    started = time.time()
    reference = work / "reference"
    reference.mkdir()
    executable = build("the reference", rtl, bench, include, reference, options.jobs, options.compiler)
    failed = [name for name in runs if not run(executable, RUNS[name], reference / f"{name}.log", options.limit)]
    if failed:
        print(f"reference: runs {', '.join(failed)} fail without a mutant, see {reference}")
        return 1
    print(f"reference: {', '.join(runs)} pass ({time.time() - started:.0f} s)")

    # MUTANT RUNS
    survivors = []
    for index, (name, old, new) in enumerate(mutants, start=1):
        folder = work / f"mutant_{index:02d}"
        copy = folder / "rtl"
        copy.mkdir(parents=True)
        for path in rtl:
            shutil.copy(path, copy / path.name)
        (copy / CORE).write_text(source.replace(old, new))
        executable = build(name, [copy / path.name for path in rtl], bench, include, folder, options.jobs,
                           options.compiler)
        caught = ""
        for run_name in runs:
            if not run(executable, RUNS[run_name], folder / f"{run_name}.log", options.limit):
                caught = RUNS[run_name]
                break
        if caught:
            print(f"mutant {index:2d} {name}: caught by {caught}")
        else:
            print(f"mutant {index:2d} {name}: SURVIVED {', '.join(RUNS[run_name] for run_name in runs)}")
            survivors.append(name)
        sys.stdout.flush()

    print(f"{len(mutants) - len(survivors)} of {len(mutants)} mutants caught, {len(survivors)} survived "
          f"({time.time() - started:.0f} s)")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
