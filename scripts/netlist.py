"""A reader of flat structural Verilog, and what the own gate simulations share."""

import re
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

ID = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    """A net as written, without the escape and blanks, so that bits compare as strings."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].split()[0] if " " in name else name[1:]
    return re.sub(r"\s+", "", name)


def split_top(text):
    """Commas outside braces and parentheses."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in (one.strip() for one in parts) if part]


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)


@dataclass
class Netlist:
    ports: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


def read(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"netlist: no module {top} in {path}")
    header_end = text.find(";", start.end()) + 1
    body = text[header_end:text.find("endmodule", header_end)]
    netlist = Netlist()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)", statement, re.S)
            for name in split_top(match.group(4)):
                width = None if match.group(2) is None else (int(match.group(2)), int(match.group(3)))
                netlist.ports[clean(name)] = (match.group(1), width)
        elif word in ("wire", "reg", "supply0", "supply1"):
            continue
        elif word == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            netlist.assigns.append((clean(left), clean(right)))
        else:
            match = re.match(r"(" + ID + r")\s+(?:#\s*\(.*?\)\s*)?(" + ID + r")\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"netlist: cannot read the statement '{statement[:80]}'")
            instance = Instance(match.group(1), clean(match.group(2)))
            for connection in split_top(match.group(3)):
                pin = re.match(r"\.(" + ID + r")\s*\((.*)\)$", connection, re.S)
                if not pin:
                    sys.exit(f"netlist: {instance.name} connects by position")
                instance.pins[clean(pin.group(1))] = pin.group(2).strip()
            netlist.instances.append(instance)
    return netlist


def port_bits(netlist, direction):
    bits = []
    for name, (way, width) in netlist.ports.items():
        if way != direction:
            continue
        if width is None:
            bits.append(name)
        else:
            high, low = width
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
    return bits


def cell_outputs(model_files):
    """Output pins of each cell by its simulation model."""
    outputs = {}
    for path in model_files:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            found = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", module.group(2)):
                found |= {clean(name) for name in declaration.group(1).split(",")}
            outputs[module.group(1)] = found
    return outputs


# a clock gate as the kit's cell behaves: a latch open while the clock is low
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def physical(instance):
    """Taps, fill and decap: no logic view and no connection."""
    return not any(net.strip() for net in instance.pins.values())


def extra_models(netlist, known, path):
    """Clock gates, which the cell models leave out, and empty modules for physical cells."""
    gates = sorted({one.cell for one in netlist.instances if one.cell.startswith("ICG") and one.cell not in known})
    empty = sorted({one.cell for one in netlist.instances if physical(one) and one.cell not in known})
    text = "".join(CLOCK_GATE.format(name=name) for name in gates)
    text += "".join(f"module {name} ();\nendmodule\n" for name in empty)
    Path(path).write_text(text)
    return gates + empty


def simulate(template, top, files, log):
    """Runs the simulator's command line from tools/gatesim.mk, with {top} and {files} filled in."""
    command = template.format(top=top, files=" ".join(str(one) for one in files))
    with open(log, "w") as handle:
        result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, Path(log).read_text()
