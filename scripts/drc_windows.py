#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : die windows that sign-off DRC draws have covered
# ============================================================================

import argparse
import glob
import math
import os
import sys

import klayout.db as kdb


# A window's GDS keeps whole every shape that it touches, and the die
# boundary, so the window is taken at the centre of the smallest extent of
# any layer. The die is divided into equal windows, as many across and up as
# windows of the nominal size need.
def window_index(path, size):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"drc_windows: {path} has {len(tops)} top cells")
    top = tops[0]
    die = top.dbbox()
    smallest = None
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box == die:
            continue
        if smallest is None or box.area() < smallest.area():
            smallest = box
    if smallest is None:
        sys.exit(f"drc_windows: no shapes but the die boundary in {path}")
    centre = smallest.center()
    if not die.contains(centre):
        sys.exit(f"drc_windows: {path} lies outside the die")
    columns = math.ceil(die.width() / size)
    rows = math.ceil(die.height() / size)
    column = min(columns - 1, int((centre.x - die.left) / (die.width() / columns)))
    row = min(rows - 1, int((centre.y - die.bottom) / (die.height() / rows)))
    return columns * rows, (column, row)


def window_boxes(folder, size):
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    found = [window_index(path, size) for path in paths]
    return len(paths), found[0][0], {index for _, index in found}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--size", type=float, default=10.0, help="nominal window edge in um")
    args = parser.parse_args()

    union = set()
    for folder in args.folders:
        count, windows, boxes = window_boxes(folder, args.size)
        if len(boxes) != count:
            print(f"{folder}: {count} windows map to {len(boxes)} grid places, so the count below is low")
        new = len(boxes - union)
        union |= boxes
        print(f"{folder}: {count} windows, {new} not in an earlier draw, {len(union)} in all")
    print(f"covered at least {len(union)} of {windows} windows ({100.0 * len(union) / windows:.1f}%)")


if __name__ == "__main__":
    main()
