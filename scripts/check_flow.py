#!/usr/bin/env python3
"""Judge the last stage of the layout flow by its own reports and logs, and by a timing session on its database."""

import argparse
import os
import re
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM, DESIGN, VARIANT = "asap7", "rds", "base"

# Stages in flow order: name, database and report prefix, the logs that the stage writes.
STAGES = [
    ("place", "3_place", ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized",
                          "3_5_place_dp"]),
    ("cts", "4_cts", ["4_1_cts"]),
    ("grt", "5_1_grt", ["5_1_grt"]),
    ("route", "5_route", ["5_2_route", "5_3_fillcell", "5_4_repair"]),
    ("final", "6_final", ["6_1_fill", "6_report"]),
]
FLOORPLAN_LOGS = ["1_synth", "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn"]
ROUTED = ("route", "final")

# Each judged item and the key under which signoff/pending may list it.
KEYS = {
    "constrained": "flow-unconstrained",
    "sdc": "flow-sdc",
    "placement": "flow-placement",
    "supply": "flow-supply",
    "routing": "flow-unrouted",
    "drc": "flow-drc",
    "setup": "flow-setup-slack",
    "hold": "flow-hold-slack",
}
MODES = ("func", "shift")
SUPPLY_NETS = ("VDD", "VSS")

# Timer messages of a constraint whose objects were not found, as the layout tool prints them when it
# reads the SDC.
SDC_MISS = re.compile(r"\[(WARNING|ERROR) STA-\d+\].*(not found|does nothing|there is no clock|against no clock)")
ERROR_LINE = re.compile(r"\[ERROR [A-Z]+-\d+\]")
ROUTER_VIOLATIONS = re.compile(r"\[INFO DRT-\d+\]\s+Number of violations = (\d+)")
CHECK_SETUP = re.compile(r"Warning: There (?:are|is) (\d+) (.+?)\.$")


class CheckError(Exception):
    """A report or log that is missing or cannot be parsed, or a session that did not finish."""


class Report:
    def __init__(self, pending):
        self.pending = pending
        self.states = {}

    def read(self, path, what):
        if not os.path.isfile(path):
            raise CheckError(f"missing {what} {path}")
        with open(path, errors="replace") as handle:
            text = handle.read()
        print(f"{'read':<12}         {path} ({what}, {text.count(chr(10))} lines)")
        return text

    def item(self, topic, ok, text):
        key = KEYS[topic]
        if ok:
            state = "ok"
        elif key in self.pending:
            state = "pending"
            text += f" (pending: {self.pending[key]})"
        else:
            state = "FAIL"
        self.states[topic] = state if self.states.get(topic) in (None, "ok", "not judged") else self.states[topic]
        print(f"{topic:<12} {state:<7} {text}")

    def not_judged(self, topic, text):
        print(f"{topic:<12} --      {text}")
        self.states.setdefault(topic, "not judged")


# PENDING LIST

def read_pending(path):
    """The project's own rows of the pending list whose key belongs to this check."""
    rows = {}
    if not os.path.isfile(path):
        print(f"{'pending':<12}         {path} is absent, so nothing is pending")
        return rows
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or not words[0].startswith("flow-"):
                continue
            key = words[0]
            if key not in KEYS.values():
                raise CheckError(f"{path}:{number}: unknown key {key} (known: {', '.join(sorted(KEYS.values()))})")
            if len(words) < 2 or not words[1].strip():
                raise CheckError(f"{path}:{number}: {key} gives no reason")
            rows[key] = words[1].strip()
    print(f"{'pending':<12}         {path}: {len(rows)} rows of this check")
    return rows


# STAGE

class Flow:
    def __init__(self, root):
        self.results = os.path.join(root, "results", PLATFORM, DESIGN, VARIANT)
        self.reports = os.path.join(root, "reports", PLATFORM, DESIGN, VARIANT)
        self.logs = os.path.join(root, "logs", PLATFORM, DESIGN, VARIANT)

    def result(self, name):
        return os.path.join(self.results, name)

    def report(self, name):
        return os.path.join(self.reports, name)

    def log(self, name):
        return os.path.join(self.logs, name + ".log")


