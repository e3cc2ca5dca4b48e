#!/usr/bin/env python3
# Scan chain trace

# Each chain is followed from scan_in[i] through the SI and QN pins of the
# scan flops to a scan output. Buffers and inverters that repair put on the
# way are passed, and the inverters counted. The kit's scan flop has QN
# alone, so every flop inverts as well.

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
SCAN_INPUTS = re.compile(r"^\s*input\s+\[(\d+):(\d+)\]\s+scan_in\s*;", re.MULTILINE)
SCAN_FLOP = re.compile(r"^SDFH")
# The AND2 that gates each scan output passes it while scan_mode is 1
PASSING_CELL = re.compile(r"^(BUF|HB|INV|CKINV|AND2)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
DECLARATIONS = {"module", "input", "output", "inout", "wire"}


class Netlist:
    """Cells and the pins of each net"""

    def __init__(self, path):
        text = Path(path).read_text()
        ports = SCAN_INPUTS.search(text)
        self.chain_count = abs(int(ports.group(1)) - int(ports.group(2))) + 1 if ports else 0
        self.cells = {}
        self.loads = defaultdict(list)
        for cell, name, body in INSTANCE.findall(text):
            if cell in DECLARATIONS:
                continue
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                self.loads[net].append((name, pin))

    def scan_flops(self):
        return [name for name, (cell, _) in self.cells.items() if SCAN_FLOP.match(cell)]

    def next_stops(self, net):
        """Scan inputs and outputs that a net reaches"""
        stops = []
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            if current.startswith("scan_out["):
                stops.append(("port", current, inversions))
            for name, pin in self.loads[current]:
                cell, pins = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", name, inversions))
                elif PASSING_CELL.match(cell) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inversions + bool(INVERTING_CELL.match(cell))))
        return stops


def trace_chain(netlist, chain, seen):
    """Flops, inversions and end of a chain"""
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    while True:
        stops = netlist.next_stops(net)
        if len(stops) != 1:
            places = ", ".join(stop[1] for stop in stops) or "nothing"
            return flops, inversions, f"{net} reaches {places}"
        kind, name, steps = stops[0]
        inversions += steps
        if kind == "port":
            return flops, inversions, name
        if name in seen:
            return flops, inversions, f"{name} lies on a chain already"
        seen.add(name)
        flops.append(name)
        inversions += 1
        _, pins = netlist.cells[name]
        if "QN" not in pins:
            return flops, inversions, f"{name} drives no QN net"
        net = pins["QN"]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--out", required=True, help="include file of chain lengths and inversions to write")
    parser.add_argument("netlist")
    options = parser.parse_args()

    # Read the netlist
    print(f"scan_chains: reading {options.netlist}")
    netlist = Netlist(options.netlist)
    all_flops = netlist.scan_flops()
    print(f"scan_chains: {len(netlist.cells)} cells, {len(all_flops)} scan flops, {netlist.chain_count} scan inputs")
    if netlist.chain_count == 0:
        print("scan_chains: no scan_in port")
        print("scan_chains: FAIL")
        return 1

    # Trace every chain to its end
    seen = set()
    lengths = []
    inverts = []
    faults = 0
    for chain in range(netlist.chain_count):
        flops, inversions, end = trace_chain(netlist, chain, seen)
        lengths.append(len(flops))
        inverts.append(inversions % 2)
        parity = "inverting" if inversions % 2 else "non-inverting"
        if end == f"scan_out[{chain}]":
            print(f"scan_chains: chain {chain}: {len(flops)} flops, {inversions} inversions, {parity}, ends at {end}")
        elif end.startswith("scan_out["):
            print(f"scan_chains: chain {chain}: {len(flops)} flops, ends at {end} instead of scan_out[{chain}]")
            faults += 1
        else:
            print(f"scan_chains: chain {chain}: broken after {len(flops)} flops, {end}")
            faults += 1

    # Check that no scan flop is left out
    left_out = len(all_flops) - len(seen)
    if left_out:
        print(f"scan_chains: {left_out} scan flops lie on no chain")
        faults += 1
    if faults:
        print("scan_chains: FAIL")
        return 1

    # Write the chain table
    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(
        f"// Scan chains of {Path(options.netlist).name}\n\n"
        f"localparam int CHAIN_COUNT = {netlist.chain_count};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(map(str, inverts))}}};\n"
        f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
    print(f"scan_chains: wrote {out}, longest chain {max(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
