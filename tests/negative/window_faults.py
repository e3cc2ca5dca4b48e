#!/usr/bin/env python3
# Window layouts of a DRC run, good and bad, for the window count

import argparse
import gzip
import os
import shutil

import klayout.db as db

# GDS numbers of the kit's layer map
M1 = (10, 0)
M6 = (60, 0)
M7 = (70, 0)


def window(path, x, y, grid=True):
    """A window of 10 um centred at x, y (um), with an M7 and an M6 strap through its centre"""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("window")
    if grid:
        top.shapes(layout.layer(*M7)).insert(db.DBox(x - 0.2, y - 5, x + 0.2, y + 5))
        top.shapes(layout.layer(*M6)).insert(db.DBox(x - 5, y - 0.2, x + 5, y + 0.2))
    else:
        top.shapes(layout.layer(*M1)).insert(db.DBox(x - 5, y - 5, x + 5, y + 5))
    layout.write(path)


def compress(path):
    with open(path, "rb") as source, gzip.open(path + ".gz", "wb") as target:
        shutil.copyfileobj(source, target)
    os.remove(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["good", "duplicate", "no-grid", "empty"])
    parser.add_argument("--out", required=True, help="folder of the run's windows")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.case == "good":
        # Two windows on different grid windows, one of them compressed
        window(os.path.join(args.out, "window0.gds"), 5, 5)
        window(os.path.join(args.out, "window1.gds"), 105, 55)
        compress(os.path.join(args.out, "window1.gds"))
    elif args.case == "duplicate":
        # The same window twice, once plain and once compressed
        window(os.path.join(args.out, "window0.gds"), 5, 5)
        window(os.path.join(args.out, "window1.gds"), 5, 5)
        compress(os.path.join(args.out, "window1.gds"))
    elif args.case == "no-grid":
        window(os.path.join(args.out, "window0.gds"), 5, 5, grid=False)
    print(f"window_faults: {args.case} windows in {args.out}")


if __name__ == "__main__":
    main()
