#!/usr/bin/env python3
# Layer and track check

import argparse
import os
import re
import sys

import klayout.db as db

DBU = 0.001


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


def def_straps(path, layer, nets):
    """Supply stripes of a layer in a DEF, as net, centre x, half width, bottom and top in um."""
    straps = []
    units = None
    net = None
    in_special = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["SPECIALNETS"]:
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif in_special and words[:1] == ["-"]:
                net = words[1]
            elif in_special and net in nets and layer in words and "STRIPE" in words:
                at = words.index(layer)
                width = float(words[at + 1])
                coordinates = point.findall(line)
                if len(coordinates) != 2:
                    sys.exit(f"check_layers: cannot read the stripe of {net} in {path}: {line.strip()}")
                (x1, y1), (x2, y2) = coordinates
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                if x1 != x2:
                    continue
                low, high = sorted((float(y1), float(y2)))
                straps.append((net, float(x1) / units, width / 2 / units, low / units, high / units))
    if units is None or not in_special:
        sys.exit(f"check_layers: {path} has no units or no special nets")
    return straps


def lef_abstract(path):
    """Size, pins and obstructions of a LEF abstract: pins as name, use and
    (layer, box) shapes, obstructions as (layer, box) shapes, in um."""
    size = None
    pins = {}
    obstructions = []
    section = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section, pin, layer = "pin", words[1], None
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif words[0] == "OBS":
                section, layer = "obs", None
            elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
                section = None
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
            elif section == "pin" and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif section and words[0] == "LAYER":
                layer = words[1]
            elif section and words[0] == "RECT":
                box = tuple(float(word) for word in words[1:5])
                if section == "pin":
                    pins[pin]["shapes"].append((layer, box))
                else:
                    obstructions.append((layer, box))
    if size is None:
        sys.exit(f"check_layers: {path} has no SIZE")
    return size, pins, obstructions


