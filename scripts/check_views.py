#!/usr/bin/env python3
"""The hand-off views hold what controller integration reads from them."""

import argparse
import functools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as verilog  # noqa: E402

TOP = "cre"
MACRO = "fakeram_256x64"
MACROS = 12
WITHDRAWN = "fakeram7_256x256"
SUPPLIES = {"VDD", "VSS"}
SUPPLY_LAYER = "M7"
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}

# die edge of each interface, by name prefix
EDGES = [("mesh_", "west"), ("chan_", "east"), ("ring_", "north"), ("clk_", "south"), ("rst_", "south"), ("scan_", "south")]

# clock, period and the neighbour's budget (ps) of the clocked ports
PERIODS = {"clk_core": 1250.0, "clk_ring": 10000.0}
BUDGETS = [("mesh_", "clk_core", 560.0), ("chan_", "clk_core", 500.0), ("ring_", "clk_ring", 4000.0)]

CORNERS = {"slow": (0.63, 100.0), "fast": (0.77, 0.0)}
MODES = {
    "func": ({"clk_core": 1250.0, "clk_ring": 10000.0}, "0"),
    "shift": ({"clk_core": 10000.0, "clk_ring": 10000.0}, "1"),
}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.failed += not ok


def listed(names, count=5):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def read_text(path):
    text = Path(path).read_text()
    if not text.strip():
        raise Unreadable(f"{path} is empty")
    return text


# DEF: die and pins

def read_def(path):
    units = die = None
    pins = {}
    statement = ""
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    name = re.match(r"\s*-\s+(\S+)", statement)
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
                    use = re.search(r"\+\s+USE\s+(\w+)", statement)
                    if not (name and direction):
                        raise Unreadable(f"{path}: pin statement {statement.strip()[:80]!r}")
                    pins[name[1].replace("\\", "")] = (direction[1], use[1] if use else "SIGNAL")
                    statement = ""
    if units is None or die is None or len(die) != 4 or not pins:
        raise Unreadable(f"{path}: no units, die area or pins")
    return [value / units for value in die], pins


# LEF abstract

def read_lef(path):
    text = read_text(path)
    macro = re.search(rf"^MACRO\s+{TOP}\b(.*?)^END\s+{TOP}\b", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"{path}: no MACRO {TOP}")
    body = macro[1]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin)
        use = re.search(r"USE\s+(\w+)\s*;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    raise Unreadable(f"{path}: pin {name} line {line.strip()!r}")
                shapes.append((layer, *map(float, words[1:])))
        if not direction or not shapes:
            raise Unreadable(f"{path}: pin {name} has no direction or no shape")
        pins[name] = (direction[1], use[1] if use else "SIGNAL", shapes)
    if not pins:
        raise Unreadable(f"{path}: no pins")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = set()
    if obstruction:
        layer = None
        for line in obstruction[1].splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                blocked.add(layer)
    return (float(size[1]), float(size[2])), pins, obstruction is not None, blocked


def edge_of(shapes, width, height):
    left = min(shape[1] for shape in shapes)
    bottom = min(shape[2] for shape in shapes)
    right = max(shape[3] for shape in shapes)
    top = max(shape[4] for shape in shapes)
    touched = [side for side, on in (("west", left <= 1e-3), ("east", right >= width - 1e-3),
                                     ("south", bottom <= 1e-3), ("north", top >= height - 1e-3)) if on]
    return touched[0] if len(touched) == 1 else "+".join(touched) or "inside"


def planned_edge(name):
    return next((side for prefix, side in EDGES if name.startswith(prefix)), None)


def check_lef(report, lef_path, def_path, ports):
    die, def_pins = read_def(def_path)
    (width, height), pins, has_obstruction, blocked = read_lef(lef_path)

    die_size = (die[2] - die[0], die[3] - die[1])
    report.check("lef size", abs(width - die_size[0]) < 1e-3 and abs(height - die_size[1]) < 1e-3 and die[:2] == [0.0, 0.0],
                 f"SIZE {width} by {height} um, DEF die {die_size[0]:.3f} by {die_size[1]:.3f} um")

    signals = {name: direction for name, (direction, use) in def_pins.items() if use == "SIGNAL"}
    lef_signals = {name: pin[0] for name, pin in pins.items() if pin[1] == "SIGNAL"}
    missing = set(signals) - set(lef_signals)
    extra = set(lef_signals) - set(signals)
    turned = {name for name in set(signals) & set(lef_signals) if signals[name] != lef_signals[name]}
    report.check("lef pins", not (missing or extra or turned) and set(lef_signals) == set(ports),
                 f"{len(lef_signals)} signal pins, {len(signals)} in the DEF, {len(ports)} netlist ports"
                 + (f"; not in the LEF: {listed(missing)}" if missing else "")
                 + (f"; not in the DEF: {listed(extra)}" if extra else "")
                 + (f"; other direction: {listed(turned)}" if turned else "")
                 + (f"; unlike the netlist: {listed(set(lef_signals) ^ set(ports))}" if set(lef_signals) != set(ports) else ""))

    off_layers = {name for name, (_, use, shapes) in pins.items() if use == "SIGNAL" and {shape[0] for shape in shapes} - SIGNAL_LAYERS}
    supplies = {name: {shape[0] for shape in shapes} for name, (_, use, shapes) in pins.items() if use in ("POWER", "GROUND")}
    report.check("lef layers", not off_layers and set(supplies) == SUPPLIES and all(layers == {SUPPLY_LAYER} for layers in supplies.values()),
                 f"signal pins on M1 to M7, supply pins {', '.join(f'{name} on {sorted(layers)}' for name, layers in sorted(supplies.items()))}"
                 + (f"; signal pins on other layers: {listed(off_layers)}" if off_layers else ""))

    misplaced = []
    for name, (_, use, shapes) in pins.items():
        if use != "SIGNAL":
            continue
        found = edge_of(shapes, width, height)
        if found != planned_edge(name):
            misplaced.append(f"{name} {found}, planned {planned_edge(name) or 'nowhere'}")
    report.check("lef edges", not misplaced,
                 "mesh west, channel east, ring north, clocks, resets and scan south" + (f"; wrong: {listed(misplaced)}" if misplaced else ""))

    unblocked = SIGNAL_LAYERS - blocked
    report.check("lef obstructions", has_obstruction and not unblocked,
                 f"OBS on {', '.join(sorted(blocked & SIGNAL_LAYERS)) or 'no routing layer'}" if has_obstruction else "no OBS")


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|\\\s*\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def first(self, kind, name=None):
        return next((group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])), None)


