#!/usr/bin/env python3
"""Hold the placed design and the layout settings to the floorplan and scan targets."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

ASPECT_TOLERANCE = 0.02
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
UTILIZATION_PLACED_MAX = 0.68
TOP_LAYER = 7
SCAN_CHAINS = 16
RING_CHAIN = 15
CHAIN_SPREAD = 1.10
MY = "FN"
R0 = "N"
SPARE_SHARE = (0.008, 0.012)
SPARE_MIX = ("NAND2", "NOR2", "INV", "BUF", "AOI21", "OAI21", "DFFHQN", "TIELO")
SPARE_REACH = 1.5
SPARE_NEAR = 15.0
FILL = re.compile(r"^(FILLER|DECAP)")

Component = collections.namedtuple("Component", "name master x y orient")


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size and kind:
                sizes[name] = (float(size[1]), float(size[2]), kind[1])
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


def sections(path):
    """DEF statements by section, each statement as one string."""
    found = collections.defaultdict(list)
    section = None
    statement = []
    head = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] in ("DIEAREA", "ROW", "UNITS"):
                    head.append(line.strip())
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[section].append(" ".join(statement))
                statement = []
    found["HEAD"] = head
    return found


def settings(folder, release=None):
    """The flow's settings, and over them those of a release in another slot."""
    values = {}
    paths = sorted(Path(folder).glob("*.tcl")) + ([Path(release)] if release else [])
    for path in paths:
        for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\S+|\{[^}]*\})\s*$", path.read_text(), re.M):
            values[name] = value.strip("{}")
    return values