def check_abstract(path, die, above_names, top_layer, wire_width, reach, tracks, reserved_period, straps,
                   pin_layer, closed_layers, pin_clearance):
    """Count the faults of a LEF abstract against the DEF."""
    label = os.path.basename(path)
    size, pins, obstructions = lef_abstract(path)
    reserved = tracks[::reserved_period]
    owned = [x for index, x in enumerate(tracks) if index % reserved_period]
    faults = 0
    tolerance = 0.0005

    # Compare the outline
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > tolerance or abs(size[1] - height) > tolerance:
        faults += 1
        print(f"check_layers: {label}: FAIL, size {size[0]} by {size[1]} against the DEF's {width:.3f} by {height:.3f}")
    else:
        print(f"check_layers: {label}: size {size[0]} by {size[1]} um, as the DEF's die")

    # Find pins and obstructions above the top layer
    high = [f"pin {name} on {layer}" for name, pin in pins.items() for layer, box in pin["shapes"]
            if layer in above_names]
    high += [f"obstruction on {layer}" for layer, box in obstructions if layer in above_names]
    if high:
        faults += len(high)
        print(f"check_layers: {label}: FAIL, {len(high)} shapes above {top_layer}, such as {', '.join(high[:3])}")
    else:
        print(f"check_layers: {label}: no pin or obstruction above {top_layer}")

    # Build the obstruction region of each layer
    def box(values):
        return db.Box(*(round(value / DBU) for value in values))

    covered = {}
    for layer, rect in obstructions:
        covered.setdefault(layer, db.Region()).insert(box(rect))
    for region in covered.values():
        region.merge()
    top_cover = covered.get(top_layer, db.Region())

    # Check that no obstruction reaches a reserved track
    bands = db.Region([box((x - reach, die[1], x + reach, die[3])) for x in reserved])
    blocked = top_cover & bands
    if blocked.count():
        faults += blocked.count()
        places = [str(piece.bbox().to_dtype(DBU)) for piece in list(blocked.each())[:3]]
        print(f"check_layers: {label}: FAIL, {blocked.count()} {top_layer} obstructions on a reserved track or within "
              f"{reach:.3f} um of its centre line, such as {', '.join(places)}")
    else:
        print(f"check_layers: {label}: every one of {len(reserved)} reserved tracks is open over the block's height, "
              f"with no obstruction within {reach:.3f} um of its centre line")

    # Check that every owned track is closed over the block's height
    owned_region = db.Region([box((x - wire_width / 2, die[1], x + wire_width / 2, die[3])) for x in owned])
    gaps = owned_region - top_cover
    gap_tracks = sorted({round(piece.bbox().center().x * DBU, 3) for piece in gaps.each()})
    if gap_tracks:
        faults += len(gap_tracks)
        print(f"check_layers: {label}: FAIL, {len(gap_tracks)} of {len(owned)} owned {top_layer} tracks are not "
              f"obstructed over the block's height, such as x = {', '.join(f'{x:.3f}' for x in gap_tracks[:3])}")
    else:
        print(f"check_layers: {label}: every one of {len(owned)} owned {top_layer} tracks is obstructed over the "
              f"block's height")

    # Check that the lower layers are closed but for the pin channels
    # A channel runs over the pin's length from the west edge and clears
    # the pin by the given clearance to the north and south.
    signal_shapes = [(name, layer, rect) for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")
                     for layer, rect in pin["shapes"]]
    die_region = db.Region(box(die))
    for layer in closed_layers:
        channels = db.Region([box((die[0], rect[1] - pin_clearance, rect[2], rect[3] + pin_clearance))
                              for name, pin_layer_name, rect in signal_shapes if pin_layer_name == layer])
        cover = covered.get(layer, db.Region())
        opening = die_region - cover
        stray = opening - channels
        if stray.count():
            faults += stray.count()
            area = stray.area() * DBU * DBU
            places = [str(piece.bbox().to_dtype(DBU)) for piece in list(stray.each())[:3]]
            print(f"check_layers: {label}: FAIL, {layer} is open outside the pin channels in {stray.count()} "
                  f"places over {area:.3f} um2 of {(die[2] - die[0]) * (die[3] - die[1]):.0f} um2, "
                  f"such as {', '.join(places)}")
        else:
            channel_text = f" except {channels.count()} pin channels" if channels.count() else ""
            print(f"check_layers: {label}: {layer} is obstructed over the whole block{channel_text}")
        shut = [name for name, pin_layer_name, rect in signal_shapes
                if pin_layer_name == layer and (db.Region(box(rect)) & cover).count()]
        if shut:
            faults += len(shut)
            print(f"check_layers: {label}: FAIL, {len(shut)} signal pins on {layer} lie under an obstruction, "
                  f"such as {', '.join(shut[:3])}")

    # Match the supply pins to the strap ends of the DEF
    nets = sorted({strap[0] for strap in straps})
    expected = set()
    for net, x, half, low, high_end in straps:
        if abs(low - die[1]) <= tolerance:
            expected.add((net, "south", round(x, 3)))
        if abs(high_end - die[3]) <= tolerance:
            expected.add((net, "north", round(x, 3)))
    found = set()
    stray = []
    for net in nets:
        for layer, box in pins.get(net, {"shapes": []})["shapes"]:
            centre = round((box[0] + box[2]) / 2, 3)
            edge = ("north" if abs(box[3] - die[3]) <= tolerance else
                    "south" if abs(box[1] - die[1]) <= tolerance else None)
            strap = [entry for entry in straps if entry[0] == net and abs(entry[1] - centre) <= tolerance]
            if (layer != top_layer or edge is None or not strap
                    or box[0] < strap[0][1] - strap[0][2] - tolerance or box[2] > strap[0][1] + strap[0][2] + tolerance):
                stray.append(f"{net} {layer} ({', '.join(f'{value:g}' for value in box)})")
            else:
                found.add((net, edge, centre))
    missing = sorted(expected - found)
    if not straps:
        faults += 1
        print(f"check_layers: {label}: FAIL, the DEF has no {top_layer} supply straps to compare with")
    elif stray or missing:
        faults += len(stray) + len(missing)
        print(f"check_layers: {label}: FAIL, {len(missing)} strap ends without a supply pin "
              f"({', '.join(f'{net} {edge} x = {x}' for net, edge, x in missing[:3])}), "
              f"{len(stray)} supply pin shapes off a strap end ({', '.join(stray[:3])})")
    else:
        print(f"check_layers: {label}: {len(found)} supply pins of {' and '.join(nets)}, one at each "
              f"{top_layer} strap end on the north and south edges")

    # Check that every signal pin is on the pin layer at the west edge
    misplaced = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")
                 and (not pin["shapes"] or any(layer != pin_layer or abs(box[0] - die[0]) > tolerance
                                               for layer, box in pin["shapes"]))]
    signals = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    if misplaced:
        faults += len(misplaced)
        print(f"check_layers: {label}: FAIL, {len(misplaced)} signal pins off {pin_layer} at the west edge, "
              f"such as {', '.join(misplaced[:3])}")
    else:
        print(f"check_layers: {label}: {signals} signal pins on {pin_layer} at the west edge")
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
    parser.add_argument("--abstract", help="LEF abstract of the block")
    parser.add_argument("--supply", action="append", default=[], help="supply net whose straps end in pins")
    parser.add_argument("--pin-layer", default="M4")
    parser.add_argument("--pin-clearance", type=float, default=0.072,
                        help="clearance of a pin channel north and south of the pin, in um")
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

    # Check the merged GDS
    faults = 0
    if args.gds:
        layout = db.Layout()
        layout.read(args.gds)
        bands = db.Region([db.DBox(x - reach, die[1], x + reach, die[3]).to_itype(layout.dbu) for x in reserved])
        faults += check(os.path.basename(args.gds), layout, above, track_layers, bands)

    # Check the routed DEF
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

    # Check the abstract against the DEF
    if args.abstract:
        straps = def_straps(args.def_file, args.top_layer, set(args.supply))
        closed_layers = [name for name in stack[:stack.index(args.top_layer)] if name.startswith("M")]
        faults += check_abstract(args.abstract, die, above_names, args.top_layer, width, reach, tracks,
                                 args.reserved_period, straps, args.pin_layer, closed_layers, args.pin_clearance)

    print(f"check_layers: {'FAIL' if faults else 'pass'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
