#!/usr/bin/env python3
"""Routing blockages that keep a layout inside a handed-off abstract"""

import argparse
import re
import sys
from pathlib import Path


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


def read_pins(path, macro, scale):
    """The pins' rectangles by layer, in database units"""
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from abstract_check import LefError, read_abstract as read_lef

    try:
        _, abstract = read_lef(path, macro)
    except (LefError, OSError) as error:
        fail(str(error))
    pins = {}
    for pin in abstract["pins"].values():
        for port in pin["ports"]:
            for shape in port:
                if shape[1] in ("POLYGON", "VIA"):
                    fail(f"pin shape {' '.join(map(str, shape))} is not a rectangle")
                pins.setdefault(shape[0], []).append(tuple(round(value * scale) for value in shape[1:]))
    return pins


def read_net_wires(path, dbu, scale):
    """Routing shapes by net and layer, in the abstract's units"""
    if not dbu or scale % dbu and dbu % scale:
        fail(f"--dbu {dbu} does not divide or multiply the abstract's {scale} units")
    wires = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if len(words) != 6:
                    raise ValueError
                x0, y0, x1, y1 = (int(word) * scale // dbu for word in words[2:])
            except ValueError:
                fail(f"{path}, line {number}: not 'NET LAYER x0 y0 x1 y1'")
            wires.append((words[0], words[1], x0, y0, x1, y1))
    return wires


def leaks(path, macro, layers, grow, wires, reach, scale):
    """Wire pieces outside the abstract's obstructions and pins, and blockages

    Each piece of a wire outside the obstructions and pins names its net. The
    blockages cover the free room around each piece, out to the reach, that
    lies outside the obstructions and pins and away from other nets' wires by
    the layer's margins, so that the net, routed again, cannot leave there."""
    import klayout.db as kdb
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from abstract_check import LefError, read_abstract as read_lef

    try:
        _, abstract = read_lef(path, macro)
    except (LefError, OSError) as error:
        fail(str(error))
    nets = {}
    pieces = []
    for layer in layers:
        cover = kdb.Region()
        for shape in abstract["obstructions"] + [shape for pin in abstract["pins"].values()
                                                 for port in pin["ports"] for shape in port]:
            if shape[0] == layer and shape[1] not in ("POLYGON", "VIA"):
                cover.insert(kdb.Box(*(round(value * scale) for value in shape[1:])))
        boxes = [(net, kdb.Box(x0, y0, x1, y1)) for net, wire_layer, x0, y0, x1, y1 in wires if wire_layer == layer]
        drawn = kdb.Region()
        for _, box in boxes:
            drawn.insert(box)
        outside = [polygon.bbox() for polygon in (drawn - cover).each()]

        # Name the nets whose shapes touch a piece outside
        leaking = set()
        for net, box in boxes:
            if any(box.overlaps(piece) for piece in outside):
                leaking.add(net)
                nets[net] = nets.get(net, 0) + sum(box.overlaps(piece) for piece in outside)
        room = kdb.Region()
        for piece in outside:
            room.insert(piece.enlarged(reach, reach))
        room.merge()
        margin_x, margin_y = grow.get(layer, (0, 0))
        others = kdb.Region()
        if outside:
            span = room.bbox().enlarged(margin_x, margin_y)
            for net, box in boxes:
                if net not in leaking and box.overlaps(span):
                    others.insert(box.enlarged(margin_x, margin_y))
        blocked = (room - cover - others).decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids)
        added = 0
        for polygon in blocked.each():
            box = polygon.bbox()
            if not polygon.is_box():
                fail(f"blockage piece at {box} is not a rectangle")
            pieces.append(f"{layer} {box.left / scale:.4f} {box.bottom / scale:.4f} {box.right / scale:.4f} "
                          f"{box.top / scale:.4f}")
            added += 1
        print(f"abstract_footprint: {layer}: {len(outside)} wire pieces outside the obstructions and pins, "
              f"{len(leaking)} nets, {added} blockages beside them")
    return nets, pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer", action="append", default=[], help="layer kept inside its obstructions")
    parser.add_argument("--grow", action="append", default=[], metavar="LAYER:X[,Y]",
                        help="grow the obstructions of a layer by X microns across x and Y (default X) across y "
                             "before taking the blockages, so that the blockages keep their spacing from wires "
                             "drawn exactly on them")
    parser.add_argument("--wires", help="the layout's routing shapes, one 'NET LAYER x0 y0 x1 y1' a line in "
                                        "database units; with it, the output gets blockages beside the pieces of "
                                        "wire outside the obstructions and pins, and --nets their nets")
    parser.add_argument("--dbu", type=int, help="database units per micron of --wires")
    parser.add_argument("--nets", help="file for the nets with wire outside the obstructions and pins, with --wires")
    parser.add_argument("--reach", type=float, default=0.2, help="reach of the blockages around such a piece")
    parser.add_argument("--closed", action="append", default=[], help="layer blocked over the whole outline")
    parser.add_argument("--pins", action="store_true",
                        help="keep the pins' shapes free too, grown by the same margins as the obstructions")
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
    if args.wires:
        if not args.nets:
            fail("--wires needs --nets")
        nets, lines = leaks(args.abstract, args.macro, args.layer, grow,
                            read_net_wires(args.wires, args.dbu, scale), round(args.reach * scale), scale)
        with open(args.nets, "w") as handle:
            handle.write("".join(f"{net} {count}\n" for net, count in sorted(nets.items())))
        with open(args.output, "w") as handle:
            handle.write("".join(f"{line}\n" for line in lines))
        print(f"abstract_footprint: {len(nets)} nets with wire outside, {len(lines)} blockages to {args.output}")
        return
    pins = read_pins(args.abstract, args.macro, scale) if args.pins else {}
    lines = []
    for layer in args.layer:
        if not layers.get(layer):
            fail(f"{args.abstract} has no obstruction on {layer}")
        margin_x, margin_y = grow.get(layer, (0, 0))
        rects = [(max(x0 - margin_x, 0), max(y0 - margin_y, 0), min(x1 + margin_x, width),
                  min(y1 + margin_y, height)) for x0, y0, x1, y1 in layers[layer] + pins.get(layer, [])]
        pieces = complement(rects, width, height)
        edge = round(args.open_west * scale)
        pieces = [(max(x0, edge), y0, x1, y1) for x0, y0, x1, y1 in pieces if x1 > edge]
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in pieces) / scale ** 2
        print(f"abstract_footprint: {layer}: {len(layers[layer])} obstructions and {len(pins.get(layer, []))} "
              f"pin shapes, grown by {margin_x / scale:.3f} um "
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