def tokens(text, path):
    found = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise Unreadable(f"{path}: unreadable text at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        found.append(token)
    if position != len(text):
        raise Unreadable(f"{path}: unreadable text at character {position}")
    return found


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    words = tokens(read_text(path), path)
    root = Group("root", [])
    stack = [root]
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(words) or words[index] != token:
            raise Unreadable(f"{path}: expected '{token}' at token {index}, found {words[index] if index < len(words) else 'the end'!r}")
        index += 1

    while index < len(words):
        word = words[index]
        if word == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}: unbalanced '}}' at token {index}")
            stack.pop()
            index += 1
            continue
        name = word
        index += 1
        if index < len(words) and words[index] == ":":
            index += 1
            value = []
            while index < len(words) and words[index] != ";":
                value.append(unquote(words[index]))
                index += 1
            expect(";")
            stack[-1].attributes[name] = " ".join(value)
        elif index < len(words) and words[index] == "(":
            index += 1
            args = []
            while index < len(words) and words[index] != ")":
                if words[index] != ",":
                    args.append(unquote(words[index]))
                index += 1
            expect(")")
            if index < len(words) and words[index] == "{":
                index += 1
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                if index < len(words) and words[index] == ";":
                    index += 1
                stack[-1].attributes.setdefault(name, []).append(args)
        else:
            raise Unreadable(f"{path}: statement '{name}' at token {index} is neither an attribute nor a group")
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups left open")
    library = root.first("library")
    if library is None:
        raise Unreadable(f"{path}: no library group")
    return library


def picoseconds(unit, path):
    match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(ps|ns|us)", unit or "")
    if not match:
        raise Unreadable(f"{path}: time_unit {unit!r}")
    return float(match[1]) * {"ps": 1.0, "ns": 1e3, "us": 1e6}[match[2]]


def numbers(text, path):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        raise Unreadable(f"{path}: numbers {text[:40]!r}")


