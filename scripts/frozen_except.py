#!/usr/bin/env python3
"""The [frozen] except list of an ECO configuration: the released cells that the ECO removed or resized.

With --write the list in the configuration is renewed from the ECO's change report; without it the
script fails when the committed list differs from the report, so a changed ECO cannot pass unnoticed.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True, help="the ECO stage's change report")
    parser.add_argument("--config", required=True)
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()

    names = []
    for line in Path(args.changes).read_text().splitlines():
        words = line.split()
        if words and words[0] in ("removed", "resized"):
            names.append(words[1])
        elif words and words[0] == "moved":
            sys.exit(f"frozen_except: the ECO moved the released cell {words[1]}")
    if not names:
        sys.exit("frozen_except: the change report lists no removed or resized cell")
    listed = "except = [" + ", ".join(f'"{name}"' for name in sorted(names)) + "]"

    text = Path(args.config).read_text()
    pattern = re.compile(r"^except = \[.*\]$", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"frozen_except: {args.config} has {len(found)} except lines, expected one")
    if args.write:
        Path(args.config).write_text(pattern.sub(lambda match: listed, text))
        print(f"frozen_except: {len(names)} cells written to {args.config}")
    elif found[0] != listed:
        sys.exit(f"frozen_except: the except list of {args.config} differs from the ECO's {len(names)} removed and "
                 f"resized cells; renew it with --write")
    else:
        print(f"frozen_except: {args.config} lists the {len(names)} removed and resized cells")


if __name__ == "__main__":
    main()
