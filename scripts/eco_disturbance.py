#!/usr/bin/env python3
"""Instances that the ECO added, moved, resized or removed, counted against the base's final layout.

Both layouts are read from their DEF. Fill, decap, tap and boundary cells are counted apart, since the
router's fill stage places them again around every change; the limit applies to the other instances.
"""

import argparse
import os
import re
import sys

LIMIT = 200
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class CheckError(Exception):
    pass


def read_components(path):
    """name -> (master, status, x, y, orientation) from the COMPONENTS section."""
    components = {}
    declared = None
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line.rstrip("\n") + " "
            if ";" not in line:
                continue
            match = COMPONENT.match(pending)
            if not match:
                raise CheckError(f"{path}: unparsed component line: {pending.strip()[:120]}")
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            if not place:
                raise CheckError(f"{path}: component {name} is not placed")
            status, x, y, orientation = place.groups()
            components[name] = (master, status, int(x), int(y), orientation)
            pending = ""
    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise CheckError(f"{path}: {declared} components declared, {len(components)} read")
    return components


def physical(master, name):
    return bool(PHYSICAL.match(master)) or name.startswith("PHY_EDGE") or name.startswith("TAP_")


def compare(base, eco):
    counts = {"added": [], "removed": [], "moved": [], "resized": []}
    fill = {"added": 0, "removed": 0, "moved": 0}
    for name, (master, _, x, y, orientation) in eco.items():
        old = base.get(name)
        if physical(master, name):
            if old is None:
                fill["added"] += 1
            elif old[2:] != (x, y, orientation):
                fill["moved"] += 1
            continue
        if old is None:
            counts["added"].append(name)
            continue
        if (old[2], old[3], old[4]) != (x, y, orientation):
            counts["moved"].append(name)
        if old[0] != master:
            counts["resized"].append(name)
    for name, (master, *_rest) in base.items():
        if name in eco:
            continue
        if physical(master, name):
            fill["removed"] += 1
        else:
            counts["removed"].append(name)
    return counts, fill


def report(counts, fill, limit, listing):
    disturbed = len(set(counts["added"]) | set(counts["moved"]))
    for kind in ("added", "moved", "resized", "removed"):
        print(f"{kind:<10} {len(counts[kind]):6d}")
    print(f"{'fill':<10} {fill['added']:6d} added, {fill['removed']} removed, {fill['moved']} moved (not counted)")
    if listing:
        with open(listing, "w") as handle:
            for kind in ("added", "moved", "resized", "removed"):
                for name in sorted(counts[kind]):
                    handle.write(f"{kind} {name}\n")
    if disturbed > limit:
        print(f"FAIL disturbance: {disturbed} instances added or moved, limit {limit}")
        return 1
    print(f"PASS disturbance: {disturbed} instances added or moved, limit {limit}")
    return 0


def write_bad_layout(base_path, out_path, extra):
    """The base layout with extra standard cells, which the check must refuse."""
    with open(base_path) as source, open(out_path, "w") as target:
        for line in source:
            match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
            if match:
                target.write(f"COMPONENTS {int(match.group(1)) + extra} ;\n")
                for index in range(extra):
                    target.write(f"    - disturbance_test_{index} BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;\n")
                continue
            target.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--eco", help="the ECO's final DEF")
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--list", help="file for the names of the counted instances")
    parser.add_argument("--test", metavar="FOLDER",
                        help="write a base layout with limit + 1 added cells into FOLDER and pass only if the check fails on it")
    args = parser.parse_args()
    try:
        base = read_components(args.base)
        if args.test:
            os.makedirs(args.test, exist_ok=True)
            bad = os.path.join(args.test, "too_many_added.def")
            write_bad_layout(args.base, bad, args.limit + 1)
            print(f"test: {bad} has {args.limit + 1} added cells")
            status = report(*compare(base, read_components(bad)), args.limit, None)
            if status == 0:
                print("FAIL disturbance test: the check passed a layout over the limit")
                return 1
            print("PASS disturbance test: the check failed on the bad layout")
            return 0
        if not args.eco:
            raise CheckError("--eco is needed unless --test is given")
        return report(*compare(base, read_components(args.eco)), args.limit, args.list)
    except (CheckError, OSError) as error:
        print(f"FAIL disturbance: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