class Table:
    """One timing table, with the transition of the clock along one axis where it has one."""

    def __init__(self, group, templates, path):
        self.rows = [numbers(row, path) for rows in group.attributes.get("values", []) for row in rows]
        if not self.rows or any(len(row) != len(self.rows[0]) for row in self.rows):
            raise Unreadable(f"{path}: table {group.kind} without values or with rows of unequal length")
        template = templates.get(group.args[0] if group.args else "scalar")
        if template is None and group.args[:1] != ["scalar"]:
            raise Unreadable(f"{path}: no template {group.args[0]}")
        self.axes = {}
        for number in (1, 2):
            variable = template and template.attributes.get(f"variable_{number}")
            index = group.attributes.get(f"index_{number}") or (template and template.attributes.get(f"index_{number}"))
            if variable and index:
                self.axes[variable] = (number, numbers(index[0][0], path))

    def worst(self):
        return max(max(row) for row in self.rows)

    def worst_with(self, variable, offset):
        """Worst value with offset(transition) added, at the transition of each entry along that axis."""
        if variable not in self.axes:
            return self.worst() + offset(None)
        number, index = self.axes[variable]
        found = None
        for row_number, row in enumerate(self.rows):
            for column, value in enumerate(row):
                position = row_number if number == 1 and len(self.rows) > 1 else column
                if position >= len(index):
                    raise Unreadable(f"table of {len(self.rows)} rows by {len(row)} has {len(index)} points on {variable}")
                shifted = value + offset(index[position])
                found = shifted if found is None else max(found, shifted)
        return found


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    for low in range(len(points) - 1):
        if x <= points[low + 1] or low == len(points) - 2:
            high = low + 1
            return values[low] + (values[high] - values[low]) * (x - points[low]) / (points[high] - points[low])


@functools.lru_cache(maxsize=None)
def liberty_view(path):
    """Pins, supplies, the tables of each (pin, timing type, clock), the time unit in ps and the nominal conditions."""
    library = read_liberty(path)
    scale = picoseconds(library.attributes.get("time_unit"), path)
    templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template" and group.args}
    cell = library.first("cell", TOP)
    if cell is None:
        raise Unreadable(f"{path}: no cell {TOP}")
    pins = {}
    arcs = {}
    members = [group for group in cell.groups if group.kind == "pin"]
    members += [pin for bus in cell.groups if bus.kind == "bus" for pin in bus.groups if pin.kind == "pin"]
    for pin in members:
        name = pin.args[0]
        pins[name] = pin.attributes.get("direction")
        for timing in (group for group in pin.groups if group.kind == "timing"):
            key = (name, timing.attributes.get("timing_type"), timing.attributes.get("related_pin"))
            kinds = ("cell_rise",) if "clock_tree_path" in (key[1] or "") else ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")
            tables = [Table(group, templates, path) for group in timing.groups if group.kind in kinds]
            if tables:
                arcs.setdefault(key, []).extend(tables)
    if not pins or not arcs:
        raise Unreadable(f"{path}: cell {TOP} has no pins or no timing arcs")
    supplies = {group.args[0] for group in cell.groups if group.kind == "pg_pin"}
    try:
        conditions = (float(library.attributes["nom_voltage"]), float(library.attributes["nom_temperature"]))
    except (KeyError, ValueError):
        raise Unreadable(f"{path}: no nominal voltage or temperature")
    return pins, supplies, arcs, scale, conditions


def insertion(arcs, clock, side, path):
    """The rising clock's delay from its port to the registers, min or max, as a function of its transition."""
    tables = arcs.get((clock, f"{side}_clock_tree_path", None))
    if not tables or "input_net_transition" not in tables[0].axes:
        raise Unreadable(f"{path}: no {side}_clock_tree_path table at {clock}")
    _, points = tables[0].axes["input_net_transition"]
    values = [row[0] for row in tables[0].rows] if len(tables[0].rows) > 1 else tables[0].rows[0]

    def delay(transition):
        if transition is None:
            return min(values) if side == "min" else max(values)
        return interpolate(points, values, transition)
    return delay


def budget_of(name):
    return next(((clock, budget) for prefix, clock, budget in BUDGETS if name.startswith(prefix)), None)


