#!/usr/bin/env python3
"""Fails when the withdrawn macro appears in a netlist or a GDS."""

import argparse
import struct
import sys

WITHDRAWN = "fakeram7_256x256"
STRNAME = 0x0606
SNAME = 0x1206


def gds_names(path):
    names = set()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        if kind in (STRNAME, SNAME):
            names.add(data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace"))
        position += length
    if position != len(data) and data[position:].strip(b"\0"):
        raise ValueError(f"{path}: records end at byte {position} of {len(data)}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, action="append")
    parser.add_argument("--gds", required=True)
    arguments = parser.parse_args()

    found = []
    for netlist in arguments.netlist:
        with open(netlist) as stream:
            if WITHDRAWN in stream.read():
                found.append(netlist)
    names = gds_names(arguments.gds)
    if not names:
        raise ValueError(f"{arguments.gds}: no cell names read")
    if any(WITHDRAWN in name for name in names):
        found.append(arguments.gds)

    if found:
        print(f"FAIL withdrawn macro {WITHDRAWN} in: {', '.join(found)}")
        return 1
    print(f"PASS no {WITHDRAWN} in {len(arguments.netlist)} netlists or the GDS ({len(names)} cell names)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL: the check could not run: {error}")
        sys.exit(1)
