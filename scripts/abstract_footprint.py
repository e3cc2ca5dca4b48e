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


def read_wires(path, dbu, scale):
    """Routing shapes by layer, in the abstract's units"""
    if not dbu or scale % dbu and dbu % scale:
        fail(f"--dbu {dbu} does not divide or multiply the abstract's {scale} units")
    wires = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 5:
                fail(f"{path}, line {number}: not 'LAYER x0 y0 x1 y1'")
            try:
                x0, y0, x1, y1 = (int(word) * scale // dbu for word in words[1:])
            except ValueError:
                fail(f"{path}, line {number}: not 'LAYER x0 y0 x1 y1'")
            wires.setdefault(words[0], []).append((x0, y0, x1, y1))
    return wires


def beside_wires(obstructions, wires, margin_x, margin_y, width, height):
    """Rectangles outside the obstructions and outside the grown wires

    The wires that stay keep their rules to the blockages, and the blockages
    meet the obstructions' edges everywhere else, so that no new wire can end
    outside them."""
    import klayout.db as kdb

    free = kdb.Region()
    for rect in obstructions:
        free.insert(kdb.Box(*rect))
    for x0, y0, x1, y1 in wires:
        free.insert(kdb.Box(x0 - margin_x, y0 - margin_y, x1 + margin_x, y1 + margin_y))
    blocked = kdb.Region(kdb.Box(0, 0, width, height)) - free.merged()
    pieces = []
    for polygon in blocked.decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids).each():
        box = polygon.bbox()
        if not polygon.is_box():
            fail(f"blockage piece at {box} is not a rectangle")
        pieces.append((box.left, box.bottom, box.right, box.top))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer", action="append", default=[], help="layer kept inside its obstructions")
    parser.add_argument("--grow", action="append", default=[], metavar="LAYER:X[,Y]",
                        help="grow the obstructions of a layer by X microns across x and Y (default X) across y "
                             "before taking the blockages, so that the blockages keep their spacing from wires "
                             "drawn exactly on them")
    parser.add_argument("--wires", help="routing shapes that stay in the layout, one 'LAYER x0 y0 x1 y1' a line in "
                                        "database units; with it, --grow grows these shapes, not the obstructions, "
                                        "and the blockages leave the grown shapes free")
    parser.add_argument("--dbu", type=int, help="database units per micron of --wires")
    parser.add_argument("--closed", action="append", default=[], help="layer blocked over the whole outline")
    parser.add_argument("--open-west", type=float, default=0.0,
                        help="leave this width at the west edge free, where the pins are")
    parser.add_argument("abstract")
    parser.add_argument("output")
    args = parser.parse_args()

    scale, width, height, layers = read_abstract(args.abstract, args.macro)
    grow = {}
    for item in args.grow:
        match = re.fullmatch(r"(\w+):([0-9.]+)(?:,([0-9.]+))?", item)
        if not match or match.group(1) not in args.layer:
            fail(f"--grow {item} is not LAYER:X[,Y] in microns for a layer given with --layer")
        grow[match.group(1)] = (round(float(match.group(2)) * scale),
                                round(float(match.group(3) or match.group(2)) * scale))
    wires = read_wires(args.wires, args.dbu, scale) if args.wires else {}
    lines = []
    for layer in args.layer:
        if not layers.get(layer):
            fail(f"{args.abstract} has no obstruction on {layer}")
        margin_x, margin_y = grow.get(layer, (0, 0))
        if args.wires:
            pieces = beside_wires(layers[layer], wires.get(layer, []), margin_x, margin_y, width, height)
        else:
            rects = [(max(x0 - margin_x, 0), max(y0 - margin_y, 0), min(x1 + margin_x, width),
                      min(y1 + margin_y, height)) for x0, y0, x1, y1 in layers[layer]]
            pieces = complement(rects, width, height)
        edge = round(args.open_west * scale)
        pieces = [(max(x0, edge), y0, x1, y1) for x0, y0, x1, y1 in pieces if x1 > edge]
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in pieces) / scale ** 2
        grown = f"{len(wires.get(layer, []))} wires" if args.wires else "obstructions"
        print(f"abstract_footprint: {layer}: {len(layers[layer])} obstructions, {grown} grown by {margin_x / scale:.3f} um "
              f"across x and {margin_y / scale:.3f} um across y, "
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
