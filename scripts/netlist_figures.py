#!/usr/bin/env python3
"""Cell count, area and threshold-voltage mix of a flat gate netlist."""

import argparse
import gzip
import json
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SPARE_PREFIXES = ("BUF", "HB", "TIE")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{(.*?)^\s*area\s*:\s*([\d.eE+-]+)", text, re.M | re.S):
            areas.setdefault(match.group(1), float(match.group(3)))
    return areas


def instances(path, top):
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"netlist_figures: no module {top} in {path}")
    header_end = text.find(";", start.end()) + 1
    body = text[header_end:text.find("endmodule", header_end)]
    body = re.sub(r"/\*.*?\*/|//[^\n]*", "", body, flags=re.S)
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    found = Counter()
    for statement in body.split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] not in keywords and "(" in statement:
            found[words[0]] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--json")
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    cells = instances(args.netlist, args.top)
    unknown = sorted(name for name in cells if name not in areas)
    if unknown:
        sys.exit(f"netlist_figures: no Liberty area for {', '.join(unknown[:5])}")

    flavour_count = Counter()
    macros = Counter()
    logic = 0
    registers = 0
    for name, count in cells.items():
        suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if not suffix:
            macros[name] += count
            continue
        flavour_count[FLAVOURS[suffix.group(1)]] += count
        if not name.startswith(SPARE_PREFIXES):
            logic += count
        if name.startswith(("DFF", "SDF", "ASYNC")):
            registers += count
    standard = sum(flavour_count.values())
    figures = {
        "cells": standard,
        "logic_cells": logic,
        "registers": registers,
        "macros": dict(macros),
        "area_um2": round(sum(areas[name] * count for name, count in cells.items()), 1),
        "cell_area_um2": round(sum(areas[name] * count for name, count in cells.items() if name not in macros), 1),
        "flavours": dict(flavour_count),
        "slvt_pct": round(100.0 * flavour_count["SLVT"] / standard, 2) if standard else 0.0,
    }
    for key, value in figures.items():
        print(f"{key:14} {value}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=2)


if __name__ == "__main__":
    main()