def last_stage(flow):
    """The last stage whose database is newer than the one before it, so that a database left over
    from an earlier run is not taken."""
    netlist, previous = flow.result("1_2_yosys.v"), flow.result("2_floorplan.odb")
    if not os.path.isfile(netlist) or not os.path.isfile(previous):
        raise CheckError(f"no netlist or floorplan database in {flow.results}")
    if os.path.getmtime(previous) < os.path.getmtime(netlist):
        raise CheckError(f"{previous} is older than the netlist {netlist}")
    reached = None
    for index, (name, prefix, _) in enumerate(STAGES):
        database = flow.result(prefix + ".odb")
        if not os.path.isfile(database) or os.path.getmtime(database) < os.path.getmtime(previous):
            break
        reached = index
        previous = database
    if reached is None:
        raise CheckError(f"no placed database in {flow.results}")
    return reached


# TIMING REPORTS

def read_slack(report, flow, prefix, corner, database):
    path = flow.report(f"{prefix}_timing_{corner.lower()}.txt")
    text = report.read(path, f"{corner} timing report")
    if os.path.getmtime(path) < os.path.getmtime(database):
        raise CheckError(f"{path} is older than {database}")
    figures = {}
    for kind in ("worst slack max", "worst slack min", "tns max", "tns min"):
        match = re.search(rf"^{kind} (\S+)$", text, re.MULTILINE)
        if not match:
            raise CheckError(f"{path}: no line '{kind} ...'")
        try:
            figures[kind] = float(match.group(1))
        except ValueError:
            raise CheckError(f"{path}: cannot read '{match.group(0)}'") from None
    return figures


def check_slack(report, flow, prefix, database):
    figures = {corner: read_slack(report, flow, prefix, corner, database) for corner in ("SS", "FF")}
    for topic, kind, tns in (("setup", "worst slack max", "tns max"), ("hold", "worst slack min", "tns min")):
        text = ", ".join(f"{corner} {figures[corner][kind]:.2f} ps (TNS {figures[corner][tns]:.2f})"
                         for corner in figures)
        report.item(topic, all(figures[corner][kind] >= 0 for corner in figures), f"worst {topic} slack {text}")


# FLOW LOGS

def stage_logs(flow, reached):
    names = list(FLOORPLAN_LOGS)
    for _, _, logs in STAGES[:reached + 1]:
        names += logs
    return [flow.log(name) for name in names]


def timing_logs(flow, reached):
    return [flow.report(f"{prefix}_timing_{corner}.txt.log")
            for _, prefix, _ in STAGES[:reached + 1] for corner in ("ss", "ff")]


def check_logs(report, flow, reached):
    """Messages of the SDC reads in every log up to the stage. The texts are kept for the router's count."""
    misses = {}
    texts = {}
    for path in stage_logs(flow, reached) + timing_logs(flow, reached):
        texts[path] = report.read(path, "log")
        for line in texts[path].splitlines():
            if SDC_MISS.search(line):
                misses.setdefault(line.strip(), os.path.basename(path))
    report.item("sdc", not misses, f"{len(misses)} distinct messages of constraints that match nothing in the flow's logs")
    for line, name in list(misses.items())[:10]:
        print(f"{'':<21}{name}: {line}")
    return texts


def check_later_stage(report, flow, reached):
    """A route stage that ran after the judged stage and ended in an error left nets unrouted."""
    if reached + 1 >= len(STAGES) or STAGES[reached + 1][0] not in ("grt", "route"):
        return
    database = flow.result(STAGES[reached][1] + ".odb")
    for name in STAGES[reached + 1][2]:
        path = flow.log(name)
        if not os.path.isfile(path) or os.path.getmtime(path) < os.path.getmtime(database):
            continue
        errors = [line.strip() for line in report.read(path, "log of the stage that stopped").splitlines()
                  if ERROR_LINE.search(line)]
        report.item("routing", False, f"{name} ran after {STAGES[reached][0]} and wrote no database"
                    f"{': ' + errors[0] if errors else ''}")


