#!/usr/bin/env python3
"""The feed points in the sign-off configuration equal those that the final layout writes."""

import sys
import tomllib


def points(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    return {net: sorted(tuple(point) for point in found) for net, found in sources.items()}


config, built = points(sys.argv[1]), points(sys.argv[2])
if not built:
    sys.exit(f"check_feed_points: no feed points in {sys.argv[2]}")
for net in sorted(set(config) | set(built)):
    if config.get(net) != built.get(net):
        sys.exit(f"check_feed_points: the {net} feed points of {sys.argv[1]} differ from those of {sys.argv[2]}: copy them again")
print(f"check_feed_points: {', '.join(f'{net} {len(built[net])}' for net in sorted(built))} points agree")
