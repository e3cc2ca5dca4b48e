"""Static drop map of one supply net"""

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

BIN_UM = 2.0
LEVELS = 12
SCALE = 1000


def read_drops(path, supply):
    drops = {}
    worst = (0.0, "", 0.0, 0.0)
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: {path} has no X, Y and Voltage columns")
        for row in rows:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = abs(volts - supply)
            key = (int(x // BIN_UM), int(y // BIN_UM))
            drops[key] = max(drops.get(key, 0.0), drop)
            # Name a logic cell rather than a filler where both share the worst node
            filler = worst[1].startswith("FILLER")
            if drop > worst[0] + 1e-7 or (filler and drop > worst[0] - 1e-7 and not row[0].startswith("FILLER")):
                worst = (drop, row[0].replace("\\", ""), x, y)
    if not drops:
        sys.exit(f"ir_map: {path} holds no pins")
    return drops, worst


def read_macros(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    die = None
    macros = []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = [number / SCALE for number in numbers[:4]]
            match = placed.match(line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / SCALE, int(match.group(4)) / SCALE
                macros.append((x, y, x + width, y + height))
            if line.startswith("END COMPONENTS"):
                break
    if die is None:
        sys.exit(f"ir_map: {def_path} has no DIEAREA")
    return die, macros


def colour(level):
    # Run from blue through green and yellow to red
    stops = [(0.0, (40, 60, 170)), (0.35, (40, 170, 120)), (0.65, (235, 210, 50)), (1.0, (200, 30, 30))]
    share = level / (LEVELS - 1)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            rgb = [round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb)]
            return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return 0xC81E1E


def add_layer(view, layout, number, fill, frame=None, width=0):
    index = layout.layer(number, 0)
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = 0 if frame is None else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the pins' drop and the macro outlines
    print(f"ir_map: reading {args.voltage}")
    drops, worst = read_drops(args.voltage, args.supply)
    die, macros = read_macros(args.def_path, args.lef)
    top = max(drops.values())
    step = top / LEVELS

    # Lay out the bins, one layer per drop level
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "6")
    cellview = view.cellview(view.create_layout(True))
    layout = cellview.layout()
    layout.dbu = 0.001
    cell = layout.create_cell("drop")
    cellview.cell = cell
    level_layers = [add_layer(view, layout, level + 1, colour(level)) for level in range(LEVELS)]
    regions = [db.Region() for _ in range(LEVELS)]
    for (column, row), drop in drops.items():
        level = min(LEVELS - 1, int(drop / step)) if step > 0 else 0
        left, bottom = column * BIN_UM, row * BIN_UM
        regions[level].insert(db.DBox(left, bottom, left + BIN_UM, bottom + BIN_UM).to_itype(layout.dbu))
    for index, region in zip(level_layers, regions):
        cell.shapes(index).insert(region.merged())

    # Draw the die, the macros and the worst pin
    outline = add_layer(view, layout, 100, 0x000000, frame=0x000000, width=1)
    cell.shapes(outline).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
                                          db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])], 0.6))
    for box in macros:
        left, bottom, right, upper = box
        cell.shapes(outline).insert(db.DPath([db.DPoint(left, bottom), db.DPoint(right, bottom), db.DPoint(right, upper),
                                              db.DPoint(left, upper), db.DPoint(left, bottom)], 0.6))
    marker = add_layer(view, layout, 101, 0x000000)
    size = 2.5
    cell.shapes(marker).insert(db.DBox(worst[2] - size, worst[3] - size, worst[2] + size, worst[3] + size))

    # Write the title and the scale below the die
    labels = add_layer(view, layout, 102, 0x000000)
    percent = 100 * worst[0] / args.volts
    cell.shapes(labels).insert(db.DText(
        f"{args.net} static drop, run {args.run}: worst {1000 * worst[0]:.1f} mV ({percent:.2f}%) at {worst[1]} "
        f"({worst[2]:.1f}, {worst[3]:.1f}), marked by the black square", die[0], die[1] - 8))
    key_width = (die[2] - die[0]) / LEVELS
    for level, index in enumerate(level_layers):
        left = die[0] + level * key_width
        cell.shapes(index).insert(db.DBox(left, die[1] - 22, left + key_width, die[1] - 14))
        cell.shapes(labels).insert(db.DText(f"{1000 * level * step:.1f} mV", left, die[1] - 28))
    cell.shapes(labels).insert(db.DText(f"{1000 * top:.1f} mV, worst pin in each {BIN_UM:g} um bin", die[2] - 60, die[1] - 34))

    # Render the picture
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 5, die[1] - 40, die[2] + 5, die[3] + 5))
    width = 1600
    height = round(width * (die[3] - die[1] + 45) / (die[2] - die[0] + 10))
    view.save_image_with_options(args.out, width, height, 0, 0, 0, db.DBox(die[0] - 5, die[1] - 40, die[2] + 5, die[3] + 5), False)
    print(f"ir_map: {args.net} worst {1000 * worst[0]:.1f} mV at {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f})")
    print(f"ir_map: wrote {args.out}")


if __name__ == "__main__":
    main()