def check_congestion(report, flow, texts):
    """The stage ends with a full global route of the repaired netlist. The router writes congestion
    markers only where gcell edges are over capacity; where it stored none (GRT-1279), the report that it
    names holds an earlier route's markers. The flow goes on to detailed routing only without markers."""
    path = flow.report("congestion_final.rpt")
    log = texts[flow.log("5_1_grt")]
    last = log.rfind(path)
    if last < 0:
        raise CheckError(f"{flow.log('5_1_grt')} writes no congestion report {path}")
    if "GRT-1279" in log[last:]:
        report.item("routing", True, "the final global route stored no congestion markers (GRT-1279)")
        return
    places = [line for line in report.read(path, "congestion report").splitlines()
              if line.startswith("violation type")]
    if not places:
        raise CheckError(f"{path}: no 'violation type' line")
    report.item("routing", False, f"{len(places)} congested places in the final global route, where the flow stops")


# The route stage routes twice: the detailed route, and post-route repair's incremental route of the nets
# that it changed. Each writes a violation report and counts its violations in its log.
ROUTINGS = [("5_route_drc.rpt", "5_2_route", "5_1_grt.odb"), ("5_4_repair_drc.rpt", "5_4_repair", "5_3_fillcell.odb")]


def check_drc(report, flow, texts):
    for report_name, log_name, before in ROUTINGS:
        path = flow.report(report_name)
        text = report.read(path, "router violation report")
        if os.path.getmtime(path) < os.path.getmtime(flow.result(before)):
            raise CheckError(f"{path} is older than {before}")
        lines = [line for line in text.splitlines() if line.strip()]
        violations = [line for line in lines if line.startswith("violation type")]
        if lines and not violations:
            raise CheckError(f"{path}: {len(lines)} lines and no 'violation type' line")
        counts = ROUTER_VIOLATIONS.findall(texts[flow.log(log_name)])
        if not counts:
            raise CheckError(f"{flow.log(log_name)}: no final count of router violations")
        kinds = {}
        for line in violations:
            kind = line.split(":", 1)[-1].strip()
            kinds[kind] = kinds.get(kind, 0) + 1
        detail = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
        report.item("drc", not violations and int(counts[-1]) == 0,
                    f"{len(violations)} violations in {os.path.basename(path)}{' (' + detail + ')' if detail else ''}, "
                    f"the router's last count {counts[-1]}")


# SESSION ON THE STAGE DATABASE
# Constraints read as sign-off reads them, check_setup, check_placement, the macros against the core
# and each other, supply pins without a net, and nets without a global or a detailed route.
SESSION = r"""
source [file join $::env(FLOW_CHECK_FLOW_DIR) corner_libs.tcl]
read_db $::env(STAGE_DB)
puts "flowcheck: sdc begin"
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    puts "flowcheck: sdc error $message"
}
puts "flowcheck: sdc end"

puts "flowcheck: setup begin"
check_setup -verbose
puts "flowcheck: setup end"
if {$::env(SIGNOFF_MODE) ne "func"} {
    puts "flowcheck: done"
    exit 0
}

set failed [catch {check_placement -verbose} message]
puts "flowcheck: check_placement $failed $message"

set block [ord::get_db_block]
set core [$block getCoreArea]
puts "flowcheck: core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
set open_supply 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        puts "flowcheck: macro [$inst getName] [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
            if {$open_supply <= 10} {
                puts "flowcheck: open_supply_pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
puts "flowcheck: open_supply $open_supply"
foreach net $::env(FLOW_CHECK_SUPPLY) {
    set failed [catch {check_power_grid -net $net} message]
    puts "flowcheck: grid $net $failed $message"
}

set nets 0
set unguided 0
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
    if {![llength [$net getGuides]]} {
        incr unguided
        if {$unguided <= 10} { puts "flowcheck: unguided_net [$net getName]" }
    }
    if {[$net getWire] eq "NULL"} {
        incr unwired
        if {$unwired <= 10} { puts "flowcheck: unwired_net [$net getName]" }
    }
}
puts "flowcheck: nets $nets $unguided $unwired"
puts "flowcheck: done"
"""


