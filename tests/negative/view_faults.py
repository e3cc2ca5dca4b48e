#!/usr/bin/env python3
# Bad copies of the hand-off views

import argparse
import re
import sys
from decimal import Decimal


def fail(message):
    sys.exit(f"view_faults: {message}")


def pin_move(lines, options):
    """Move the first shape of a pin along y."""
    inside = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", options.pin]:
            inside = True
        elif inside and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (Decimal(word) for word in words[1:5])
            step = Decimal(options.step)
            lines[number] = f"        RECT  {x1} {y1 + step} {x2} {y2 + step} ;\n"
            print(f"view_faults: pin {options.pin} shape moved by {step} um in y, from {' '.join(words[1:5])}")
            return lines
    fail(f"no shape of pin {options.pin}")


def obstruction_drop(lines, options):
    """Remove the first obstruction on a layer over the macro's whole height, such as a reserved track's."""
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None:
        fail("no SIZE")
    height = Decimal(size[3])
    inside = False
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and layer == options.layer and words[:1] == ["RECT"] \
                and Decimal(words[2]) == 0 and Decimal(words[4]) == height:
            print(f"view_faults: {layer} obstruction {' '.join(words[1:5])} removed")
            return lines[:number] + lines[number + 1:]
    fail(f"no {options.layer} obstruction over the whole height")


def size_change(lines, options):
    """Widen the macro's SIZE."""
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"]:
            width = Decimal(words[1]) + Decimal(options.step)
            lines[number] = f"  SIZE {width} BY {words[3]} ;\n"
            print(f"view_faults: SIZE {words[1]} BY {words[3]} changed to {width} BY {words[3]}")
            return lines
    fail("no SIZE")


def pin_drop(lines, options):
    """Remove a whole PIN group."""
    start = next((number for number, line in enumerate(lines) if line.split() == ["PIN", options.pin]), None)
    end = next((number for number, line in enumerate(lines) if line.split() == ["END", options.pin]), None)
    if start is None or end is None:
        fail(f"no PIN {options.pin}")
    print(f"view_faults: PIN {options.pin} removed, {end - start + 1} lines")
    return lines[:start] + lines[end + 1:]


def truncate(lines, options):
    """Keep the first part of a file, as a write that stopped would."""
    print(f"view_faults: kept {options.lines} of {len(lines)} lines")
    return lines[:options.lines]


def value_shift(lines, options):
    """Add a time to the first value of a table in a pin's first timing group that has it."""
    unit = next((line for line in lines if re.match(r"\s*time_unit\s*:", line)), None)
    match = re.search(r'"(\d*\.?\d+)\s*(ps|ns)"', unit or "")
    if not match:
        fail("no time_unit")
    scale = float(match.group(1)) * (1.0 if match.group(2) == "ps" else 1000.0)
    inside = False
    table = False
    for number, line in enumerate(lines):
        if re.match(rf'\s*pin\s*\(\s*"{re.escape(options.pin)}"\s*\)', line):
            inside = True
        elif inside and re.match(rf"\s*{options.table}\s*\(", line):
            table = True
        elif table:
            found = re.search(r'values\s*\(\s*"([-\d.eE+]+)', line)
            if not found:
                continue
            old = float(found.group(1))
            new = old + options.step / scale
            lines[number] = line[:found.start(1)] + f"{new:g}" + line[found.end(1):]
            print(f"view_faults: pin {options.pin} {options.table} first value {old:g} changed to {new:g} "
                  f"({options.step:+g} ps)")
            return lines
    fail(f"no {options.table} table of pin {options.pin}")


def main():
    parser = argparse.ArgumentParser(description="Write a bad copy of the LEF abstract or a timing model")
    parser.add_argument("fault", choices=("pin-move", "obstruction-drop", "size-change", "pin-drop", "truncate",
                                          "value-shift"))
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--table", default="cell_rise")
    parser.add_argument("--step", default="0.192", help="um for the abstract, ps for a timing model")
    parser.add_argument("--lines", type=int, default=1000)
    parser.add_argument("--out", required=True)
    parser.add_argument("view")
    options = parser.parse_args()
    with open(options.view) as handle:
        lines = handle.readlines()

    # Write the copy
    if options.fault == "value-shift":
        options.step = float(options.step)
    edit = globals()[options.fault.replace("-", "_")]
    lines = edit(lines, options)
    with open(options.out, "w") as handle:
        handle.writelines(lines)
    print(f"view_faults: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
