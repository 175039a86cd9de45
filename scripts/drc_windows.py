#!/usr/bin/env python3
"""DRC window coverage"""

import argparse
import glob
import os
import sys

import re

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


def macro_boxes(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    boxes = []
    units = None
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found and found.group(2) in sizes:
                if units is None:
                    fail(f"{def_path} places a component before its UNITS line")
                width, height = sizes[found.group(2)]
                if found.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(found.group(3)) / units, int(found.group(4)) / units
                boxes.append((x, y, x + width, y + height))
    if not boxes:
        fail(f"{def_path} places no macro of {', '.join(sorted(sizes)) or 'the LEFs given'}")
    return boxes


def macro_share(column, row, width, height, boxes):
    left, bottom = column * width, row * height
    area = 0.0
    for x0, y0, x1, y1 in boxes:
        overlap_x = min(left + width, x1) - max(left, x0)
        overlap_y = min(bottom + height, y1) - max(bottom, y0)
        if overlap_x > 0 and overlap_y > 0:
            area += overlap_x * overlap_y
    return area / (width * height)


def main():
    parser = argparse.ArgumentParser(description="windows that sign-off's deck ran on, over several draws")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--die", nargs=2, type=float, default=(235.44, 196.56), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, default=(24, 20), metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--def", dest="def_path", help="final DEF, to sort the unchecked windows by SRAM area")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the SRAMs in that DEF")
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

    # Sort the windows that no draw reached by how much SRAM they hold.
    if args.def_path:
        boxes = macro_boxes(args.def_path, args.lef)
        unchecked = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in covered]
        shares = {window: macro_share(*window, width, height, boxes) for window in unchecked}
        over = [window for window in unchecked if shares[window] >= 0.5]
        clear = [window for window in unchecked if shares[window] == 0.0]
        edge = [(column, row) for column, row in clear if column in (0, columns - 1) or row in (0, rows - 1)]
        total = sum(1 for column in range(columns) for row in range(rows)
                    if macro_share(column, row, width, height, boxes) >= 0.5)
        print(f"drc_windows: {len(boxes)} macros; of {len(unchecked)} unchecked windows, {len(over)} lie at least "
              f"half over a macro (of {total} on the die), {len(unchecked) - len(over) - len(clear)} partly, "
              f"and {len(clear)} over none, {len(edge)} of those along the die's edges")
        inner = [window for window in clear if window not in edge]
        if inner:
            print("drc_windows: unchecked windows over no macro away from the edges (column, row): "
                  + ", ".join(f"({column}, {row})" for column, row in inner))


if __name__ == "__main__":
    main()
