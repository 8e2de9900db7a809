import argparse
import pathlib
import re
import subprocess
import sys


def trace_steps(text):
    match = re.search(r"error trace for the error:\s*\n\s*(.*?)\n(.*?)End of the error trace", text, re.S)
    if not match:
        return None, []
    steps = []
    for block in match.group(2).split("----------"):
        lines = [line.strip() for line in block.strip().splitlines() if line.strip()]
        if not lines:
            continue
        changes = [line for line in lines[1:] if not line.endswith(":Undefined")]
        steps.append((lines[0], changes))
    return match.group(1).strip(), steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--time-limit", type=int, required=True)
    parser.add_argument("--expect", help="error the run must stop on")
    parser.add_argument("verifier", type=pathlib.Path)
    args = parser.parse_args()

    name = args.verifier.stem
    log_path = args.verifier.with_suffix(".log")
    with log_path.open("w") as log:
        try:
            status = subprocess.run([str(args.verifier)], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.time_limit).returncode
        except subprocess.TimeoutExpired:
            print(f"{name}: FAIL, no result within {args.time_limit} s ({log_path})")
            return 1

    text = log_path.read_text()
    explored = re.search(r"(\d+) states, (\d+) rules fired in (\d+)s", text)
    summary = f"{explored.group(1)} states in {explored.group(3)} s" if explored else "no state count"
    error, steps = trace_steps(text)
    missed = re.findall(r'cover "(.*)" not hit', text)

    # CHECK RUN
    if args.expect is None:
        if status == 0 and "No error found" in text and explored:
            print(f"{name}: PASS, {summary}")
            return 0
        reason = error or (f"cover not hit: {missed[0]}" if missed else f"exit status {status}")
        print(f"{name}: FAIL, {reason} ({log_path})")
        return 1

    # COUNTEREXAMPLE RUN
    if status != 1 or error is None or args.expect not in error:
        print(f"{name}: FAIL, expected '{args.expect}', got '{error}' with exit status {status} ({log_path})")
        return 1
    trace_path = args.verifier.with_suffix(".trace")
    with trace_path.open("w") as trace:
        trace.write(f"{error}\n")
        for number, (rule, changes) in enumerate(steps):
            trace.write(f"{number:3d} {rule}\n")
            for change in changes:
                trace.write(f"      {change}\n")
    print(f"{name}: counterexample in {len(steps) - 1} steps, {summary}: {error}")
    print(f"    trace in {trace_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
