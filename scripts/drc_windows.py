#!/usr/bin/env python3
"""Which parts of the metal stage's rerouted wiring lie in the windows that a sign-off DRC run checked.

The sign-off command's DRC writes one clipped GDS for each window that it checked. A window's box is taken
from the layers that the clip cut to its size, since some layers keep wires that cross its edge whole. Each touched
net's wire rectangles (flow/net_shapes.tcl) are clipped against the windows of one or more runs, and the
script prints, for each net, how much of its wiring was checked. Needs the klayout module ($PYTHON_EXE).
"""

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as kdb


def median(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2]


def window_boxes(folder):
    """Each window's box: the median edges of the layers that the clip left smaller than 15 um a side."""
    boxes = []
    paths = glob.glob(os.path.join(folder, "window*.gds"))
    for path in sorted(paths, key=lambda name: int(re.findall(r"window(\d+)\.gds$", name)[0])):
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        clipped = []
        for index in layout.layer_indexes():
            region = kdb.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            if box.width() < 15 and box.height() < 15:
                clipped.append(box)
        if len(clipped) < 5:
            raise ValueError(f"only {len(clipped)} clipped layers in {path}")
        box = kdb.DBox(median(b.left for b in clipped), median(b.bottom for b in clipped),
                       median(b.right for b in clipped), median(b.top for b in clipped))
        boxes.append((os.path.basename(path), box))
    if not boxes:
        raise ValueError(f"no window*.gds in {folder}")
    return boxes


def clipped_area(rect, boxes):
    """Area of the rectangle inside the union of the boxes, on a grid of their edges."""
    x0, y0, x1, y1 = rect
    xs = sorted({x0, x1} | {edge for box in boxes for edge in (box.left, box.right) if x0 < edge < x1})
    ys = sorted({y0, y1} | {edge for box in boxes for edge in (box.bottom, box.top) if y0 < edge < y1})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            cx, cy = (left + right) / 2, (bottom + top) / 2
            if any(box.left <= cx <= box.right and box.bottom <= cy <= box.top for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shapes", required=True, help="net, layer and rectangle in um, one a line")
    parser.add_argument("--drc", action="append", required=True, help="a sign-off run's drc folder; repeat for more")
    args = parser.parse_args()

    boxes = []
    for folder in args.drc:
        found = window_boxes(folder)
        print(f"{folder}: {len(found)} windows")
        boxes += [box for _, box in found]

    total = collections.Counter()
    checked = collections.Counter()
    with open(args.shapes) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 6:
                print(f"drc windows: line {number} of {args.shapes} is not net, layer and four numbers", file=sys.stderr)
                return 2
            net, rect = fields[0], tuple(float(value) for value in fields[2:])
            area = (rect[2] - rect[0]) * (rect[3] - rect[1])
            near = [box for box in boxes if box.left < rect[2] and box.right > rect[0] and box.bottom < rect[3]
                    and box.top > rect[1]]
            total[net] += area
            checked[net] += clipped_area(rect, near) if near else 0.0
    if not total:
        print(f"drc windows: no shapes in {args.shapes}", file=sys.stderr)
        return 2
    for net in sorted(total):
        print(f"{net:34s} {100 * checked[net] / total[net]:6.1f}% of its wiring in a checked window")
    share = sum(checked.values()) / sum(total.values())
    whole = sum(1 for net in total if checked[net] >= 0.999 * total[net])
    print(f"all touched nets: {100 * share:.1f}% of their wiring area checked, {whole} of {len(total)} nets wholly")
    return 0


if __name__ == "__main__":
    sys.exit(main())
