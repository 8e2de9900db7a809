#!/usr/bin/env python3
import argparse
import collections
import re

INTERFACES = [
    (r"pdu_", "PDU stream"),
    (r"cmd_", "command intake"),
    (r"sub_", "sub-commands"),
    (r"hw_", "host writes"),
    (r"cpl_", "completions"),
    (r"ahb_", "AHB-Lite with ``ahb_hclk`` and ``ahb_hresetn``"),
    (r"scan_(in|out)\[", "``scan_in`` and ``scan_out``"),
    (r"(core_clk|core_rst_n|scan_en|test_mode)$", "``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``"),
]

MACRO_GROUPS = [
    (r"u_parent_table\.u_addr_ram\.", "parent address RAM"),
    (r"u_subcmd_table\.", "sub-command table"),
    (r"u_staging\.", "staging"),
    (r"u_parent_table\.u_count_ram\.", "count RAM"),
    (r"u_parent_table\.u_expect_ram\.", "expected-count RAM"),
]

EDGES = ["west", "north", "east", "south"]

# DEF orientations under the names that the documents use
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def classify(name, rules):
    for pattern, group in rules:
        if re.match(pattern, name):
            return group
    raise SystemExit(f"{name} matches no group")


# DEF READING
# Components and pins come before the nets, so reading stops at the end of the pins.
def read_def(path):
    die = None
    units = 1000.0
    macros = []
    pins = {}
    straps = collections.Counter()
    section = None
    pin = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = (float(words[6]) / units, float(words[7]) / units)
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[:2] == ["END", "PINS"]:
                break
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2].startswith("fake"):
                x, y = float(words[6]) / units, float(words[7]) / units
                macros.append((words[1].replace("\\", ""), words[2], x, y, words[9]))
            elif section == "PINS" and words[0] == "-":
                pin = words[1]
                if "SPECIAL" not in words:
                    pins[pin] = {}
            elif section == "PINS" and words[:2] == ["+", "LAYER"]:
                if pin in pins:
                    pins[pin]["layer"] = words[2]
                else:
                    straps[(pin, words[2])] += 1
            elif section == "PINS" and words[:2] in (["+", "FIXED"], ["+", "PLACED"]) and pin in pins:
                pins[pin]["x"] = float(words[3]) / units
                pins[pin]["y"] = float(words[4]) / units
    return die, macros, pins, straps


def edge(pin, die):
    width, height = die
    distances = {"west": pin["x"], "east": width - pin["x"], "south": pin["y"], "north": height - pin["y"]}
    side = min(distances, key=distances.get)
    along = pin["y"] if side in ("west", "east") else pin["x"]
    return side, along


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Pin and macro tables of a final DEF for the integration notes")
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    die, macros, pins, straps = read_def(arguments.def_file)
    print(f"die {die[0]:.2f} x {die[1]:.2f} um, {len(pins)} signal pins, {len(macros)} macros")
    for (net, layer), count in sorted(straps.items()):
        print(f"{net}: {count} straps on {layer}")

    # PINS BY EDGE AND INTERFACE
    groups = collections.defaultdict(list)
    for name, pin in pins.items():
        side, along = edge(pin, die)
        groups[(side, classify(name, INTERFACES))].append((along, pin["layer"]))
    rows = []
    for (side, name), places in sorted(groups.items(), key=lambda item: (EDGES.index(item[0][0]), min(item[1]))):
        layers = " and ".join(sorted({layer for _, layer in places}))
        spans = [along for along, _ in places]
        rows.append([side, name, str(len(places)), layers, f"{min(spans):.1f} to {max(spans):.1f}"])
    print()
    print(list_table(["Edge", "Interface", "Pins", "Layers", "Centres (um)"], rows))

    # MACROS BY GROUP AND ROW
    rows = collections.defaultdict(list)
    for instance, master, x, y, orient in macros:
        row = "north" if y > die[1] / 2 else "south"
        rows[(classify(instance, MACRO_GROUPS), master, row)].append((x, y, ORIENTATIONS[orient]))
    table = []
    for (group, master, row), places in sorted(rows.items(), key=lambda item: (item[0][2], min(item[1]))):
        counts = collections.Counter(orient for _, _, orient in places)
        orients = ", ".join(f"{count} {orient}" if len(counts) > 1 else orient
                            for orient, count in sorted(counts.items()))
        heights = ", ".join(f"{y:.3f}" for y in sorted({y for _, y, _ in places}))
        xs = sorted(x for x, _, _ in places)
        columns = f"{xs[0]:.3f}" if len(xs) == 1 else f"{xs[0]:.3f} to {xs[-1]:.3f}"
        table.append([f"{group} (``{master}``)", str(len(places)), row, orients, columns, heights])
    print()
    print(list_table(["Group", "Macros", "Row", "Orientation", "x (um)", "y (um)"], table))

    # STAGING ORDER
    for row in ("north", "south"):
        order = sorted((x, re.sub(r"u_staging\.g_bank\[(\d)\]\.g_lane\[(\d)\].*", r"\2.\1", instance))
                       for instance, _, x, y, _ in macros
                       if instance.startswith("u_staging.") and (y > die[1] / 2) == (row == "north"))
        print(f"\nstaging {row}, west to east, lane.bank: " + " ".join(name for _, name in order))


if __name__ == "__main__":
    main()
