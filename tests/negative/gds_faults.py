#!/usr/bin/env python3
# Bad GDS copy

import argparse
import sys

import klayout.db as db

# GDS numbers of the kit's layer map
M7 = (70, 0)
M8 = (80, 0)
RESERVED_TRACK = 300


def m7_tracks(def_file):
    """Start and step of the vertical M7 tracks, in um"""
    units = None
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:2] == ["TRACKS", "X"] and words[-2] == "M7" and units:
                return float(words[2]) / units, float(words[6]) / units
            elif words[:1] == ["COMPONENTS"]:
                break
    sys.exit(f"gds_faults: no M7 tracks in the header of {def_file}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with an M8 wire and an M7 wire on a reserved track")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that gives the M7 tracks")
    parser.add_argument("--reserved-period", type=int, default=3)
    parser.add_argument("--out", required=True)
    parser.add_argument("gds")
    options = parser.parse_args()
    if RESERVED_TRACK % options.reserved_period:
        sys.exit(f"gds_faults: track {RESERVED_TRACK} is not reserved")

    # Read the good layout
    print(f"gds_faults: reading {options.gds}")
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.top_cell()

    # Draw a 32 nm M7 wire along a reserved track
    start, step = m7_tracks(options.def_file)
    x = start + RESERVED_TRACK * step
    top.shapes(layout.layer(*M7)).insert(db.DBox(x - 0.016, 100.0, x + 0.016, 110.0).to_itype(layout.dbu))
    print(f"gds_faults: M7 wire on reserved track {RESERVED_TRACK} at x = {x:.3f} um, y = 100 to 110 um")

    # Draw an M8 wire, a layer that the reduced stack removes
    top.shapes(layout.layer(*M8)).insert(db.DBox(50.0, 100.0, 60.0, 100.5).to_itype(layout.dbu))
    print("gds_faults: M8 wire from (50, 100) to (60, 100.5) um")

    layout.write(options.out)
    print(f"gds_faults: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
