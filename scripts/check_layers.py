#!/usr/bin/env python3
# Layer and track check

import argparse
import os
import re
import sys

import klayout.db as db


def lef_layers(path):
    """Layers of a technology LEF in stack order, with their width and spacing in um."""
    with open(path) as lef:
        text = lef.read()
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.MULTILINE)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)", body, re.MULTILINE)
        layers.append((name, float(width.group(1)) if width else 0.0, float(spacing.group(1)) if spacing else 0.0))
    return layers


def gds_numbers(lyt):
    """GDS layer numbers of the LEF layers, from the technology's LEF/DEF layer map."""
    with open(lyt) as handle:
        text = handle.read()
    numbers = {}
    for name, layer in re.findall(r"'(\w+)(?:\.\w+)? : (\d+)/\d+'", text):
        numbers.setdefault(name, set()).add(int(layer))
    return numbers


def def_tracks(path, layer):
    """Die box and the vertical tracks of a layer, in um, from a DEF's header."""
    units = die = tracks = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif words[:2] == ["TRACKS", "X"] and words[-2] == layer:
                start, count, step = float(words[2]), int(words[4]), float(words[6])
                tracks = [(start + index * step) / units for index in range(count)]
            elif words[:1] in (["COMPONENTS"], ["NETS"]):
                break
    if units is None or die is None or tracks is None:
        sys.exit(f"check_layers: {path} has no units, die area or {layer} tracks in its header")
    return die, tracks


def check(label, layout, above, track_layers, bands):
    """Count shapes above the top layer and top-layer shapes on reserved tracks."""
    top = layout.top_cell()
    faults = 0
    found = {}
    for index in layout.layer_indexes():
        number = layout.get_info(index).layer
        if number in above:
            shapes = 0
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
            if shapes:
                found[str(layout.get_info(index))] = shapes
    if found:
        faults += sum(found.values())
        print(f"check_layers: {label}: FAIL, shapes above the top layer: {found}")
    else:
        print(f"check_layers: {label}: nothing above the top layer")

    on_tracks = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in track_layers:
            on_tracks += db.Region(top.begin_shapes_rec(index)) & bands
    on_tracks.merge()
    if on_tracks.count():
        faults += on_tracks.count()
        places = [str(box.to_dtype(layout.dbu)) for box in list(on_tracks.each())[:3]]
        print(f"check_layers: {label}: FAIL, {on_tracks.count()} shapes within spacing of a reserved track, "
              f"such as {', '.join(places)}")
    else:
        print(f"check_layers: {label}: no wire or via within spacing of a reserved track")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check a block's GDS and DEF against its reduced stack and reserved tracks.")
    parser.add_argument("--gds", help="merged GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, which also gives the tracks")
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--kit-lef", required=True, help="the kit's technology LEF, which names the removed layers")
    parser.add_argument("--lef", action="append", required=True, help="the reduced technology LEF first, then the cells'")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--reserved-period", type=int, default=3)
    parser.add_argument("--skip-def", action="store_true", help="check the GDS alone")
    args = parser.parse_args()

    # Find the layers above the top layer and their GDS numbers
    kit = [name for name, width, spacing in lef_layers(args.kit_lef)]
    above_names = kit[kit.index(args.top_layer) + 1:]
    numbers = gds_numbers(args.lyt)
    above = set()
    for name in above_names:
        above |= numbers.get(name, set())
    unmapped = [name for name in above_names if name not in numbers]
    print(f"check_layers: layers above {args.top_layer}: {' '.join(above_names)} "
          f"(GDS {' '.join(str(number) for number in sorted(above))})")
    if unmapped:
        print(f"check_layers: note: the layer map gives no GDS number for {' '.join(unmapped)}, which is not checked")

    # Build the keep-out of each reserved track
    # A shape closer to a reserved track than the layer's spacing would stop a
    # top-level wire on it as surely as one on the track itself.
    reduced = lef_layers(args.lef[0])
    width, spacing = [(w, s) for name, w, s in reduced if name == args.top_layer][0]
    stack = [name for name, w, s in reduced]
    below_cut = stack[stack.index(args.top_layer) - 1]
    track_layers = numbers[args.top_layer] | numbers.get(below_cut, set())
    die, tracks = def_tracks(args.def_file, args.top_layer)
    reserved = tracks[::args.reserved_period]
    reach = width / 2 + spacing
    print(f"check_layers: {len(reserved)} of {len(tracks)} {args.top_layer} tracks reserved, "
          f"kept {reach:.3f} um clear on each side ({args.top_layer} and {below_cut})")

    faults = 0
    if args.gds:
        layout = db.Layout()
        layout.read(args.gds)
        bands = db.Region([db.DBox(x - reach, die[1], x + reach, die[3]).to_itype(layout.dbu) for x in reserved])
        faults += check(os.path.basename(args.gds), layout, above, track_layers, bands)

    if not args.skip_def:
        technology = db.Technology()
        technology.load(os.path.abspath(args.lyt))
        options = technology.load_layout_options
        config = options.lefdef_config
        config.lef_files = [os.path.abspath(path) for path in args.lef]
        config.read_lef_with_def = False
        options.lefdef_config = config
        layout = db.Layout()
        layout.read(args.def_file, options)
        bands = db.Region([db.DBox(x - reach, die[1], x + reach, die[3]).to_itype(layout.dbu) for x in reserved])
        faults += check(os.path.basename(args.def_file), layout, above, track_layers, bands)

    print(f"check_layers: {'FAIL' if faults else 'pass'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
