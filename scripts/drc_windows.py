#!/usr/bin/env python3
"""DRC window coverage"""

import argparse
import glob
import os
import sys

import klayout.db as db

# via layers of the platform's layer map, V1 to V8
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def fail(message):
    print(f"drc_windows: FAIL: {message}")
    sys.exit(1)


def window_of(path, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS:
            box += top.dbbox_per_layer(index)
    if box.empty():
        fail(f"{path} has no via shape to place it by")
    centre = box.center()
    return int(centre.x // width), int(centre.y // height)


def windows_of(folder, width, height):
    # Keep a listing, so that the window files can be deleted after a run.
    listing = os.path.join(folder, "windows.txt")
    if os.path.exists(listing):
        with open(listing) as handle:
            found = {tuple(int(field) for field in line.split()) for line in handle if line.strip()}
    else:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            fail(f"{folder} holds neither window files nor windows.txt")
        found = {window_of(path, width, height) for path in paths}
        with open(listing, "w") as handle:
            for column, row in sorted(found):
                handle.write(f"{column} {row}\n")
    if not found:
        fail(f"{listing} is empty")
    return found


def main():
    parser = argparse.ArgumentParser(description="windows that sign-off's deck ran on, over several draws")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--die", nargs=2, type=float, default=(235.44, 196.56), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, default=(24, 20), metavar=("COLUMNS", "ROWS"))
    args = parser.parse_args()

    columns, rows = args.grid
    width, height = args.die[0] / columns, args.die[1] / rows
    covered = set()
    for folder in args.folders:
        found = windows_of(folder, width, height)
        new = len(found - covered)
        covered |= found
        print(f"drc_windows: {folder}: {len(found)} windows, {new} new, {len(covered)} of {columns * rows} so far")
    print(f"drc_windows: {len(covered)} of {columns * rows} windows checked "
          f"({100.0 * len(covered) / (columns * rows):.1f}%)")


if __name__ == "__main__":
    main()
