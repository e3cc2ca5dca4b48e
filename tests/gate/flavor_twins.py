#!/usr/bin/env python3
# Threshold flavor twins

# The kit models the RVT cells alone. Each LVT and SLVT cell that a netlist
# uses becomes a module of its own name around its RVT twin, so that the
# netlist runs on the kit's models as they stand.

import argparse
import re
import sys
from pathlib import Path

FLAVORED_CELL = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.MULTILINE | re.DOTALL)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.MULTILINE)


def model_ports(model_files):
    """Ordered ports of each modeled cell"""
    ports = {}
    for path in model_files:
        for name, order, body in MODULE.findall(Path(path).read_text()):
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports[name] = [(port.strip(), directions[port.strip()]) for port in order.split(",")]
    return ports


def used_cells(netlists):
    """Cell types that the netlists use"""
    cells = set()
    for netlist in netlists:
        cells.update(INSTANCE.findall(Path(netlist).read_text()))
    return cells


def twin_module(name, twin, ports):
    """Module that wraps one twin"""
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    lines += [f"  {direction} {port};" for port, direction in ports]
    connections = ", ".join(f".{port}({port})" for port, _ in ports)
    lines.append(f"  {twin} twin ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Map the LVT and SLVT cells of netlists to the kit's RVT models")
    parser.add_argument("--model", action="append", required=True, help="a file of the kit's RVT cell models")
    parser.add_argument("--out", required=True, help="file of twin modules to write")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    # Read the models and the netlists
    ports = model_ports(options.model)
    print(f"flavor_twins: {len(ports)} RVT cells in {len(options.model)} model files")
    cells = used_cells(options.netlists)
    print(f"flavor_twins: {len(cells)} cell types in {' '.join(options.netlists)}")

    # Pair each flavored cell with its twin
    twins = []
    missing = []
    for name in sorted(cells):
        match = FLAVORED_CELL.match(name)
        if not match:
            continue
        twin = match.group(1) + "R"
        if twin in ports:
            twins.append(twin_module(name, twin, ports[twin]))
        else:
            missing.append(name)

    # Stop on a cell without a model
    if missing:
        for name in missing:
            print(f"flavor_twins: {name} has no RVT model")
        print("flavor_twins: FAIL")
        return 1

    # Write the twins
    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("// Threshold flavor twins\n\n`timescale 1ns/10ps\n\n" + "\n\n".join(twins) + "\n")
    print(f"flavor_twins: {len(twins)} LVT and SLVT cells mapped to RVT in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
