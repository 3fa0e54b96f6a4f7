#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into inner wires.

The equivalence check compares the layout with the RTL in functional mode, where
the scan outputs carry nothing, so they leave both designs.  Physical cells
without a logic view (taps, fill) can be left out too.
"""

import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--drop-cell", action="append", default=[])
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in args.port]
    if len(names) - len(kept) != len(args.port):
        sys.exit(f"drop_ports: {args.netlist} lacks some of {', '.join(args.port)} in its port list")
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")
    dropped = 0
    if args.drop_cell:
        statements = body.split(";")
        for index, statement in enumerate(statements):
            words = statement.split()
            if words and any(fnmatch.fnmatchcase(words[0], pattern) for pattern in args.drop_cell):
                if re.search(r"\.\w+\s*\(\s*[^\s)]", statement):
                    sys.exit(f"drop_ports: {words[1]} of {words[0]} has connections, so it is no physical-only cell")
                statements[index] = ""
                dropped += 1
        body = ";".join(statements)
        body = re.sub(r";(\s*;)+", ";", body)
        print(f"drop_ports: left out {dropped} physical cells")
    ports = ",\n    ".join(kept)
    out = text[:header.start()] + f"module {args.top}(\n    {ports});" + body + text[body_end:]
    with open(args.out, "w") as handle:
        handle.write(out)


if __name__ == "__main__":
    main()
