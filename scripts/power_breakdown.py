#!/usr/bin/env python3
"""Power of a sign-off run by unit and by kind, as a reStructuredText simple table."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
# macro pins: the macro views' internal power (nearly all at the clock pin); macro access: the
# command's fixed charge a macro, which the table adds as a column of its own
KINDS = ("clock network", "registers", "combinational", "macro pins")
ACCESS = "macro access"
# the report's figure for each kind holds that kind's leakage too
KIND_FIGURES = {
    "clock network": "clock_power_mw",
    "registers": "sequential_power_mw",
    "combinational": "combinational_power_mw",
}
# the table prints thousandths of a milliwatt
TOLERANCE_MW = 0.0005
PART_TOLERANCE = 1e-5

# units by instance prefix, first match wins; True takes only the macros under the prefix
UNITS = [
    ("u_lane0.u_table macros", ("u_lane0.u_table.",), True),
    ("u_lane0.u_hold", ("u_lane0.u_hold.",), False),
    ("u_lane0, other", ("u_lane0.",), False),
    ("u_lane1.u_table macros", ("u_lane1.u_table.",), True),
    ("u_lane1.u_hold", ("u_lane1.u_hold.",), False),
    ("u_lane1, other", ("u_lane1.",), False),
    ("u_copier.u_buffer macros", ("u_copier.u_buffer.",), True),
    ("u_copier.u_buffer, other", ("u_copier.u_buffer.",), False),
    ("u_copier, other", ("u_copier.",), False),
    ("u_ring", ("u_ring.",), False),
    ("reset synchronizers", ("u_core_reset.", "u_ring_reset."), False),
]
CLOCK_TREE = "clock tree buffers and gates"
SPARES = "spare cells"
OTHER = "everything else"


class Unreadable(Exception):
    pass


def read_report(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no figures ({error})")
    needed = ["power_mw", "leakage_power_mw", "pad_power_mw", "macro_power_mw", *KIND_FIGURES.values()]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Unreadable(f"{path}: figures missing: {', '.join(missing)}")
    return figures


def read_instances(path):
    rows = []
    seen = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Unreadable(f"{path}: columns missing from the header: {', '.join(missing)}")
        where = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Unreadable(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}: "
                                 f"{line[:80]!r}")
            name, cell = fields[where["instance"]], fields[where["cell"]]
            if not name or not cell:
                raise Unreadable(f"{path}:{number}: no instance or cell name")
            if name in seen:
                raise Unreadable(f"{path}:{number}: {name} listed twice")
            seen.add(name)
            values = {}
            for column in COLUMNS[2:]:
                text = fields[where[column]]
                try:
                    values[column] = float(text)
                except ValueError:
                    raise Unreadable(f"{path}:{number}: {column} {text!r} is not a number")
                if not math.isfinite(values[column]):
                    raise Unreadable(f"{path}:{number}: {column} is {text}")
            parts = values["internal_w"] + values["switching_w"] + values["leakage_w"]
            if abs(parts - values["total_w"]) > PART_TOLERANCE * abs(values["total_w"]) + 1e-15:
                raise Unreadable(f"{path}:{number}: total_w {values['total_w']} is not the sum of its parts, {parts}")
            rows.append((name, cell, values))
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def read_groups(path, names):
    """{instance: set of 'clock' and 'sequential'} from the GROUP lines of the power run's clock log."""
    groups = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.startswith("GROUP"):
            continue
        words = line.split()
        if len(words) != 3 or words[1] not in ("clock", "sequential"):
            raise Unreadable(f"{path}:{number}: unread group line {line[:80]!r}")
        if words[2] not in names:
            raise Unreadable(f"{path}:{number}: {words[2]} is not in the instance table")
        groups.setdefault(words[2], set()).add(words[1])
    if not groups:
        raise Unreadable(f"{path}: no GROUP lines")
    return groups


