#!/usr/bin/env python3
# Bad netlist copies

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
DECLARATIONS = {"module", "input", "output", "inout", "wire"}
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK"}
SEQUENTIAL_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
REPEATER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
CONE_DEPTH = 8

# A netlist written with its physical cells holds decaps, which the kit
# models in no flavor
UNMODELED_CELL = "DECAPx2_ASAP7_75t_L"


class Netlist:
    """Instances with their text spans, drivers and loads"""

    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.spans = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in DECLARATIONS:
                continue
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            self.cells[name] = (cell, pins)
            self.spans[name] = match.span(3)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))

    def register(self, register):
        """Instance of an RTL register bit, such as u_front.u_queue.count[1]"""
        found = [name for name in self.cells if name.lstrip("\\").startswith(register + "$")]
        if len(found) != 1:
            sys.exit(f"netlist_faults: {len(found)} instances of {register}")
        return found[0]


def reconnect(text, netlist, edits):
    """Text with each (instance, pin, net) connection replaced, last first"""
    for name, pin, net in sorted(edits, key=lambda edit: netlist.spans[edit[0]][0], reverse=True):
        start, end = netlist.spans[name]
        body, count = re.subn(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".{pin}({net})", text[start:end])
        if count != 1:
            sys.exit(f"netlist_faults: {name} has {count} {pin} pins")
        text = text[:start] + body + text[end:]
    return text


def add_before_endmodule(text, lines):
    """Text with lines added at the end of the last module"""
    end = text.rfind("endmodule")
    if end < 0:
        sys.exit("netlist_faults: no endmodule")
    return text[:end] + "".join(line + "\n" for line in lines) + text[end:]


def reset_tree(netlist):
    """Nets of the reset trees, each with its level while reset is idle"""
    stages = sorted((name for name in netlist.cells if name.lstrip("\\").startswith("u_reset.stage_q[")),
                    key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    if not stages:
        sys.exit("netlist_faults: no u_reset.stage_q register")

    # Start from the port and from the last stage, whose QN is high in reset
    levels = {"rst_n": 1, netlist.cells[stages[-1]][1]["QN"]: 0}
    pending = list(levels)
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads[net]:
            cell, pins = netlist.cells[name]
            if REPEATER_CELL.match(cell) and pin == "A" and "Y" in pins and pins["Y"] not in levels:
                levels[pins["Y"]] = levels[net] ^ bool(INVERTING_CELL.match(cell))
                pending.append(pins["Y"])
    return levels


def drop_reset(netlist, register):
    """Reset inputs of the logic in front of a register, tied to their idle level"""
    levels = reset_tree(netlist)
    name = netlist.register(register)
    edits = []
    seen = set()
    pending = [(netlist.cells[name][1]["D"], 0)]

    # Walk back from D through logic, stopping at registers and the reset trees
    while pending:
        net, depth = pending.pop()
        driver = netlist.driver.get(net)
        if driver is None or driver in seen or depth >= CONE_DEPTH:
            continue
        seen.add(driver)
        cell, pins = netlist.cells[driver]
        if SEQUENTIAL_CELL.match(cell):
            continue
        for pin, source in pins.items():
            if pin in OUTPUT_PINS:
                continue
            if source in levels:
                edits.append((driver, pin, f"1'b{levels[source]}"))
                print(f"netlist_faults: {driver.strip()} ({cell}) pin {pin} on reset net {source} "
                      f"tied to {levels[source]}")
            else:
                pending.append((source, depth + 1))
    if not edits:
        sys.exit(f"netlist_faults: no reset input in front of {register}")
    return edits


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one deliberate fault")
    parser.add_argument("fault", choices=["scan-invert", "scan-cut", "reset-drop", "unmodeled-cell"])
    parser.add_argument("--register", help="RTL register bit that the fault is put at")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    options = parser.parse_args()

    # Read the good netlist
    text = Path(options.netlist).read_text()
    netlist = Netlist(text)
    print(f"netlist_faults: {options.fault}, {len(netlist.cells)} cells in {options.netlist}")

    # Put the fault in
    if options.fault == "scan-invert":
        name = netlist.register(options.register)
        source = netlist.cells[name][1]["SI"]
        text = reconnect(text, netlist, [(name, "SI", "negative_scan_inverted")])
        text = add_before_endmodule(text, [
            " wire negative_scan_inverted;",
            f" INVx1_ASAP7_75t_R negative_scan_inverter (.A({source}), .Y(negative_scan_inverted));"])
        print(f"netlist_faults: inverter put between {source} and SI of {name.strip()}")
    elif options.fault == "scan-cut":
        name = netlist.register(options.register)
        source = netlist.cells[name][1]["SI"]
        text = reconnect(text, netlist, [(name, "SI", "1'b0")])
        print(f"netlist_faults: SI of {name.strip()} cut from {source} and tied low")
    elif options.fault == "reset-drop":
        text = reconnect(text, netlist, drop_reset(netlist, options.register))
    else:
        text = add_before_endmodule(text, [f" {UNMODELED_CELL} negative_decap ();"])
        print(f"netlist_faults: added one {UNMODELED_CELL}")

    # Write the copy
    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"netlist_faults: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