def layer_number(name):
    match = re.fullmatch(r"M(\d)", name)
    if not match:
        raise Unreadable(f"layer {name} is not a metal layer")
    return int(match[1])


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--settings", help="settings of a release in another slot, which replace the flow's")
    parser.add_argument("--aspect", type=float, required=True, help="the release's outline, west-east over north-south")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--figures", required=True, help="synthesis figures (JSON), whose cell area sizes the core")
    parser.add_argument("--spares", help="name prefix of the spare cells, which the layout must then hold")
    parser.add_argument("--before-tree", action="store_true",
                        help="the DEF is placed but has no clock tree or repair buffers yet, so the spare share is not judged")
    args = parser.parse_args()

    sizes = read_lefs(args.lef)
    found = sections(args.def_file)
    flow = settings(args.flow, args.settings)
    report = Report()

    units = float(re.search(r"MICRONS\s+(\d+)", " ".join(found["HEAD"]))[1])
    die = [float(value) / units for value in re.findall(r"-?\d+", next(line for line in found["HEAD"] if line.startswith("DIEAREA")))]
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    rows = []
    for line in found["HEAD"]:
        if line.startswith("ROW"):
            words = line.split()
            x, y, count, step = float(words[3]) / units, float(words[4]) / units, int(words[7]), float(words[11]) / units
            rows.append((x, y, count * step))
    if not rows:
        raise Unreadable("no rows in the DEF")
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    components = []
    for statement in found["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not match:
            raise Unreadable(f"unplaced or unread component: {statement[:100]}")
        components.append(Component(plain(match[1]), match[2], int(match[3]) / units, int(match[4]) / units, match[5]))
    unknown = sorted({component.master for component in components if component.master not in sizes})
    if unknown:
        raise Unreadable(f"masters without a LEF size: {unknown[:5]}")

    # outline and utilization
    report.check("outline", abs(die_width / die_height - args.aspect) <= ASPECT_TOLERANCE,
                 f"die {die_width:.2f} x {die_height:.2f} um, west-east {die_width / die_height:.3f} times north-south, target {args.aspect}")
    macros = [component for component in components if sizes[component.master][2] == "BLOCK"]
    cells = [component for component in components if sizes[component.master][2] != "BLOCK"]
    area = sum(sizes[component.master][0] * sizes[component.master][1] for component in components if not FILL.match(component.master))
    utilization = area / core_area
    report.check("utilization", UTILIZATION <= utilization <= UTILIZATION_PLACED_MAX,
                 f"placed {utilization:.3f} of the core (cells, taps and macros)")
    fixed = (float(flow.get("die_width", "nan")), float(flow.get("die_height", "nan")))
    report.check("fixed outline", abs(fixed[0] - die_width) < 0.001 and abs(fixed[1] - die_height) < 0.001,
                 f"setting {fixed[0]:.2f} x {fixed[1]:.2f} um, DEF {die_width:.2f} x {die_height:.2f} um")
    figures = json.loads(Path(args.figures).read_text())
    synthesized = figures["cell_area_um2"] + sum(sizes[m.master][0] * sizes[m.master][1] for m in macros)
    report.check("synthesized utilization", abs(synthesized / core_area - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{synthesized:.1f} um2 of synthesized cells and macros, {synthesized / core_area:.3f} of the core")

    # macros and their keep-outs
    def box(component):
        width, height = sizes[component.master][:2]
        if component.orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    halo = float(flow.get("macro_halo", "nan"))
    row_min = float(flow.get("row_min_width", "nan"))
    by_name = {macro.name: macro for macro in macros}
    tables = {}
    buffer = []
    for macro in macros:
        match = re.match(r"u_lane([01])[./]u_table[./]u_bank([0-3])[./]", macro.name)
        if match:
            tables[(int(match[1]), int(match[2]))] = macro
        elif re.match(r"u_copier[./]u_buffer[./]u_bank[0-3][./]", macro.name):
            buffer.append(macro)
    report.check("macros", len(macros) == 12 and len(tables) == 8 and len(buffer) == 4,
                 f"{len(macros)} macros, {len(tables)} table banks, {len(buffer)} buffer banks")
    placed_inside = all(core[0] - 1e-6 <= box(m)[0] and box(m)[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box(m)[1] and box(m)[3] <= core[3] + 1e-6 for m in macros)
    report.check("macros inside the core", placed_inside, "every macro within the core")

    expected = {0: MY, 1: R0, 2: MY, 3: R0}
    wrong = [f"{m.name} {m.orient}" for (lane, bank), m in tables.items() if m.orient != expected[bank]]
    edges = [f"{m.name}" for (lane, bank), m in tables.items()
             if abs((box(m)[3] - core[3]) if lane == 0 else (box(m)[1] - core[1])) > 0.01]
    report.check("table orientation", not wrong, "banks 0 and 2 mirrored (pins east), 1 and 3 not (pins west)" + (f"; wrong: {wrong}" if wrong else ""))
    report.check("table rows", not edges and len(tables) == 8, "copy 0 flush with the north core edge, copy 1 with the south" + (f"; off: {edges}" if edges else ""))
    channels = []
    for lane in (0, 1):
        for left, right in ((0, 1), (2, 3)):
            if (lane, left) in tables and (lane, right) in tables:
                channels.append(box(tables[(lane, right)])[0] - box(tables[(lane, left)])[2])
    report.check("table channels", len(channels) == 4 and min(channels) >= row_min + 2 * halo,
                 f"pin channels {', '.join(f'{value:.2f}' for value in channels)} um, at least {row_min + 2 * halo:.1f}")

    columns = collections.defaultdict(list)
    for macro in buffer:
        columns[round(macro.x, 3)].append(macro)
    west, east = (sorted(columns)[0], sorted(columns)[-1]) if len(columns) == 2 else (None, None)
    buffer_ok = len(columns) == 2 and all(m.orient == R0 for m in columns[west]) and all(m.orient == MY for m in columns[east])
    if buffer_ok:
        low = min(box(m)[1] for m in buffer)
        high = max(box(m)[3] for m in buffer)
        centre = (low + high) / 2
        east_gap = core[2] - max(box(m)[2] for m in buffer)
        buffer_ok = abs(centre - (core[1] + core[3]) / 2) <= 1.0 and row_min <= east_gap <= 40.0
        detail = f"2 x 2, west column R0, east column MY, centre {centre:.2f} um against the core's {(core[1] + core[3]) / 2:.2f}, {east_gap:.2f} um to the east core edge"
    else:
        detail = f"columns {[(x, [m.orient for m in columns[x]]) for x in sorted(columns)]}"
    report.check("buffer block", buffer_ok, detail)

    macro_boxes = [box(m) for m in macros]
    intruders = []
    for cell in cells:
        width, height = sizes[cell.master][:2]
        for left, bottom, right, top in macro_boxes:
            if cell.x < right + halo - 1e-6 and cell.x + width > left - halo + 1e-6 and cell.y < top + halo - 1e-6 and cell.y + height > bottom - halo + 1e-6:
                intruders.append(cell.name)
                break
    report.check("macro halos", not intruders, f"no cell within {halo} um of a macro" + (f"; {len(intruders)} inside, such as {intruders[:3]}" if intruders else ""))
    def rows_between(left, right, bottom, top):
        return [row for row in rows if row[0] >= left - 1e-6 and row[0] + row[2] <= right + 1e-6 and bottom - 1e-6 <= row[1] < top]
    empty = []
    for lane in (0, 1):
        for left, right in ((0, 1), (2, 3)):
            if (lane, left) in tables and (lane, right) in tables:
                low, high = box(tables[(lane, left)]), box(tables[(lane, right)])
                if not rows_between(low[2], high[0], low[1], low[3]):
                    empty.append(f"table {lane} channel {left}-{right}")
    if buffer:
        outer = max(box(m)[2] for m in buffer)
        if not rows_between(outer, core[2], min(box(m)[1] for m in buffer), max(box(m)[3] for m in buffer)):
            empty.append("buffer east channel")
    report.check("channel rows", not empty, "rows in both channels of each table copy and east of the buffer" + (f"; none in {empty}" if empty else ""))
    short = [row for row in rows if row[2] < row_min - 1e-6]
    report.check("short rows", not short, f"no row piece under {row_min} um" + (f"; {len(short)} found" if short else ""))

    # pins by interface
    pins = {}
    for statement in found["PINS"]:
        name = plain(statement.split()[1])
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layers = re.findall(r"LAYER\s+(\w+)", statement)
        pins[name] = (place and (int(place[1]) / units, int(place[2]) / units), layers)

    def edge(place):
        x, y = place
        if abs(x - die[0]) < 0.5:
            return "west"
        if abs(x - die[2]) < 0.5:
            return "east"
        if abs(y - die[3]) < 0.5:
            return "north"
        if abs(y - die[1]) < 0.5:
            return "south"
        return "inside"

    sides = [("mesh_", "west"), ("chan_", "east"), ("ring_", "north"), ("clk_", "south"), ("rst_", "south"), ("scan_", "south")]
    misplaced = []
    for name, (place, layers) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        side = next((side for prefix, side in sides if name.startswith(prefix)), None)
        if side is None or place is None or edge(place) != side:
            misplaced.append(f"{name} {edge(place) if place else 'unplaced'}")
    report.check("pin sides", not misplaced and len(pins) > 2,
                 f"{len(pins) - 2} signal pins: requests west, channel east, ring north, clocks, resets and scan south" + (f"; wrong: {misplaced[:5]}" if misplaced else ""))

    def heights(prefix):
        return [place[1] for name, (place, _) in pins.items() if name.startswith(prefix) and place]
    lane_order = heights("mesh_req1_") and heights("mesh_req0_") and max(heights("mesh_req1_")) < min(heights("mesh_req0_"))
    if buffer:
        low = min(box(m)[1] for m in buffer)
        high = max(box(m)[3] for m in buffer)
        data = heights("chan_rd_") + heights("chan_wd_") + heights("chan_cp_")
        lane_order = lane_order and min(heights("chan_l0_")) > high and max(heights("chan_l1_")) < low and data and low <= min(data) and max(data) <= high
    report.check("pin order", bool(lane_order), "lane 0 north of lane 1 on both edges, read return, write data and copier commands beside the buffer")

    supply_layers = sorted({layer for name in ("VDD", "VSS") for layer in pins.get(name, (None, []))[1]})
    report.check("supply pins", supply_layers == ["M7"], f"supply pin layers {supply_layers}")

    # routing layers
    signal_layers = flow.get("signal_layers", "")
    clock_layers = flow.get("clock_layers", "")
    try:
        bounds = [layer_number(name) for value in (signal_layers, clock_layers) for name in value.split("-")]
        pin_layers = [layer_number(layer) for name, (_, layers) in pins.items() for layer in layers]
        layers_ok = len(bounds) == 4 and min(bounds) >= 1 and max(bounds + pin_layers) <= TOP_LAYER
    except Unreadable:
        layers_ok = False
    report.check("routing layers", layers_ok, f"signals {signal_layers}, clocks {clock_layers}, pins and wires at most M{TOP_LAYER}")

    # scan chains, traced through the nets
    masters = {c.name: c.master for c in components}
    loads = collections.defaultdict(list)
    drivers = {}
    port_net = {}
    for statement in found["NETS"]:
        net = plain(statement.split()[1])
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            inst = plain(inst)
            if inst == "PIN":
                port_net[plain(pin)] = net
            elif pin in ("QN", "Q", "Y", "GCLK", "L", "H"):
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    pin_of = collections.defaultdict(dict)
    for net, members in loads.items():
        for inst, pin in members:
            pin_of[inst][pin] = net
    for net, (inst, pin) in drivers.items():
        pin_of[inst][pin] = net
    port_of_net = {net: port for port, net in port_net.items()}

    def clock_of(inst):
        net = pin_of[inst].get("CLK")
        for _ in range(64):
            if net in port_of_net:
                return port_of_net[net]
            driver = drivers.get(net)
            if driver is None:
                return None
            master = masters[driver[0]]
            net = pin_of[driver[0]].get("CLK" if master.startswith("ICG") else "A")
        return None

    listed = collections.defaultdict(list)
    for line in Path(args.chains).read_text().splitlines():
        words = line.split()
        if len(words) != 2 or not words[0].isdigit():
            raise Unreadable(f"chain listing line: {line!r}")
        listed[int(words[0])].append(plain(words[1]))

    # walk back from scan_out[i] through buffers and inverters, flop by flop, to scan_in[i]
    def source(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return ("port", port_of_net[net]) if net in port_of_net else None
            inst, pin = driver
            if pin == "QN" and masters[inst].startswith("SDFH"):
                return ("flop", inst)
            if not re.match(r"(BUF|HB|INV|CKINV)", masters[inst]):
                return None
            net = pin_of[inst].get("A")
        return None

    traced = {}
    faults = []
    for chain in range(SCAN_CHAINS):
        order = []
        origin = source(port_net.get(f"scan_out[{chain}]"))
        while origin and origin[0] == "flop" and len(order) <= len(components):
            order.append(origin[1])
            origin = source(pin_of[origin[1]].get("SI"))
        if origin != ("port", f"scan_in[{chain}]"):
            faults.append(f"chain {chain} does not reach scan_in[{chain}] ({len(order)} flops back from scan_out)")
        traced[chain] = order[::-1]
    scan_flops = {c.name for c in cells if c.master.startswith("SDFH")}
    in_chains = collections.Counter(name for order in traced.values() for name in order)
    spare = (lambda name: bool(args.spares) and name.startswith(args.spares))
    plain_flops = [c.name for c in cells if re.match(r"DFF[HL]Q", c.master) and not spare(c.name)]
    report.check("chains traced", not faults and len(traced) == SCAN_CHAINS,
                 f"{SCAN_CHAINS} chains from scan_in[i] to scan_out[i]" + (f"; {faults[:3]}" if faults else ""))
    report.check("chain membership", set(in_chains) == scan_flops and max(in_chains.values(), default=0) == 1 and not plain_flops,
                 f"{len(scan_flops)} scan flops, {len(in_chains)} in chains, {len(plain_flops)} flops without scan")
    report.check("chain listing", all(listed[chain] == traced[chain] for chain in range(SCAN_CHAINS)), "the listing follows the stitched order")
    domains = {chain: collections.Counter(clock_of(inst) for inst in order) for chain, order in traced.items()}
    domains_ok = all(set(domains[chain]) == {"clk_ring" if chain == RING_CHAIN else "clk_core"} for chain in range(SCAN_CHAINS))
    report.check("chain clocks", domains_ok, f"chain {RING_CHAIN} on clk_ring, the others on clk_core; found {[dict(domains[c]) for c in (0, RING_CHAIN)]}")
    core_lengths = [len(traced[chain]) for chain in range(SCAN_CHAINS) if chain != RING_CHAIN]
    report.check("chain balance", min(core_lengths) > 0 and max(core_lengths) / min(core_lengths) <= CHAIN_SPREAD,
                 f"core chains of {min(core_lengths)} to {max(core_lengths)} flops")
    ends = [traced[chain][-1] for chain in range(SCAN_CHAINS) if traced[chain] and re.search(r"[./]stage1\$", traced[chain][-1])]
    report.check("chain ends", not ends, "no chain ends on a synchronizer's first stage" + (f"; {ends}" if ends else ""))

    if args.spares:
        check_spares(report, args.spares, cells, rows, flow, args.before_tree)

    print(f"{'FAIL' if report.failed else 'PASS'}: {report.failed} of the floorplan and scan checks failed")
    return 1 if report.failed else 0


def check_spares(report, prefix, cells, rows, flow, before_tree):
    """Spare clusters: their share of the placed cells, each cluster's mix, their reach over the rows, and
    one beside the copier and each lane."""
    placed = [cell for cell in cells if not FILL.match(cell.master) and not cell.master.startswith("TAPCELL")]
    clusters = collections.defaultdict(list)
    for cell in placed:
        if cell.name.startswith(prefix):
            clusters[cell.name[len(prefix):].split("_")[0]].append(cell)
    count = sum(len(members) for members in clusters.values())
    share = count / len(placed)
    detail = f"{count} spare cells in {len(clusters)} clusters, {100 * share:.2f}% of {len(placed)} placed cells"
    if before_tree:
        print(f"NOT JUDGED spare cells: {detail}; the share counts the tree and repair buffers, so only the final DEF is held to it")
    else:
        report.check("spare cells", SPARE_SHARE[0] <= share <= SPARE_SHARE[1], detail)
    short = [key for key, members in clusters.items()
             if not all(any(re.match(kind + r"x", cell.master) for cell in members) for kind in SPARE_MIX)]
    report.check("spare mix", clusters and not short, f"every cluster holds {', '.join(SPARE_MIX)}" + (f"; short: {short[:5]}" if short else ""))

    centres = [(sum(c.x for c in members) / len(members), sum(c.y for c in members) / len(members)) for members in clusters.values()]
    pitch = max(float(flow.get("spare_pitch_x", "nan")), float(flow.get("spare_pitch_y", "nan")))
    farthest = 0.0
    for left, bottom, width in rows:
        for step in range(0, int(width), 5):
            x, y = left + step, bottom
            farthest = max(farthest, min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres) if centres else float("inf"))
    report.check("spare spread", farthest <= SPARE_REACH * pitch,
                 f"every row site within {farthest:.1f} um of a cluster, at most {SPARE_REACH} times the {pitch:.1f} um pitch")

    missing = []
    for unit in ("u_copier", "u_lane0", "u_lane1"):
        members = [cell for cell in placed if re.match(unit + r"[./]", cell.name)]
        if not members:
            missing.append(unit)
            continue
        cx = sum(cell.x for cell in members) / len(members)
        cy = sum(cell.y for cell in members) / len(members)
        cx, cy = min(((min(max(cx, left), left + width), bottom) for left, bottom, width in rows),
                     key=lambda point: (point[0] - cx) ** 2 + (point[1] - cy) ** 2)
        if not centres or min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for x, y in centres) > SPARE_NEAR:
            missing.append(unit)
    report.check("spares by the logic", not missing, f"a cluster within {SPARE_NEAR} um of the row site nearest to the copier's and each lane's centre of cells" + (f"; none by {missing}" if missing else ""))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, ValueError, KeyError, IndexError, StopIteration, TypeError) as error:
        print(f"FAIL: the check could not run: {error!r}")
        sys.exit(1)
