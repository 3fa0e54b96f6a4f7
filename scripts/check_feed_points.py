#!/usr/bin/env python3
"""The feed points in the sign-off configuration equal those that the final layout writes.

With --write, the configuration's point lists are replaced by the layout's.
"""

import argparse
import re
import sys
import tomllib


def points(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    return {net: sorted(tuple(point) for point in found) for net, found in sources.items()}


def written(net, found):
    rows = [", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in found[start:start + 5]) for start in range(0, len(found), 5)]
    return f"sources.{net} = [\n" + "".join(f"  {row},\n" for row in rows) + "]\n"


parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("built")
parser.add_argument("--write", action="store_true")
args = parser.parse_args()

config, built = points(args.config), points(args.built)
if not built:
    sys.exit(f"check_feed_points: no feed points in {args.built}")
if args.write:
    text = open(args.config).read()
    for net, found in built.items():
        text, count = re.subn(rf"^sources\.{net} = \[\n.*?^\]\n", lambda match: written(net, found), text, count=1, flags=re.M | re.S)
        if count != 1:
            sys.exit(f"check_feed_points: {args.config} has no list sources.{net} to replace")
    open(args.config, "w").write(text)
    config = points(args.config)
for net in sorted(set(config) | set(built)):
    if config.get(net) != built.get(net):
        sys.exit(f"check_feed_points: the {net} feed points of {args.config} differ from those of {args.built}: copy them again (--write)")
print(f"check_feed_points: {', '.join(f'{net} {len(built[net])}' for net in sorted(built))} points agree")
