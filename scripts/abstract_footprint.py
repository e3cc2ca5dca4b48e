#!/usr/bin/env python3
"""Routing blockages that keep a layout inside a handed-off abstract"""

import argparse
import re
import sys


def fail(message):
    print(f"abstract_footprint: FAIL, {message}")
    sys.exit(1)


def read_abstract(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
    body = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not units or not body:
        fail(f"{path} has no UNITS or no MACRO {macro}")
    scale = int(units.group(1))
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body.group(1), re.M)
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body.group(1), re.M | re.S)
    if not size or not obstructions:
        fail(f"{path} has no SIZE or no OBS in MACRO {macro}")

    # Collect the rectangles by layer, in database units
    layers = {}
    layer = None
    for line in obstructions.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r"LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            layers.setdefault(layer, [])
            continue
        match = re.fullmatch(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and layer:
            layers[layer].append(tuple(round(float(value) * scale) for value in match.groups()))
            continue
        fail(f"unread line in OBS: {line}")
    width = round(float(size.group(1)) * scale)
    height = round(float(size.group(2)) * scale)
    return scale, width, height, layers


def complement(rects, width, height):
    """Rectangles of the die that no given rectangle covers, in x slabs"""
    edges = sorted({0, width} | {x for rect in rects for x in (rect[0], rect[2]) if 0 < x < width})
    by_start = sorted(rects, key=lambda rect: rect[0])
    active = []
    position = 0
    pieces = []
    open_slabs = {}
    for left, right in zip(edges, edges[1:]):
        while position < len(by_start) and by_start[position][0] <= left:
            active.append(by_start[position])
            position += 1
        active = [rect for rect in active if rect[2] > left]

        # Find the free intervals of this slab
        intervals = sorted((rect[1], rect[3]) for rect in active if rect[0] <= left and rect[2] >= right)
        free = []
        top = 0
        for low, high in intervals:
            if low > top:
                free.append((top, low))
            top = max(top, high)
        if top < height:
            free.append((top, height))

        # Extend free intervals that continue from the slab before
        still_open = {}
        for interval in free:
            start = open_slabs.pop(interval, left)
            still_open[interval] = start
        for (low, high), start in open_slabs.items():
            pieces.append((start, low, left, high))
        open_slabs = still_open
    for (low, high), start in open_slabs.items():
        pieces.append((start, low, width, high))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer", action="append", default=[], help="layer kept inside its obstructions")
    parser.add_argument("--closed", action="append", default=[], help="layer blocked over the whole outline")
    parser.add_argument("--open-west", type=float, default=0.0,
                        help="leave this width at the west edge free, where the pins are")
    parser.add_argument("abstract")
    parser.add_argument("output")
    args = parser.parse_args()

    scale, width, height, layers = read_abstract(args.abstract, args.macro)
    lines = []
    for layer in args.layer:
        if not layers.get(layer):
            fail(f"{args.abstract} has no obstruction on {layer}")
        pieces = complement(layers[layer], width, height)
        edge = round(args.open_west * scale)
        pieces = [(max(x0, edge), y0, x1, y1) for x0, y0, x1, y1 in pieces if x1 > edge]
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in pieces) / scale ** 2
        print(f"abstract_footprint: {layer}: {len(layers[layer])} obstructions, "
              f"{len(pieces)} blockages over {area:.0f} um2 of {width * height / scale ** 2:.0f} um2")
        lines += [f"{layer} {x0 / scale:.3f} {y0 / scale:.3f} {x1 / scale:.3f} {y1 / scale:.3f}" for x0, y0, x1, y1 in pieces]
    for layer in args.closed:
        print(f"abstract_footprint: {layer}: one blockage over the whole outline")
        lines.append(f"{layer} 0.000 0.000 {width / scale:.3f} {height / scale:.3f}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"abstract_footprint: wrote {len(lines)} blockages to {args.output}")


if __name__ == "__main__":
    main()
