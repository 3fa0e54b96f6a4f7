#!/usr/bin/env python3
"""Summarize a routing heat map of a placed layout, outside the macros.

Reads the heat map's table (a header, then x0, y0, x1, y1 in um and usage in percent for each
gcell) and the macros' boxes (name x0 y0 x1 y1 in um), both written by flow/congestion.tcl. A
macro's own routing blockage shows as full gcells over it, so gcells whose centre lies inside a
macro are left out of the figures. Prints the worst gcell and the number of gcells above each
level. A missing file, an unreadable row, no macro or no gcell left is an error, never a zero.
"""

import argparse
import sys

HEADER = ["x0", "y0", "x1", "y1", "value (%)"]
LEVELS = (80.0, 90.0, 100.0)


class Unreadable(Exception):
    pass


def read_macros(path):
    boxes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 5:
                raise Unreadable(f"{path}:{number}: not a macro box: {line.strip()!r}")
            try:
                boxes[words[0]] = tuple(float(word) for word in words[1:])
            except ValueError:
                raise Unreadable(f"{path}:{number}: not a macro box: {line.strip()!r}") from None
    if not boxes:
        raise Unreadable(f"{path}: no macro")
    return boxes


def read_map(path):
    cells = []
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header != HEADER:
            raise Unreadable(f"{path}: header {header}, not {HEADER}")
        for number, line in enumerate(handle, 2):
            words = line.strip().split(",")
            try:
                if len(words) != 5:
                    raise ValueError
                cells.append(tuple(float(word) for word in words))
            except ValueError:
                raise Unreadable(f"{path}:{number}: not a gcell: {line.strip()!r}") from None
    if not cells:
        raise Unreadable(f"{path}: no gcell")
    return cells


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--map", required=True, help="heat map table")
    parser.add_argument("--macros", required=True, help="macro boxes")
    parser.add_argument("--name", default="layout", help="name for the printed lines")
    args = parser.parse_args()
    try:
        boxes = read_macros(args.macros)
        cells = read_map(args.map)
    except (OSError, Unreadable) as error:
        print(f"congestion: FAIL {error}")
        return 1

    open_cells = []
    for x0, y0, x1, y1, value in cells:
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        if not any(inside(*centre, box) for box in boxes.values()):
            open_cells.append((value, x0, y0, x1, y1))
    if not open_cells:
        print("congestion: FAIL every gcell lies inside a macro")
        return 1

    worst = max(open_cells)
    area = sum((x1 - x0) * (y1 - y0) for _, x0, y0, x1, y1 in open_cells)
    mean = sum(value * (x1 - x0) * (y1 - y0) for value, x0, y0, x1, y1 in open_cells) / area
    print(f"congestion {args.name}: {len(open_cells)} of {len(cells)} gcells outside the "
          f"{len(boxes)} macros, area-weighted mean usage {mean:.1f}%")
    print(f"congestion {args.name}: worst gcell {worst[0]:.1f}% at ({worst[1]:.2f}, {worst[2]:.2f}) to "
          f"({worst[3]:.2f}, {worst[4]:.2f}) um")
    for level in LEVELS:
        count = sum(1 for cell in open_cells if cell[0] > level)
        print(f"congestion {args.name}: {count} gcells above {level:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