def check_liberty(report, corner, path, ports, slow_path):
    pins, supplies, arcs, scale, conditions = liberty_view(path)
    name = f"liberty {corner}"

    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    turned = {pin for pin in set(pins) & set(ports) if pins[pin] != ports[pin].lower()}
    report.check(f"{name} pins", not (missing or extra or turned) and supplies == SUPPLIES,
                 f"cell {TOP}, {len(pins)} pins for {len(ports)} ports, supplies {sorted(supplies)}"
                 + (f"; missing: {listed(missing)}" if missing else "") + (f"; not ports: {listed(extra)}" if extra else "")
                 + (f"; other direction: {listed(turned)}" if turned else ""))

    voltage, temperature = CORNERS[corner]
    report.check(f"{name} conditions", abs(conditions[0] - voltage) < 1e-6 and abs(conditions[1] - temperature) < 1e-6,
                 f"{conditions[0]} V, {conditions[1]} C, expected {voltage} V, {temperature} C")

    clocked = {port: budget_of(port) for port in ports if budget_of(port)}
    inputs = {port: clock for port, (clock, _) in clocked.items() if ports[port] == "INPUT"}
    outputs = {port: clock for port, (clock, _) in clocked.items() if ports[port] == "OUTPUT"}
    no_setup = {port for port, clock in inputs.items() if (port, "setup_rising", clock) not in arcs}
    no_delay = {port for port, clock in outputs.items() if (port, "rising_edge", clock) not in arcs}
    report.check(f"{name} arcs", inputs and outputs and not (no_setup or no_delay),
                 f"setup at {len(inputs)} clocked inputs, clock to output at {len(outputs)} clocked outputs"
                 + (f"; no setup: {listed(no_setup)}" if no_setup else "") + (f"; no delay: {listed(no_delay)}" if no_delay else ""))

    if corner == "slow":
        # the arcs count from the clock port, the budgets from the registers' mean arrival, which the top lines up
        # with its own registers; each entry is moved by the insertion delay at its clock transition, the least
        # one for outputs and the greatest for inputs
        early = {clock: insertion(arcs, clock, "min", path) for clock in PERIODS}
        late = {clock: insertion(arcs, clock, "max", path) for clock in PERIODS}
        over = []
        worst = {}
        for port, (clock, budget) in clocked.items():
            if ports[port] == "INPUT":
                tables = arcs.get((port, "setup_rising", clock), [])
                value = max((table.worst_with("related_pin_transition", late[clock]) for table in tables), default=None)
            else:
                tables = arcs.get((port, "rising_edge", clock), [])
                value = max((table.worst_with("input_net_transition", lambda transition: -early[clock](transition)) for table in tables), default=None)
            if value is None:
                continue
            value *= scale
            raw = max(table.worst() for table in tables) * scale
            limit = PERIODS[clock] - budget
            group = next(prefix for prefix, _, _ in BUDGETS if port.startswith(prefix)) + ports[port].lower()
            worst[group] = max(worst.get(group, (value, raw, limit)), (value, raw, limit))
            if value > limit + 1e-6:
                over.append(f"{port} {value:.1f} ps over {limit:.0f}")
        report.check(f"{name} budgets", not over and worst,
                     "worst from the registers' clock (from the port) against the limit: "
                     + ", ".join(f"{group} {value:.1f} ({raw:.1f}) of {limit:.0f} ps" for group, (value, raw, limit) in sorted(worst.items()))
                     + (f"; over: {listed(over)}" if over else ""))
    else:
        _, _, slow_arcs, slow_scale, _ = liberty_view(slow_path)
        only_slow = {" ".join(str(part) for part in key) for key in set(slow_arcs) - set(arcs)}
        only_fast = {" ".join(str(part) for part in key) for key in set(arcs) - set(slow_arcs)}
        report.check(f"{name} arcs as slow", not (only_slow or only_fast),
                     f"{len(arcs)} arcs, {len(slow_arcs)} in the slow view"
                     + (f"; only slow: {listed(only_slow)}" if only_slow else "") + (f"; only fast: {listed(only_fast)}" if only_fast else ""))

        slower = []
        highest = None
        for port, clock in outputs.items():
            key = (port, "rising_edge", clock)
            if key not in arcs or key not in slow_arcs:
                continue
            fast = max(table.worst() for table in arcs[key]) * scale
            slow = max(table.worst() for table in slow_arcs[key]) * slow_scale
            highest = fast / slow if highest is None else max(highest, fast / slow)
            if fast >= slow:
                slower.append(f"{port} {fast:.1f} ps against {slow:.1f}")
        report.check(f"{name} below slow", highest is not None and not slower,
                     f"clock to output at most {highest or 0:.2f} of the slow view's" + (f"; not faster: {listed(slower)}" if slower else ""))


# netlist, constraints and stream

def netlist_ports(path):
    try:
        design = verilog.read(path, TOP)
    except SystemExit as error:
        raise Unreadable(str(error))
    ports = {}
    for direction in ("input", "output", "inout"):
        for bit in verilog.port_bits(design, direction):
            ports[bit] = direction.upper()
    if not ports or not design.instances:
        raise Unreadable(f"{path}: no ports or no instances in {TOP}")
    return design, ports


