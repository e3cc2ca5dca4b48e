#!/usr/bin/env python3
"""Share of the die that sampled DRC runs covered together"""

import argparse
import glob
import os
import sys

import klayout.db as db


def fail(message):
    print(f"drc_windows: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--windows", type=int, required=True, help="windows of the whole die")
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--x-layer", nargs=2, type=int, required=True, help="layer of vertical straps")
    parser.add_argument("--y-layer", nargs=2, type=int, required=True, help="layer of horizontal straps")
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    # Find each window's centre
    # Every window holds part of the grid: the vertical straps of one layer
    # give its width and the horizontal straps of another its height.
    x_layer = db.LayerInfo(*args.x_layer)
    y_layer = db.LayerInfo(*args.y_layer)
    centres = {}
    for folder in args.runs:
        # A window's layout may be kept compressed, as window*.gds.gz
        files = sorted(glob.glob(os.path.join(folder, "window*.gds"))
                       + glob.glob(os.path.join(folder, "window*.gds.gz")))
        if not files:
            fail(f"no window layouts in {folder}")
        points = []
        for path in files:
            layout = db.Layout()
            layout.read(path)
            top = layout.top_cell()
            x_index = layout.find_layer(x_layer)
            y_index = layout.find_layer(y_layer)
            if top is None or x_index is None or y_index is None:
                fail(f"{path} has no top cell or no grid layer")
            x_box = top.dbbox_per_layer(x_index)
            y_box = top.dbbox_per_layer(y_index)
            if x_box.empty() or y_box.empty():
                fail(f"{path}: no grid shapes to place the window")
            points.append(((x_box.left + x_box.right) / 2, (y_box.bottom + y_box.top) / 2))
        centres[folder] = points
        print(f"drc_windows: {folder}: {len(files)} windows")

    # Count the grid windows that each run covered
    columns, rows = args.grid
    if columns * rows != args.windows:
        fail(f"a grid of {columns} by {rows} is not {args.windows} windows")
    covered = set()
    for folder, points in centres.items():
        cells = {(int(x / args.die[0] * columns), int(y / args.die[1] * rows)) for x, y in points}
        if len(cells) != len(points):
            fail(f"{folder}: {len(points)} windows fall on {len(cells)} grid windows")
        covered |= cells
    print(f"drc_windows: together {len(covered)} of {args.windows} windows, "
          f"{100 * len(covered) / args.windows:.1f}% of the die")


if __name__ == "__main__":
    main()
