#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of the changed endpoints, taken from the new synthesized netlist.

The endpoints (register data pins) come from the equivalence check of the old and the new netlist. The patch
recreates their cones as new cells and nets in the routed database, joined to its registers, macros and ports
by name (registers keep their names through the flow), and moves each endpoint onto its new cone.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as reader  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CONSTANT = {"1'b0": "0", "1'h0": "0", "1'b1": "1", "1'h1": "1"}


def liberty_outputs(paths):
    outputs = {}
    for path in paths:
        text = gzip.open(path, "rt").read() if path.endswith(".gz") else Path(path).read_text()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            start = cell.end()
            following = re.search(r"\bcell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = set()
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)", body):
                if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                    pins.add(pin.group(1))
            outputs[name] = pins
    return outputs


class Design:
    def __init__(self, path, top, outputs):
        self.netlist = reader.read(path, top)
        self.outputs = outputs
        self.cells = {one.name: one for one in self.netlist.instances}
        self.driver = {}
        self.aliases = {}
        for left, right in self.netlist.assigns:
            self.aliases[left] = right
        for name, (way, width) in self.netlist.ports.items():
            if way == "input":
                for bit in reader.port_bits(reader.Netlist(ports={name: (way, width)}), "input"):
                    self.driver[bit] = ("port", bit)
        for cell in self.netlist.instances:
            expand_buses(cell)
            if cell.cell not in outputs:
                sys.exit(f"eco_cones: no Liberty cell {cell.cell} ({cell.name})")
            for pin, net in cell.pins.items():
                net = reader.clean(net)
                if output_pin(outputs, cell.cell, pin) and net:
                    self.driver[net] = ("cell", cell.name, pin)

    def resolve(self, net):
        net = reader.clean(net)
        seen = 0
        while net in self.aliases and seen < 100:
            net = reader.clean(self.aliases[net])
            seen += 1
        return net

    def is_boundary(self, cell):
        return bool(SEQUENTIAL.match(cell.cell)) or not self.outputs[cell.cell] or cell.cell.startswith("fakeram")

    def cone(self, net, cells):
        """Gates behind the net, up to the boundary."""
        net = self.resolve(net)
        found = self.driver.get(net)
        if net in CONSTANT or found is None or found[0] == "port":
            return
        cell = self.cells[found[1]]
        if self.is_boundary(cell) or cell.name in cells:
            return
        cells.add(cell.name)
        for pin, source in cell.pins.items():
            if not output_pin(self.outputs, cell.cell, pin):
                self.cone(source, cells)


def expand_buses(cell):
    """A macro's bus pin joined to a concatenation becomes one pin a bit, most significant first."""
    for pin, net in list(cell.pins.items()):
        text = net.strip()
        if text.startswith("{"):
            bits = reader.split_top(text[1:-1])
            del cell.pins[pin]
            for index, bit in enumerate(bits):
                cell.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit


def output_pin(outputs, cell, pin):
    return pin in outputs[cell] or pin.split("[")[0] in outputs[cell]


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--points", required=True, help="changed points, one a line, as REGISTER:data")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = liberty_outputs(args.lib)
    new = Design(args.new, args.top, outputs)
    endpoints = {}
    for cell in new.netlist.instances:
        for pin, net in cell.pins.items():
            endpoints[f"{cell.name}/{pin}"] = net
    changed = []
    for line in Path(args.points).read_text().split("\n"):
        point = line.strip()
        if not point:
            continue
        match = re.fullmatch(r"(.+):data", point)
        if not match or f"{match[1]}/D" not in endpoints:
            sys.exit(f"eco_cones: cannot place the point '{point}' (only register data pins are patched)")
        changed.append(f"{match[1]}/D")
    if not changed:
        sys.exit("eco_cones: no changed point")

    cells = set()
    for point in changed:
        new.cone(endpoints[point], cells)
    ordered = sorted(cells)
    nets = {}
    for name in ordered:
        cell = new.cells[name]
        for pin, net in cell.pins.items():
            if output_pin(outputs, cell.cell, pin):
                nets[new.resolve(net)] = f"{args.prefix}n{len(nets)}"

    lines = [f"# generated by scripts/eco_cones.py from {args.new} and {args.points}",
             f"set eco_changed [list {' '.join(tcl_name(point) for point in changed)}]",
             f"set eco_cells {{}}",
             f"set eco_nets {{}}"]
    for net, name in nets.items():
        lines.append(f"eco_net {tcl_name(name)}")
    for index, name in enumerate(ordered):
        cell = new.cells[name]
        lines.append(f"eco_cell {tcl_name(args.prefix + 'g' + str(index))} {cell.cell}")
        for pin in sorted(cell.pins):
            net = new.resolve(cell.pins[pin])
            if not net:
                continue
            lines.append(f"eco_pin {tcl_name(args.prefix + 'g' + str(index))} {pin} {source_of(new, net, nets)}")
    for point in changed:
        net = new.resolve(endpoints[point])
        instance, pin = point.rsplit("/", 1)
        lines.append(f"eco_endpoint {tcl_name(instance)} {pin} {source_of(new, net, nets)}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    report = [f"changed endpoints {len(changed)}", f"cone cells {len(ordered)}", f"cone nets {len(nets)}"]
    report += [f"endpoint {point}" for point in changed]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:3]))


def source_of(design, net, nets):
    """Where a cone input comes from in the database: a new net, a register or macro pin, a port or a constant."""
    if net in nets:
        return f"net {tcl_name(nets[net])}"
    if net in CONSTANT:
        return f"const {CONSTANT[net]}"
    found = design.driver.get(net)
    if found is None:
        sys.exit(f"eco_cones: net {net} has no driver")
    if found[0] == "port":
        return f"port {tcl_name(found[1])}"
    return f"pin {tcl_name(found[1])} {found[2]}"


if __name__ == "__main__":
    main()