def check_netlist(report, path, design):
    macros = [instance.name for instance in design.instances if instance.cell == MACRO]
    withdrawn = [line.strip()[:60] for line in Path(path).read_text().splitlines() if WITHDRAWN in line]
    report.check("netlist macros", len(macros) == MACROS and not withdrawn,
                 f"{len(macros)} {MACRO}, {len(withdrawn)} lines naming {WITHDRAWN}" + (f": {withdrawn[0]}" if withdrawn else ""))


def check_sdc(report, mode, path):
    periods, scan_value = MODES[mode]
    name = f"sdc {mode}"
    if not Path(path).is_file():
        report.check(name, False, f"{path} is missing")
        return
    text = read_text(path)
    clocks = {}
    for line in re.findall(r"^\s*create_clock\b.*$", text, re.M):
        clock = re.search(r"-name\s+\{?(\w+)\}?", line)
        period = re.search(r"-period\s+([\d.]+)", line)
        if not (clock and period):
            raise Unreadable(f"{path}: clock line {line.strip()[:80]!r}")
        clocks[clock[1]] = float(period[1])
    cases = re.findall(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?scan_en\}?\]", text, re.M)
    outside = re.findall(r"^\s*(source\b.*|.*\bat_mean_arrival\b.*)$", text, re.M)
    report.check(name, clocks == periods and cases == [scan_value] and not outside,
                 f"clocks {', '.join(f'{clock} {period:g} ps' for clock, period in sorted(clocks.items())) or 'none'}"
                 f" (expected {', '.join(f'{clock} {period:g}' for clock, period in sorted(periods.items()))}),"
                 f" scan_en held at {', '.join(cases) or 'nothing'} (expected {scan_value})"
                 + (f"; reads outside the file: {outside[0].strip()[:60]}" if outside else ""))


def check_gds(report, path):
    try:
        import klayout.db as db
    except ImportError as error:
        raise Unreadable(f"no klayout module in {sys.executable}: {error}")
    if Path(path).stat().st_size == 0:
        raise Unreadable(f"{path} is empty")
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.cell(TOP)
    macro = layout.cell(MACRO)
    placed = 0
    if top is not None and macro is not None:
        iterator = db.RecursiveInstanceIterator(layout, top)
        iterator.targets = [macro.cell_index()]
        for _ in iterator.each():
            placed += 1
    shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes()) if top else 0
    empty = {cell.name for cell in layout.each_cell() if cell.is_empty()}
    report.check("gds", tops == [TOP] and shapes > 0 and placed == MACROS and empty == {MACRO},
                 f"top cells {tops}, {shapes} shapes in {TOP}, {placed} {MACRO} placed, empty cells {sorted(empty) or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die and the pins")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib-slow", required=True)
    parser.add_argument("--lib-fast", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", nargs=2, action="append", metavar=("MODE", "FILE"), required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--core-period-ps", type=float, default=1250.0,
                        help="clk_core's functional period; the core port budgets keep their share of 1250 ps")
    args = parser.parse_args()
    if args.core_period_ps != 1250.0:
        share = args.core_period_ps / 1250.0
        PERIODS["clk_core"] = args.core_period_ps
        MODES["func"][0]["clk_core"] = args.core_period_ps
        BUDGETS[:] = [(prefix, clock, round(budget * share) if clock == "clk_core" else budget)
                      for prefix, clock, budget in BUDGETS]

    report = Report()

    def run(name, step, *arguments):
        try:
            step(report, *arguments)
        except (Unreadable, OSError, ValueError, KeyError, IndexError, RuntimeError) as error:
            report.check(name, False, f"could not be read: {error}")

    design = ports = None
    try:
        design, ports = netlist_ports(args.netlist)
    except (Unreadable, OSError) as error:
        report.check("netlist", False, f"could not be read: {error}")

    if ports:
        run("lef", check_lef, args.lef, args.def_file, ports)
        run("liberty slow", check_liberty, "slow", args.lib_slow, ports, args.lib_slow)
        run("liberty fast", check_liberty, "fast", args.lib_fast, ports, args.lib_slow)
        run("netlist", check_netlist, args.netlist, design)
    modes = dict(args.sdc)
    for mode in MODES:
        if mode in modes:
            run(f"sdc {mode}", check_sdc, mode, modes[mode])
        else:
            report.check(f"sdc {mode}", False, "no file given")
    run("gds", check_gds, args.gds)

    if report.failed:
        print(f"check_views: {report.failed} checks failed")
        return 1
    print("check_views: every view as integration expects")
    return 0


if __name__ == "__main__":
    sys.exit(main())
