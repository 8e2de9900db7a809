#!/usr/bin/env python3
import argparse
import collections
import csv
import statistics
import sys


def read_sinks(path):
    sinks = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                row["late"] = float(row["late"])
                row["x"] = float(row["x"])
                row["y"] = float(row["y"])
                row["cells"] = [cell.split(":") for cell in row["path"].split()]
            except (KeyError, ValueError) as error:
                sys.exit(f"clock spread: unreadable line {row}: {error}")
            if any(len(cell) != 5 for cell in row["cells"]):
                sys.exit(f"clock spread: unreadable tree path at {row['pin']}")
            sinks.append(row)
    if not sinks:
        sys.exit(f"clock spread: no sinks in {path}")
    return sinks


def tree_path(row):
    return " ".join(f"{master.split('_')[0]}@{float(arrival):.1f}" for _, master, _, _, arrival in row["cells"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()

    rows = read_sinks(args.table)
    sinks = [row for row in rows if row["group"] != "gate"]
    lates = sorted(row["late"] for row in sinks)
    print(f"{len(sinks)} sinks, late arrival {lates[0]:.1f} to {lates[-1]:.1f} ps, spread {lates[-1] - lates[0]:.1f} ps")
    print("percentiles " + ", ".join(f"{q}%: {lates[round(q / 100 * (len(lates) - 1))]:.1f}" for q in (1, 5, 50, 95, 99)))

    # GROUPS
    groups = collections.defaultdict(list)
    for row in sinks:
        groups[(row["group"], "behind a clock gate" if row["gated"] else "ungated")].append(row["late"])
    for (group, gating), values in sorted(groups.items()):
        print(f"  {group:8s} {gating:20s} {len(values):6d}  min {min(values):6.1f}  mean {statistics.mean(values):6.1f}"
              f"  max {max(values):6.1f}")

    # EARLIEST AND LATEST
    ordered = sorted(sinks, key=lambda row: row["late"])
    for label, picked in (("earliest", ordered[:args.show]), ("latest", ordered[-args.show:])):
        print(label)
        for row in picked:
            print(f"  {row['late']:6.1f} {row['pin']} ({row['x']:.0f}, {row['y']:.0f})")
            print(f"         {tree_path(row)}")

    # SLOWEST STAGES
    arrival, parent, master, place = {}, {}, {}, {}
    for row in rows:
        cells = row["cells"]
        for index, (name, cell_master, x, y, time) in enumerate(cells):
            if not time:
                sys.exit(f"clock spread: no arrival at {name}")
            arrival[name] = float(time)
            master[name] = cell_master
            place[name] = (float(x), float(y))
            if index + 1 < len(cells):
                parent[name] = cells[index + 1][0]
    stages = sorted(((arrival[name] - arrival[above], name) for name, above in parent.items()), reverse=True)
    print("slowest stages")
    for delay, name in stages[:args.show]:
        print(f"  {delay:5.1f} ps {name} {master[name]} at ({place[name][0]:.0f}, {place[name][1]:.0f})")


if __name__ == "__main__":
    main()
