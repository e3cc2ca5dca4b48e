#!/usr/bin/env python3
"""Functional patch of a routed netlist from two synthesized netlists"""

import argparse
import collections
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def fail(message):
    print(f"eco_patch: FAIL, {message}")
    sys.exit(1)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
    return directions


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"{path} has no module")
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    pattern = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({IDENTIFIER}(?:\s*\[\d+\])?)?\s*\)", body):
            if net:
                pins[pin] = clean(re.sub(r"\s+", "", net))
        instances[clean(name)] = (master, pins)
    if re.search(r"^\s*assign\b", text, re.M):
        fail(f"{path} holds assign statements, which this patch does not follow")
    return ports, instances


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                fail(f"{path}: no LEF for {master}")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("PORT", port)

    def boundary(self, master):
        return is_register(master) or is_boundary(master)


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_boundary(master):
    return master.startswith(("ICG", "fakeram")) or is_register(master)


def endpoints(netlist):
    """Pins that end a cone: boundary cell inputs and output ports"""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if not is_boundary(master):
            continue
        for pin, net in pins.items():
            if netlist.directions[master][pin] == "OUTPUT" or pin in ("CLK", "clk", "SI", "SE"):
                continue
            points[(name, pin)] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            points[("PORT", port)] = port
    return points


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_cut(netlist, module, inputs, outputs, path):
    """The netlist's logic between its boundary cells, as one module"""

    # Prefix inner nets, so that an equivalence step pairs ports alone
    def wire(net):
        return escaped(f"{module}.{net}")

    port_nets = {}
    body = []
    for name, (master, pins) in sorted(netlist.instances.items()):
        if is_boundary(master):
            for pin, net in pins.items():
                direction = netlist.directions[master][pin]
                if direction == "OUTPUT":
                    port_nets[f"b__{name}__{pin}"] = net
                elif pin not in ("CLK", "clk", "SI", "SE"):
                    port_nets[f"e__{name}__{pin}"] = net
            continue
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items()))
        body.append(f"  {master} {escaped(module + '.cell.' + name)} ({connections});")
    for port in netlist.ports:
        port_nets[f"p__{port}"] = port
    names = sorted(inputs) + sorted(outputs)
    lines = [f"module {module} ({', '.join(escaped(name) for name in names)});"]
    lines += [f"  input {escaped(name)};" for name in sorted(inputs)]
    lines += [f"  output {escaped(name)};" for name in sorted(outputs)]
    nets = {net for _, pins in netlist.instances.values() for net in pins.values()} | set(netlist.ports)
    lines += [f"  wire {wire(net)};" for net in sorted(nets)]
    for name in sorted(inputs):
        if name in port_nets:
            lines.append(f"  assign {wire(port_nets[name])} = {escaped(name)};")
    for name in sorted(outputs):
        if name in port_nets:
            lines.append(f"  assign {escaped(name)} = {wire(port_nets[name])};")
        else:
            lines.append(f"  assign {escaped(name)} = 1'b0;")
    lines += body
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def cut_ports(netlist):
    inputs, outputs = set(), set()
    for name, (master, pins) in netlist.instances.items():
        if is_boundary(master):
            for pin in pins:
                if netlist.directions[master][pin] == "OUTPUT":
                    inputs.add(f"b__{name}__{pin}")
                elif pin not in ("CLK", "clk", "SI", "SE"):
                    outputs.add(f"e__{name}__{pin}")
    for port, kind in netlist.ports.items():
        (inputs if kind == "input" else outputs).add(f"p__{port}")
    return inputs, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", help="netlist of the released layout")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--prefix", default="patch")
    parser.add_argument("--cut", metavar="FOLDER",
                        help="write both netlists' logic between boundary cells into FOLDER, and stop")
    parser.add_argument("--parts", type=int, default=1, help="split the cone ends over this many pairs")
    parser.add_argument("--unproven", help="cone ends that the equivalence step left unproven")
    parser.add_argument("output", nargs="?")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    released = Netlist(args.released, directions)
    changed = Netlist(args.changed, directions)
    print(f"eco_patch: {len(released.instances)} released and {len(changed.instances)} changed instances")
    if args.cut:
        released_inputs, released_outputs = cut_ports(released)
        changed_inputs, changed_outputs = cut_ports(changed)
        inputs = released_inputs | changed_inputs
        outputs = released_outputs | changed_outputs
        ordered = sorted(outputs)
        for part in range(args.parts):
            share = set(ordered[part::args.parts])
            write_cut(released, "released", inputs, share, f"{args.cut}/released_{part}.v")
            write_cut(changed, "changed", inputs, share, f"{args.cut}/changed_{part}.v")
        print(f"eco_patch: wrote the logic of both netlists with {len(inputs)} inputs and {len(outputs)} "
              f"cone ends in {args.parts} parts")
        return
    layout = Netlist(args.layout, directions)

    # Take the cone ends that the equivalence step left unproven
    released_points = endpoints(released)
    changed_points = endpoints(changed)
    if not args.unproven or not args.layout or not args.output:
        fail("a patch needs --unproven, --layout and an output file")
    names = set()
    for line in open(args.unproven):
        for word in re.findall(r"\\?([ep]__\S+?)(?:_gold|_gate)?\b\s", line + " "):
            names.add(word)
    moved = []
    for point in sorted(changed_points):
        name, pin = point
        port = f"p__{pin}" if name == "PORT" else f"e__{name}__{pin}"
        if port in names or point not in released_points:
            moved.append(point)
    dropped = sorted(set(released_points) - set(changed_points))
    added = sorted({name for name, pin in changed_points if name not in released.instances and name != "PORT"})
    print(f"eco_patch: {len(changed_points)} cone ends, {len(names)} unproven, {len(moved)} to patch, "
          f"{len(added)} new boundary cells, {len(dropped)} ends gone")
    for name in added:
        print(f"eco_patch: new cell {name} ({changed.instances[name][0]})")
    if dropped:
        for name, pin in dropped[:20]:
            print(f"eco_patch: end gone: {name} {pin}")
        fail("the changed netlist drops cone ends, which this patch does not remove")

    # Map a net of the changed netlist onto the layout
    def layout_net(net):
        driver = changed.driver.get(net)
        if driver is None:
            fail(f"net {net} of the changed netlist has no driver")
        name, pin = driver
        if name == "PORT":
            return pin
        if name in added:
            return f"{args.prefix}_{name}_{pin}"
        if name not in layout.instances:
            fail(f"boundary cell {name} is not in the layout")
        layout_pins = layout.instances[name][1]
        if pin not in layout_pins:
            fail(f"layout cell {name} has no net on {pin}")
        return layout_pins[pin]

    # Collect the cone cells of every end with new logic
    cells = {}
    new_nets = {}
    for name, pin in moved:
        net = changed_points[(name, pin)]
        stack = [net]
        while stack:
            current = stack.pop()
            driver = changed.driver.get(current)
            if driver is None or driver[0] == "PORT":
                continue
            cell, _ = driver
            master, pins = changed.instances[cell]
            if is_boundary(master) or cell in cells:
                continue
            cells[cell] = master
            for cell_pin, cell_net in pins.items():
                if directions[master][cell_pin] == "OUTPUT":
                    new_nets[cell_net] = f"{args.prefix}_net_{len(new_nets)}"
                else:
                    stack.append(cell_net)
    print(f"eco_patch: {len(cells)} cone cells to copy")

    def target(net):
        return new_nets[net] if net in new_nets else layout_net(net)

    lines = ["# Generated by scripts/eco_patch.py", "set patch_cells {}", "set patch_nets {}", "set patch_ends {}"]
    for net in sorted(set(new_nets.values())):
        lines.append(f"patch_net {{{net}}}")
    for name in added:
        master, pins = changed.instances[name]
        for pin, net in sorted(pins.items()):
            if directions[master][pin] == "OUTPUT":
                lines.append(f"patch_net {{{args.prefix}_{name}_{pin}}}")
    for cell, master in sorted(cells.items()):
        pins = changed.instances[cell][1]
        connections = " ".join(f"{pin} {{{target(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"patch_cell {{{args.prefix}_{cell}}} {master} {{{connections}}}")
    for name in added:
        master, pins = changed.instances[name]
        connections = " ".join(f"{pin} {{{target(net)}}}" for pin, net in sorted(pins.items())
                               if pin not in ("CLK",))
        module = name.rsplit(".", 1)[0]
        peers = sorted((not peer.startswith(module + "."), peer) for peer, peer_pin in changed.loads[pins["CLK"]]
                       if peer != name and peer in layout.instances and is_register(changed.instances[peer][0]))
        clock_peer = peers[0][1] if peers else None
        if clock_peer is None:
            fail(f"no released register shares the clock of {name}")
        lines.append(f"patch_register {{{name}}} {master} {{{connections}}} {{{clock_peer}}}")
    for name, pin in moved:
        if name in added:
            continue
        net = target(changed_points[(name, pin)])
        if name == "PORT":
            lines.append(f"patch_port {{{pin}}} {{{net}}}")
        else:
            lines.append(f"patch_end {{{name}}} {pin} {{{net}}}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_patch: wrote {args.output}")


if __name__ == "__main__":
    main()
