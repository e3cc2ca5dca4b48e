#!/usr/bin/env python3
# Upper-layer use by region

import argparse
import re
import sys


def lef_layers(path):
    """Direction, pitch and width of each routing layer of a technology LEF, in um."""
    with open(path) as handle:
        text = handle.read()
    layers = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        if not re.search(r"^\s*TYPE\s+ROUTING", body, re.MULTILINE):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.MULTILINE).group(1)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.MULTILINE)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.MULTILINE)
        layers[name] = (direction, float(pitch.group(1)), float(width.group(1)))
    return layers


def macro_size(path, name):
    """Width and height of a macro in its LEF."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"MACRO\s+{name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.DOTALL)
    if not match:
        sys.exit(f"routing_use: {path} has no size for {name}")
    return float(match.group(1)), float(match.group(2))


def read_def(path, master, layers):
    """Die, the boxes of one master's instances, supply rectangles and signal segments of the given layers."""
    units = die = None
    places = []
    supply = []
    signal = []
    section = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] == master:
                at = words.index("(")
                places.append((words[1], float(words[at + 1]) / units, float(words[at + 2]) / units))
            elif section in ("SPECIALNETS", "NETS"):
                for keyword in ("ROUTED", "NEW", "FIXED"):
                    if keyword in words:
                        at = words.index(keyword)
                        break
                else:
                    continue
                layer = words[at + 1]
                if layer not in layers or "RECT" in words or "VIRTUAL" in words:
                    continue
                coordinates = point.findall(line)
                if len(coordinates) < 2:
                    continue
                if section == "SPECIALNETS":
                    width = float(words[at + 2]) / units
                    (x1, y1), (x2, y2) = coordinates[:2]
                    x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
                    x1, y1, x2, y2 = (float(value) / units for value in (x1, y1, x2, y2))
                    half = width / 2
                    if x1 == x2:
                        supply.append((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                    else:
                        supply.append((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
                else:
                    x, y = None, None
                    for cx, cy in coordinates:
                        nx = x if cx == "*" else float(cx) / units
                        ny = y if cy == "*" else float(cy) / units
                        if x is not None:
                            signal.append((layer, x, y, nx, ny))
                        x, y = nx, ny
    if units is None or die is None:
        sys.exit(f"routing_use: {path} has no units or die area")
    return die, places, supply, signal


def clipped_length(segment, box):
    """Length of a straight segment inside a box."""
    layer, x1, y1, x2, y2 = segment
    if x1 == x2:
        if not box[0] <= x1 <= box[2]:
            return 0.0
        return max(0.0, min(max(y1, y2), box[3]) - max(min(y1, y2), box[1]))
    if not box[1] <= y1 <= box[3]:
        return 0.0
    return max(0.0, min(max(x1, x2), box[2]) - max(min(x1, x2), box[0]))


def clipped_area(rect, box):
    """Area of a rectangle inside a box."""
    layer, x1, y1, x2, y2 = rect
    return max(0.0, min(x2, box[2]) - max(x1, box[0])) * max(0.0, min(y2, box[3]) - max(y1, box[1]))


def main():
    parser = argparse.ArgumentParser(description="Share of the upper layers' track length taken by the grid and by signals.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", required=True, help="LEF of the bucket macro")
    parser.add_argument("--macro", required=True, help="master of the bucket macros")
    parser.add_argument("--layer", action="append", required=True)
    parser.add_argument("--reserved-layer", default="M7")
    parser.add_argument("--reserved-period", type=int, default=3)
    args = parser.parse_args()

    # Read the layers, the bucket macro's size and the DEF
    layers = {name: value for name, value in lef_layers(args.tech_lef).items() if name in args.layer}
    width, height = macro_size(args.macro_lef, args.macro)
    print(f"routing_use: reading {args.def_file}")
    die, places, supply, signal = read_def(args.def_file, args.macro, layers)
    if not places:
        sys.exit(f"routing_use: no instance of {args.macro}")

    # Find the macro rows and the middle band between them
    west = min(x for name, x, y in places)
    middle = (die[1] + die[3]) / 2
    south_top = max(y + height for name, x, y in places if y < middle)
    north_bottom = min(y for name, x, y in places if y >= middle)
    regions = [("north row", (west, north_bottom, die[2], die[3])),
               ("middle band", (west, south_top, die[2], north_bottom)),
               ("south row", (west, die[1], die[2], south_top))]
    for name, box in regions:
        print(f"routing_use: {name}: x {box[0]:.3f} to {box[2]:.3f} um, y {box[1]:.3f} to {box[3]:.3f} um")

    # Add up track length, supply metal and signal wire in each region
    # Supply metal counts as the track length that its area covers at the
    # layer's pitch, without the spacing around it.
    print(f"routing_use: {'Region':<12}{'Layer':<7}{'Reserved':>9}{'Supply':>8}{'Signal':>8}{'Free':>8}")
    for name, box in regions:
        for layer in args.layer:
            direction, pitch, wire_width = layers[layer]
            along = box[3] - box[1] if direction == "VERTICAL" else box[2] - box[0]
            across = box[2] - box[0] if direction == "VERTICAL" else box[3] - box[1]
            tracks = along * across / pitch
            reserved = tracks / args.reserved_period if layer == args.reserved_layer else 0.0
            metal = sum(clipped_area(rect, box) for rect in supply if rect[0] == layer) / pitch
            wire = sum(clipped_length(segment, box) for segment in signal if segment[0] == layer)
            free = tracks - reserved - metal - wire
            print(f"routing_use: {name:<12}{layer:<7}{100 * reserved / tracks:>8.1f}%{100 * metal / tracks:>7.1f}%"
                  f"{100 * wire / tracks:>7.1f}%{100 * free / tracks:>7.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