def run_session(args, database, mode):
    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(args.work, "session.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION)
    log = os.path.join(args.work, f"session_{mode}.log")
    environment = dict(os.environ, STAGE_DB=database, SDC_FILE=args.sdc, SIGNOFF_MODE=mode, TIMING_CORNER="SS",
                       PLATFORM_DIR=args.platform_dir, FLOW_CHECK_FLOW_DIR=os.path.join(REPO, "flow"),
                       FLOW_CHECK_SUPPLY=" ".join(SUPPLY_NETS))
    command = [args.openroad, "-threads", str(args.threads), "-exit", script]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"the {mode} session on {database} ran past {args.timeout} s (log {log})") from None
    except OSError as error:
        raise CheckError(f"cannot start {args.openroad}: {error}") from None
    with open(log, errors="replace") as handle:
        text = handle.read()
    print(f"{'session':<12}         {mode} mode on {database}, log {log}")
    if status != 0 or "flowcheck: done" not in text:
        tail = "\n".join(text.splitlines()[-5:])
        raise CheckError(f"the {mode} session ended with status {status} before its last step:\n{tail}")
    return text


def between(text, begin, end):
    match = re.search(rf"^flowcheck: {begin}$(.*?)^flowcheck: {end}$", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise CheckError(f"session log has no '{begin}' section")
    return match.group(1).splitlines()


def tagged(text, tag):
    return [line.split(None, 2)[2] if len(line.split(None, 2)) > 2 else ""
            for line in text.splitlines() if line.startswith(f"flowcheck: {tag} ") or line == f"flowcheck: {tag}"]


def check_session_constraints(report, sessions):
    misses = []
    for mode, text in sessions.items():
        lines = between(text, "sdc begin", "sdc end")
        misses += [f"{mode}: {line.strip()}" for line in lines if SDC_MISS.search(line) or "flowcheck: sdc error" in line]
    misses = list(dict.fromkeys(misses))
    report.item("sdc", not misses, f"{len(misses)} messages of constraints that match nothing when the SDC is read "
                f"on the stage database in modes {', '.join(sessions)}")
    for line in misses[:10]:
        print(f"{'':<21}{line}")

    for mode, text in sessions.items():
        counts = {}
        for line in between(text, "setup begin", "setup end"):
            match = CHECK_SETUP.match(line.strip())
            if match:
                counts[match.group(2)] = int(match.group(1))
            elif line.startswith("Warning"):
                raise CheckError(f"check_setup line not understood: {line.strip()}")
        unconstrained = sum(count for what, count in counts.items() if what.startswith("unconstrained endpoint"))
        unclocked = sum(count for what, count in counts.items() if what.startswith("unclocked register"))
        others = ", ".join(f"{count} {what}" for what, count in counts.items()
                           if not what.startswith(("unconstrained endpoint", "unclocked register")))
        report.item("constrained", unconstrained == 0 and unclocked == 0,
                    f"{mode}: {unconstrained} unconstrained endpoints, {unclocked} unclocked register pins"
                    f"{' (also ' + others + ')' if others else ''}")


def check_session_layout(report, text, stage):
    placement = tagged(text, "check_placement")
    if len(placement) != 1:
        raise CheckError("session log has no check_placement result")
    failed, _, message = placement[0].partition(" ")
    warnings = [line.strip() for line in text.splitlines() if re.search(r"\[(WARNING|ERROR) DPL-\d+\]", line)]
    report.item("placement", failed == "0", f"check_placement {'passed' if failed == '0' else 'failed: ' + message}"
                f"{'; ' + '; '.join(warnings[:4]) if warnings else ''}")

    core_line = tagged(text, "core")
    if len(core_line) != 1:
        raise CheckError("session log has no core area")
    core = [int(value) for value in core_line[0].split()]
    macros = []
    for line in tagged(text, "macro"):
        name, status, *box = line.split()
        macros.append((name, status, [int(value) for value in box]))
    if not macros:
        raise CheckError("session log lists no macro")
    unplaced = [name for name, status, _ in macros if status not in ("PLACED", "FIRM", "LOCKED", "COVER")]
    outside = [name for name, _, box in macros
               if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    overlaps = [(a[0], b[0]) for index, a in enumerate(macros) for b in macros[index + 1:]
                if a[2][0] < b[2][2] and b[2][0] < a[2][2] and a[2][1] < b[2][3] and b[2][1] < a[2][3]]
    report.item("placement", not (unplaced or outside or overlaps),
                f"{len(macros)} macros: {len(unplaced)} unplaced, {len(outside)} outside the core, "
                f"{len(overlaps)} overlapping pairs")
    for name in (unplaced + outside)[:5]:
        print(f"{'':<21}{name}")
    for first, second in overlaps[:5]:
        print(f"{'':<21}{first} overlaps {second}")

    open_supply = tagged(text, "open_supply")
    if len(open_supply) != 1:
        raise CheckError("session log has no count of open supply pins")
    grids = {}
    for line in tagged(text, "grid"):
        net, failed, *result = line.split()
        grids[net] = failed == "0" and result == ["1"]
    if set(grids) != set(SUPPLY_NETS):
        raise CheckError(f"session log has no check_power_grid result for {', '.join(SUPPLY_NETS)}")
    report.item("supply", open_supply[0] == "0" and all(grids.values()),
                f"{open_supply[0]} cell supply pins without a net, check_power_grid "
                + ", ".join(f"{net} {'connected' if ok else 'FAILED'}" for net, ok in grids.items()))
    for pin in tagged(text, "open_supply_pin")[:5]:
        print(f"{'':<21}{pin}")

    counts = tagged(text, "nets")
    if len(counts) != 1:
        raise CheckError("session log has no count of routed nets")
    nets, unguided, unwired = (int(value) for value in counts[0].split())
    if stage == "grt":
        report.item("routing", unguided == 0, f"{unguided} of {nets} signal nets without a global route")
        names = tagged(text, "unguided_net")
    elif stage in ROUTED:
        report.item("routing", unwired == 0, f"{unwired} of {nets} signal nets without detailed routing")
        names = tagged(text, "unwired_net")
    else:
        report.not_judged("routing", f"not routed at {stage}")
        names = []
    for name in names[:5]:
        print(f"{'':<21}{name}")


# MAIN

def run(args):
    pending = read_pending(args.pending)
    report = Report(pending)
    flow = Flow(args.flow)
    reached = last_stage(flow)
    stage, prefix, _ = STAGES[reached]
    database = flow.result(prefix + ".odb")
    print(f"{'stage':<12}         {stage}, judged on {database}")

    check_slack(report, flow, prefix, database)
    texts = check_logs(report, flow, reached)
    check_later_stage(report, flow, reached)
    if stage == "grt":
        check_congestion(report, flow, texts)
    if stage in ROUTED:
        check_drc(report, flow, texts)
    else:
        report.not_judged("drc", f"no detailed route at {stage}")

    sessions = {mode: run_session(args, database, mode) for mode in MODES}
    check_session_constraints(report, sessions)
    check_session_layout(report, sessions["func"], stage)

    for key, reason in pending.items():
        topic = next(topic for topic, known in KEYS.items() if known == key)
        if report.states.get(topic) == "ok":
            report.states[topic] = "stale"
            print(f"{topic:<12} FAIL    pending row {key} covers nothing now: remove it")
    return report, stage


def make_bad_copy(source, target):
    """A copy of the flow's reports and logs with a constraint that matched nothing, a negative hold
    slack at SS and, once routed, a router violation. The databases stay where they are."""
    flow, copy = Flow(source), Flow(target)
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(flow.reports, copy.reports)
    shutil.copytree(flow.logs, copy.logs)
    os.makedirs(copy.results)
    for name in os.listdir(flow.results):
        os.symlink(os.path.abspath(flow.result(name)), copy.result(name))

    stage, prefix, _ = STAGES[last_stage(copy)]
    timing = copy.report(f"{prefix}_timing_ss.txt")
    with open(timing) as handle:
        text = handle.read()
    text, count = re.subn(r"^worst slack min \S+$", "worst slack min -12.50", text, flags=re.MULTILINE)
    if count != 1:
        raise CheckError(f"no hold slack line in {timing}")
    rewrite(timing, text)
    append(copy.log("1_synth"), "[WARNING STA-0366] port 'pdu_tvalid_late' not found.\n")
    if stage in ROUTED:
        append(copy.report(ROUTINGS[-1][0]),
               "violation type: Short\n\tsrcs: net100 net101\n\tbbox = ( 10.0, 10.0 ) - ( 10.1, 10.1 ) on Layer M3\n")
    return stage


def rewrite(path, text):
    """Replace a file's text and keep its time, so that the copy stays newer than its database."""
    times = os.stat(path)
    with open(path, "w") as handle:
        handle.write(text)
    os.utime(path, (times.st_atime, times.st_mtime))


def append(path, text):
    with open(path) as handle:
        rewrite(path, handle.read() + text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", default="build/flow", help="work folder of the flow (default build/flow)")
    parser.add_argument("--pending", default="signoff/pending", help="pending list (default signoff/pending)")
    parser.add_argument("--sdc", default="constraints/rds.sdc", help="constraints read on the stage database")
    parser.add_argument("--work", default="build/checks/flow", help="folder for the session's script and logs")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD_EXE"),
                        help="layout tool that runs the session (default $OPENROAD_EXE)")
    parser.add_argument("--platform-dir", help="ASAP7 platform folder (default $PLATFORM_DIR)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    parser.add_argument("--test", metavar="FOLDER",
                        help="judge a damaged copy of the reports and logs in FOLDER and pass only if the check "
                             "fails on it as expected")
    args = parser.parse_args()
    args.platform_dir = args.platform_dir or os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", PLATFORM)

    try:
        if not args.openroad:
            raise CheckError("no layout tool: set OPENROAD_EXE or give --openroad")
        if args.test:
            stage = make_bad_copy(args.flow, os.path.join(args.test, "flow"))
            args.flow = os.path.join(args.test, "flow")
            args.work = os.path.join(args.test, "work")
            args.pending = os.path.join(args.test, "pending")
            with open(args.pending, "w") as handle:
                handle.write("flow-hold-slack  hold slack of the damaged copy\n")
            report, _ = run(args)
            expected = {"hold": "pending", "sdc": "FAIL"}
            if stage in ROUTED:
                expected["drc"] = "FAIL"
            seen = {topic: report.states.get(topic) for topic in expected}
            good = seen == expected
            print(f"flow check test: {', '.join(f'{topic} {state}' for topic, state in seen.items())} on the damaged "
                  f"copy, {'as expected' if good else 'NOT as expected'}")
            return 0 if good else 1
        report, stage = run(args)
    except (CheckError, OSError, ValueError) as error:
        print(f"flow check: FAIL, cannot judge: {error}")
        return 2
    failed = [topic for topic, state in report.states.items() if state in ("FAIL", "stale")]
    pending = [topic for topic, state in report.states.items() if state == "pending"]
    if failed:
        print(f"flow check: FAIL at {stage}: {', '.join(failed)}")
        return 1
    print(f"flow check: PASS at {stage}{', pending: ' + ', '.join(pending) if pending else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
