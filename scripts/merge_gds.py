#!/usr/bin/env python3
# GDS merge

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", action="append", default=[], help="a cell that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map and the given LEF files
    # The paths are made absolute, since the reader would take them from the
    # DEF's folder and drop every via it cannot find with a warning only.
    technology = db.Technology()
    technology.load(os.path.abspath(args.lyt))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    print(f"merge_gds: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Find the placed cells that the LEF files define
    # The other children of the top cell are the DEF's vias, which keep the
    # geometry that the reader gave them.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    placed = set(layout.cell(index).name for index in top.each_child_cell()) & macros
    print(f"merge_gds: top cell {top.name} with {top.child_instances()} instances of {len(placed)} cells")

    # Replace each placed cell by its layout
    replaced = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name in placed and cell.name not in replaced:
                target = layout.cell(cell.name)
                target.clear()
                target.copy_tree(cell)
                replaced.add(cell.name)
        print(f"merge_gds: {os.path.basename(path)} gave {len(replaced)} cells so far")

    # Empty the cells that have no layout, if they may
    missing = sorted(placed - replaced)
    refused = [name for name in missing if name not in args.allow_empty]
    if refused:
        print(f"merge_gds: no layout for {len(refused)} cells, such as {', '.join(refused[:5])}", file=sys.stderr)
        return 1
    for name in missing:
        layout.cell(name).clear()
    if missing:
        print(f"merge_gds: left {len(missing)} cells empty as black boxes: {', '.join(missing)}")

    # Drop the cells that the merge left unused and write the result
    layout.cleanup([top.cell_index()])
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}, {len(layout.top_cells())} top cell, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
