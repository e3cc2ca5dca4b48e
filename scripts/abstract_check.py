#!/usr/bin/env python3
# LEF abstract comparison

import argparse
import collections
import re
import sys
from decimal import Decimal, InvalidOperation

from word_reader import WordReader

MACRO_ITEMS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")


class LefError(Exception):
    pass


def tokens(path):
    """Words and semicolons of a LEF file with their line numbers, without comments."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0]):
                yield number, word


class Reader(WordReader):
    error = LefError

    def __init__(self, path):
        super().__init__(path, tokens(path))

    def statement(self):
        """Words up to the next semicolon."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect_end(self, name):
        word = self.next()
        if word != name:
            self.fail(f"END {name} expected, found END {word}")


def number(reader, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        reader.fail(f"{word} is not a number")


def plain(reader, word):
    """A number as written without trailing zeros, such as 0 for 0.000."""
    return f"{number(reader, word).normalize():f}"


def rect(reader, words, layer):
    """A rectangle as (layer, x1, y1, x2, y2) with its corners ordered."""
    if words[:1] == ["MASK"]:
        layer = f"{layer} MASK {words[1]}"
        words = words[2:]
    if len(words) != 4:
        reader.fail(f"RECT with {len(words)} coordinates")
    x1, y1, x2, y2 = (number(reader, word) for word in words)
    return (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def shapes(reader):
    """Shapes of a PORT or OBS group, up to its END."""
    layer = None
    found = []
    while True:
        word = reader.next()
        if word == "END":
            return found
        words = reader.statement()
        if word == "LAYER":
            layer = " ".join(words)
        elif word == "RECT" and layer is not None:
            found.append(rect(reader, words, layer))
        elif word == "POLYGON" and layer is not None:
            found.append((layer, word, *(item if item == "MASK" else plain(reader, item) for item in words)))
        elif word == "VIA":
            found.append(("VIA", word, *(item if item[0].isalpha() else plain(reader, item) for item in words)))
        elif word in ("RECT", "POLYGON"):
            reader.fail(f"{word} before any LAYER")
        else:
            reader.fail(f"unexpected {word} in a port or obstruction")


def pin(reader, name):
    """Direction, use, shape class and ports of a PIN group."""
    result = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
    while True:
        word = reader.next()
        if word == "END":
            reader.expect_end(name)
            return result
        if word == "PORT":
            result["ports"].append(shapes(reader))
        elif word in ("DIRECTION", "USE", "SHAPE"):
            result[word] = " ".join(reader.statement())
        else:
            reader.fail(f"unexpected {word} in PIN {name}")


def read_abstract(path, macro_name):
    """The named macro of a LEF abstract and the file's database units."""
    reader = Reader(path)
    units = None
    macro = None
    while reader.peek() is not None:
        word = reader.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        elif word == "UNITS":
            while (word := reader.next()) != "END":
                words = reader.statement()
                if word == "DATABASE":
                    units = " ".join(words)
            reader.expect_end("UNITS")
        elif word == "MACRO":
            name = reader.next()
            body = read_macro(reader, name)
            if name == macro_name:
                macro = body
        elif word == "END":
            reader.expect_end("LIBRARY")
        else:
            reader.fail(f"unexpected {word} outside a macro")
    if macro is None:
        raise LefError(f"{path}: no MACRO {macro_name}")
    if units is None:
        raise LefError(f"{path}: no UNITS DATABASE")
    for item in ("CLASS", "SIZE"):
        if macro[item] is None:
            raise LefError(f"{path}: MACRO {macro_name} has no {item}")
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {macro_name} has no PIN")
    if macro["obstructions"] is None:
        raise LefError(f"{path}: MACRO {macro_name} has no OBS")
    return units, macro


def read_macro(reader, name):
    macro = {item: None for item in MACRO_ITEMS}
    macro["pins"] = {}
    macro["obstructions"] = None
    while True:
        word = reader.next()
        if word == "END":
            reader.expect_end(name)
            return macro
        if word == "PIN":
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                reader.fail(f"PIN {pin_name} given twice")
            macro["pins"][pin_name] = pin(reader, pin_name)
        elif word == "OBS":
            macro["obstructions"] = (macro["obstructions"] or []) + shapes(reader)
        elif word in MACRO_ITEMS:
            words = reader.statement()
            if word == "SIZE" and (len(words) != 3 or words[1] != "BY"):
                reader.fail("SIZE is not of the form width BY height")
            if word in ("SIZE", "ORIGIN"):
                words = [item if item == "BY" else plain(reader, item) for item in words]
            statement = " ".join(words)
            macro[word] = statement if macro[word] is None else f"{macro[word]}; {statement}"
        else:
            reader.fail(f"unexpected {word} in MACRO {name}")


def show(shape):
    if shape[1] in ("POLYGON", "VIA"):
        return " ".join(shape)
    layer, *corners = shape
    x1, y1, x2, y2 = (f"{value.normalize():f}" for value in corners)
    return f"{layer} ({x1}, {y1}) ({x2}, {y2})"


def compare_shapes(label, reference, candidate):
    """Shapes of one side only, as lines; shapes are counted, not ordered."""
    before = collections.Counter(reference)
    after = collections.Counter(candidate)
    lines = [f"{label}: removed {show(shape)}" for shape in sorted((before - after).elements(), key=str)]
    lines += [f"{label}: added {show(shape)}" for shape in sorted((after - before).elements(), key=str)]
    return lines


def region(shapes, scale):
    """A region of rectangles given in microns, in database units."""
    import klayout.db as kdb

    result = kdb.Region()
    for _, x1, y1, x2, y2 in shapes:
        result.insert(kdb.Box(*(int(value * scale) for value in (x1, y1, x2, y2))))
    return result.merged()


def check_drawn(path, macro_name, candidate, units, layers):
    """Lines on drawn shapes that the candidate abstract does not cover.

    The drawn abstract is one written from the layout without bloat, so that
    its obstructions are the layout's own shapes. Each must lie inside the
    candidate's obstructions or pin shapes on its layer, and its pins must
    be the candidate's."""
    drawn_units, drawn = read_abstract(path, macro_name)
    lines = []
    if drawn_units != units:
        return [f"drawn: UNITS DATABASE {drawn_units} is not the candidate's {units}"]
    for name in sorted(drawn["pins"].keys() ^ candidate["pins"].keys()):
        lines.append(f"drawn: pin {name} is in one abstract only")
    for name in sorted(drawn["pins"].keys() & candidate["pins"].keys()):
        lines += compare_shapes(f"drawn: pin {name}",
                                [shape for port in candidate["pins"][name]["ports"] for shape in port],
                                [shape for port in drawn["pins"][name]["ports"] for shape in port])
    scale = int(Decimal(units.split()[-1]))
    by_layer = collections.defaultdict(list)
    for shape in drawn["obstructions"]:
        if shape[1] in ("POLYGON", "VIA"):
            lines.append(f"drawn: {show(shape)} is not a rectangle, which this check does not read")
        else:
            by_layer[shape[0]].append(shape)
    for layer in sorted(by_layer.keys() - set(layers)):
        print(f"abstract_check: drawn {layer}: {len(by_layer[layer])} shapes not judged, "
              f"since {layer} is not a layer given to check")
    for layer in layers:
        shapes = by_layer.get(layer, [])
        cover = region([shape for shape in candidate["obstructions"] if shape[0] == layer]
                       + [shape for pin in candidate["pins"].values() for port in pin["ports"]
                          for shape in port if shape[0] == layer], scale)
        outside = region(shapes, scale) - cover
        area = outside.area() / scale ** 2
        print(f"abstract_check: drawn {layer}: {len(shapes)} shapes, {outside.count()} pieces over {area:.4f} um2 "
              f"outside the candidate's obstructions and pins")
        for polygon in list(outside.each())[:20]:
            box = polygon.bbox()
            lines.append(f"drawn: {layer} outside the obstructions at ({box.left / scale}, {box.bottom / scale}) "
                         f"({box.right / scale}, {box.top / scale})")
        if outside.count() > 20:
            lines.append(f"drawn: {layer} {outside.count() - 20} more pieces outside the obstructions")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare two LEF abstracts of a block and fail on any change")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--supply", action="append", default=[], help="supply pin that both abstracts must have")
    parser.add_argument("--drawn", help="abstract written from the layout without bloat, whose shapes "
                                        "the candidate's obstructions and pins must cover")
    parser.add_argument("--layer", action="append", default=[], help="layer on which --drawn is judged")
    parser.add_argument("--obstructions", choices=("fail", "list"), default="fail",
                        help="fail on a changed obstruction, or list the changes by layer")
    parser.add_argument("abstracts", nargs="+", metavar="abstract",
                        help="the abstract as handed off, then the one under test; or the one under test alone, "
                             "which is then held to --drawn only")
    options = parser.parse_args()
    if len(options.abstracts) > 2:
        print("abstract_check: give at most two abstracts, the reference and the candidate")
        print("abstract_check: FAIL")
        return 1
    options.candidate = options.abstracts[-1]
    options.reference = options.abstracts[0] if len(options.abstracts) == 2 else None
    if options.reference is None and not options.drawn:
        print("abstract_check: an abstract alone needs --drawn")
        print("abstract_check: FAIL")
        return 1
    if options.drawn and not options.layer:
        print("abstract_check: --drawn needs the layers to judge (--layer)")
        print("abstract_check: FAIL")
        return 1

    # Read both abstracts
    try:
        candidate_units, candidate = read_abstract(options.candidate, options.macro)
        if options.reference:
            reference_units, reference = read_abstract(options.reference, options.macro)
        else:
            reference_units, reference = candidate_units, candidate
    except (LefError, OSError) as error:
        print(f"abstract_check: {error}")
        print("abstract_check: FAIL")
        return 1
    if options.reference:
        print(f"abstract_check: {options.candidate} against {options.reference}")
    else:
        print(f"abstract_check: {options.candidate} against the layout's own shapes only")
    differences = []

    # Compare units and macro items
    if reference_units != candidate_units:
        differences.append(f"UNITS DATABASE {reference_units} changed to {candidate_units}")
    for item in MACRO_ITEMS:
        if reference[item] != candidate[item]:
            differences.append(f"{item} {reference[item] or 'absent'} changed to {candidate[item] or 'absent'}")

    # Check the supply pins on both sides
    for name in options.supply:
        for side, macro in (("reference", reference), ("candidate", candidate)):
            if name not in macro["pins"]:
                differences.append(f"supply pin {name} missing from the {side}")
            elif macro["pins"][name]["USE"] not in ("POWER", "GROUND"):
                differences.append(f"supply pin {name} of the {side} has USE {macro['pins'][name]['USE']}")

    # Compare pins
    supply_pins = sum(pin["USE"] in ("POWER", "GROUND") for pin in reference["pins"].values())
    pin_shapes = sum(len(port) for pin in reference["pins"].values() for port in pin["ports"])
    for name in sorted(reference["pins"].keys() | candidate["pins"].keys()):
        if name not in candidate["pins"]:
            differences.append(f"pin {name} removed")
            continue
        if name not in reference["pins"]:
            differences.append(f"pin {name} added")
            continue
        before = reference["pins"][name]
        after = candidate["pins"][name]
        for item in ("DIRECTION", "USE", "SHAPE"):
            if before[item] != after[item]:
                differences.append(f"pin {name}: {item} {before[item]} changed to {after[item]}")
        if len(before["ports"]) != len(after["ports"]):
            differences.append(f"pin {name}: {len(before['ports'])} ports changed to {len(after['ports'])}")
        differences += compare_shapes(f"pin {name}", [shape for port in before["ports"] for shape in port],
                                      [shape for port in after["ports"] for shape in port])

    # Compare obstructions, where there is a reference
    changes = compare_shapes("obstruction", reference["obstructions"], candidate["obstructions"])
    if options.obstructions == "fail":
        differences += changes
    elif options.reference:
        for line in changes:
            print(f"abstract_check: {line}")
        for layer in sorted({shape[0] for shape in reference["obstructions"] + candidate["obstructions"]}):
            before = sum(1 for shape in reference["obstructions"] if shape[0] == layer)
            after = sum(1 for shape in candidate["obstructions"] if shape[0] == layer)
            print(f"abstract_check: obstructions on {layer}: {before} changed to {after} (listed only)")

    # Check that the candidate covers the layout
    if options.drawn:
        try:
            differences += check_drawn(options.drawn, options.macro, candidate, candidate_units, options.layer)
        except (LefError, OSError) as error:
            differences.append(f"drawn: {error}")

    # Report
    if options.reference:
        print(f"abstract_check: compared {len(reference['pins'])} pins ({supply_pins} supply), {pin_shapes} pin "
              f"shapes and {len(reference['obstructions'])} obstructions against {len(candidate['pins'])} pins and "
              f"{len(candidate['obstructions'])} obstructions")
    else:
        print(f"abstract_check: read {len(candidate['pins'])} pins ({supply_pins} supply), {pin_shapes} pin shapes "
              f"and {len(candidate['obstructions'])} obstructions")
    for line in differences:
        print(f"abstract_check: {line}")
    if differences:
        print(f"abstract_check: FAIL, {len(differences)} difference{'s' if len(differences) > 1 else ''}")
        return 1
    print("abstract_check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
