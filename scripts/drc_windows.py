#!/usr/bin/env python3
"""List the die windows that each sign-off DRC draw judged."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

def window_of(path):
    """Lower-left corner in um of the region that a window's GDS holds."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()

    # Layers that the window clips; the outline and the long power straps
    # span the die and are left out
    region = db.DBox()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > 60 or box.height() > 60:
            continue
        region += box
    if region.empty():
        raise ValueError(f"{path}: no clipped shape")
    return round(region.left, 1), round(region.bottom, 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--windows", type=int, required=True, help="windows of the die")
    parser.add_argument("draws", nargs="+", metavar="NAME=FOLDER", help="a draw's name and its drc folder")
    args = parser.parse_args()

    judged = {}
    for draw in args.draws:
        name, folder = draw.split("=", 1)
        paths = glob.glob(os.path.join(folder, "window*.gds"))
        if not paths:
            print(f"FAIL drc-windows: no window in {folder}")
            return 1
        windows = set()
        for path in paths:
            try:
                windows.add(window_of(path))
            except ValueError as error:
                print(f"FAIL drc-windows: {error}")
                return 1
        if len(windows) != len(paths):
            print(f"FAIL drc-windows: {folder} has {len(paths)} windows in {len(windows)} places")
            return 1
        judged[name] = windows
        corners = " ".join(f"({x:g},{y:g})" for x, y in sorted(windows, key=lambda w: (w[1], w[0])))
        print(f"draw {name}: {len(windows)} windows, lower-left corners in um: {corners}")

    union = set().union(*judged.values())
    print(f"all draws: {len(union)} of {args.windows} windows judged at least once")
    return 0


if __name__ == "__main__":
    sys.exit(main())
