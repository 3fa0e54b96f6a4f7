#!/usr/bin/env python3
"""Targets of the layout that sign-off does not measure: sizing, outline, SLVT share and the clock tree."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import sections  # noqa: E402

ASPECT_TOLERANCE = 0.01
# about 48,000 placed cells, taken as within a tenth
PLANNED_CELLS = 48000
PLANNED_CELLS_TOLERANCE = 0.10
SLVT_SHARE_MAX = 0.32
PERIOD_PS = {"clk_core": 1250.0, "clk_ring": 10000.0}
INSERTION_SHARE_MAX = 0.25
SKEW_SHARE_MAX = 0.10
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Unreadable(Exception):
    pass


def read_lefs(paths):
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", Path(path).read_text(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size and kind:
                sizes[name] = (float(size[1]) * float(size[2]), kind[1])
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


def read_def(path):
    units = None
    die = None
    rows = []
    components = []
    in_components = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("ROW"):
                words = line.split()
                rows.append((float(words[3]), float(words[4]), int(words[7]) * float(words[11])))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                statement += line
                if line.rstrip().endswith(";"):
                    words = statement.split()
                    if len(words) < 3 or words[0] != "-":
                        raise Unreadable(f"component line {statement.strip()[:80]!r}")
                    components.append((words[1], words[2]))
                    statement = ""
    if units is None or die is None or not rows or not components:
        raise Unreadable("the DEF lacks units, die, rows or components")
    die = [value / units for value in die]
    width = max(row[0] + row[2] for row in rows) / units - min(row[0] for row in rows) / units
    height = max(row[1] for row in rows) / units + 0.27 - min(row[1] for row in rows) / units
    return die, width * height, components


def read_nets(path):
    """{net: [(instance, pin), ...]} from the NETS section, by the floorplan check's DEF reader."""
    nets = {}
    for statement in sections(path)["NETS"]:
        words = statement.split()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ")[0].rstrip(" ;"))
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"net statement {statement[:80]!r}")
        nets[words[1]] = connections
    if not nets:
        raise Unreadable(f"no NETS section in {path}")
    return nets


def gate_offenders(instances, macros, nets):
    """Macros whose clk pin is not alone on the GCLK net of a gate of its own, fed by a clock buffer."""
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    def named(connection):
        return f"{connection[0]} {connection[1]} ({instances.get(connection[0], 'a port')})"

    offenders = []
    gates = {}
    for macro in macros:
        net = net_of.get((macro, "clk"))
        if net is None:
            offenders.append(f"{macro} clk unconnected")
            continue
        others = [connection for connection in nets[net] if connection != (macro, "clk")]
        gate = others[0][0] if len(others) == 1 else None
        if gate is None or others[0][1] != "GCLK" or not instances.get(gate, "").startswith("ICG"):
            offenders.append(f"{macro} clk on {net} with {', '.join(map(named, others)) or 'nothing else'}")
            continue
        if gate in gates:
            offenders.append(f"{macro} shares {gate} with {gates[gate]}")
            continue
        gates[gate] = macro
        source = net_of.get((gate, "CLK"))
        if not any(pin == "Y" and instances.get(driver, "").startswith("BUF") for driver, pin in nets.get(source, [])):
            offenders.append(f"{gate} CLK on {source or 'no net'}, which no clock buffer drives")
    return offenders


def latencies(path):
    """{(corner, clock): (min, max)} of rising edges, from the clock latency report."""
    found = {}
    corner = clock = None
    rising = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["corner"]:
            corner = words[1]
        elif words[:1] == ["Clock"]:
            clock = words[1]
            rising = False
        elif line.strip() == "rise -> rise":
            rising = True
        elif line.strip().startswith("fall"):
            rising = False
        elif rising and words[-1:] == ["latency"] and len(words) == 3:
            found[(corner, clock)] = (float(words[0]), float(words[1]))
    if not found:
        raise Unreadable(f"no clock latency in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clocks", required=True, help="clock latency report of the routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--core-period-ps", type=float, default=1250.0, help="clk_core's functional period")
    parser.add_argument("--aspect", type=float, required=True, help="the release's outline, west-east over north-south")
    parser.add_argument("--gated-macros", action="store_true", help="every macro clock behind a clock gate of its own")
    args = parser.parse_args()

    sizes = read_lefs(args.lef)
    die, core_area, components = read_def(args.def_file)
    masters = [master for _, master in components]
    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        raise Unreadable(f"masters without a LEF size: {unknown[:5]}")
    failed = 0

    def check(name, ok, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += not ok

    placed = sum(sizes[master][0] for master in masters if not re.match(r"^(FILLER|DECAP)", master)) / core_area
    print(f"NOTE routed utilization: {placed:.3f} of the core (cells, taps and macros)")

    width, height = die[2] - die[0], die[3] - die[1]
    check("outline", abs(width / height - args.aspect) <= args.aspect * ASPECT_TOLERANCE,
          f"{width:.2f} x {height:.2f} um, west-east {width / height:.3f} times north-south, target {args.aspect}")

    logic = [master for master in masters if sizes[master][1] != "BLOCK" and not PHYSICAL.match(master)]
    slvt = sum(master.endswith("_SL") for master in logic)
    check("placed cells", abs(len(logic) - PLANNED_CELLS) <= PLANNED_CELLS_TOLERANCE * PLANNED_CELLS,
          f"{len(logic)} placed cells without taps, fill, decap and macros, planned about {PLANNED_CELLS}")
    check("SLVT share", slvt / len(logic) <= SLVT_SHARE_MAX, f"{slvt} of {len(logic)} cells ({100.0 * slvt / len(logic):.1f}%), limit {100 * SLVT_SHARE_MAX:.0f}%")

    found = latencies(args.clocks)
    periods = dict(PERIOD_PS, clk_core=args.core_period_ps)
    for clock, period in periods.items():
        for corner in ("slow", "fast"):
            if (corner, clock) not in found:
                raise Unreadable(f"no {corner} latency of {clock}")
            early, late = found[(corner, clock)]
            check(f"insertion {clock} {corner}", late <= INSERTION_SHARE_MAX * period,
                  f"latest arrival {late:.1f} ps, limit {INSERTION_SHARE_MAX * period:.0f} ps")
            check(f"skew {clock} {corner}", late - early <= SKEW_SHARE_MAX * period,
                  f"{late - early:.1f} ps between the earliest and latest sinks, derates included, limit {SKEW_SHARE_MAX * period:.0f} ps")

    if args.gated_macros:
        instances = dict(components)
        macros = sorted(name for name, master in components if sizes[master][1] == "BLOCK")
        offenders = gate_offenders(instances, macros, read_nets(args.def_file))
        if not macros:
            check("macro clock gates", False, "no macros in the DEF")
        elif offenders:
            check("macro clock gates", False, f"{len(offenders)} of {len(macros)} macros not behind a gate of their own, "
                  f"first {'; '.join(offenders[:3])}")
        else:
            check("macro clock gates", True, f"{len(macros)} macros, each behind a gate of its own")

    print(f"{'FAIL' if failed else 'PASS'}: {failed} of the layout checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        print(f"FAIL: the check could not run: {error!r}")
        sys.exit(1)