def read_macro_views(folder):
    """{cell: clock pins} of the macro views that the power run wrote beside its table."""
    views = {}
    for path in sorted(Path(folder).glob("macro*.lib")):
        text = path.read_text()
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M))
        for index, start in enumerate(starts):
            body = text[start.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            views[start[1]] = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bclock\s*:\s*true\b", body)
    return views


def kind_of(name, cell, groups, macro_cells):
    if cell in macro_cells:
        return "macro pins"
    found = groups.get(name, ())
    if "clock" in found:
        return "clock network"
    if "sequential" in found:
        return "registers"
    return "combinational"


def unit_of(name, kind):
    for label, prefixes, macros_only in UNITS:
        if name.startswith(prefixes) and (kind == "macro pins") == macros_only:
            return label
    if any(name.startswith(prefixes) for _, prefixes, _ in UNITS):
        return OTHER
    if kind == "clock network":
        return CLOCK_TREE
    if name.startswith("spare_"):
        return SPARES
    return OTHER


def table(rows, header):
    cells = [header] + [[row[0]] + [f"{value:.3f}" for value in row[1:]] for row in rows]
    widths = [max(len(line[i]) for line in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(fields):
        first = fields[0].ljust(widths[0])
        return "  ".join([first] + [field.rjust(width) for field, width in zip(fields[1:], widths[1:])])

    return "\n".join([rule, line(cells[0]), rule, *(line(fields) for fields in cells[1:]), rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's output folder, e.g. build/signoff/cre_900.power")
    parser.add_argument("--macro-mw", type=float, help="the configuration's fixed charge of a macro, checked if given")
    args = parser.parse_args()
    run = Path(args.run)

    figures = read_report(run / "report.json")
    if figures["pad_power_mw"] != 0.0:
        raise Unreadable(f"pad power of {figures['pad_power_mw']} mW, which this breakdown does not place")
    instances = read_instances(run / "power" / "instances.tsv")
    groups = read_groups(run / "power" / "clocks.log", {name for name, _, _ in instances})
    macro_cells = set(read_macro_views(run / "power"))

    # sums in mW
    labels = [label for label, _, _ in UNITS] + [CLOCK_TREE, SPARES, OTHER]
    sums = {label: dict.fromkeys(KINDS + (ACCESS, "leakage"), 0.0) for label in labels}
    by_kind = dict.fromkeys(KINDS, 0.0)
    macros = []
    macro_types = set()
    for name, cell, values in instances:
        kind = kind_of(name, cell, groups, macro_cells)
        unit = unit_of(name, kind)
        dynamic = (values["internal_w"] + values["switching_w"]) * 1e3
        sums[unit][kind] += dynamic
        sums[unit]["leakage"] += values["leakage_w"] * 1e3
        by_kind[kind] += values["total_w"] * 1e3
        if kind == "macro pins":
            macros.append(unit)
            macro_types.add(cell)

    # the command adds a fixed charge to each macro instance beyond its Liberty power
    charge = figures["macro_power_mw"] - by_kind["macro pins"]
    if len(macro_types) > 1:
        raise Unreadable(f"macros of {len(macro_types)} kinds, whose fixed charges the report does not separate")
    if macros:
        for unit in macros:
            sums[unit][ACCESS] += charge / len(macros)
    elif abs(charge) > TOLERANCE_MW:
        raise Unreadable(f"macro_power_mw is {figures['macro_power_mw']:.3f} mW with no macro in the table "
                         f"(macro views: {', '.join(sorted(macro_cells)) or 'none'})")
    if charge < -TOLERANCE_MW:
        raise Unreadable(f"the macros' Liberty power exceeds macro_power_mw by {-charge:.3f} mW")

    rows = []
    for label in labels:
        values = [sums[label][kind] for kind in KINDS + (ACCESS, "leakage")]
        rows.append([label, *values, sum(values)])
    totals = [sum(row[column] for row in rows) for column in range(1, len(rows[0]))]
    rows.append(["total", *totals])
    print(table(rows, ["unit", *KINDS, ACCESS, "leakage", "total"]))
    print()
    if macros:
        print(f"Macro access is the command's fixed charge of {charge / len(macros):.3f} mW on each of "
              f"{len(macros)} instances, macro_power_mw less their Liberty power; macro pins is the Liberty "
              f"views' dynamic power of the macros.")

    # agreement with the report
    failures = []
    total = totals[-1]
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        failures.append(f"total {total:.4f} mW against power_mw {figures['power_mw']:.4f} mW")
    leakage = sum(row[len(KINDS) + 2] for row in rows[:-1])
    if abs(leakage - figures["leakage_power_mw"]) > TOLERANCE_MW:
        failures.append(f"leakage {leakage:.4f} mW against leakage_power_mw {figures['leakage_power_mw']:.4f} mW")
    for kind, figure in KIND_FIGURES.items():
        if abs(by_kind[kind] - figures[figure]) > TOLERANCE_MW:
            failures.append(f"{kind} {by_kind[kind]:.4f} mW with leakage against {figure} {figures[figure]:.4f} mW")
    if args.macro_mw is not None and abs(charge - args.macro_mw * len(macros)) > TOLERANCE_MW:
        failures.append(f"fixed macro charge {charge:.4f} mW against {len(macros)} x {args.macro_mw} mW")
    if failures:
        print(f"power_breakdown: FAIL: {'; '.join(failures)}")
        return 1
    print(f"Total {total:.3f} mW, the report's power_mw {figures['power_mw']:.3f} mW; "
          f"clock, register, combinational and leakage power agree with their figures.")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"power_breakdown: FAIL: {error}")
        sys.exit(1)
