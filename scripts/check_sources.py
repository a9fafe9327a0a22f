#!/usr/bin/env python3
"""Feed points of sign-off configurations against those that the grid stage wrote."""

import argparse
import sys
import tomllib


def sources(path, table):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    if table:
        data = data.get(table, {})
    found = data.get("sources")
    if not isinstance(found, dict) or not found:
        sys.exit(f"check_sources: {path} has no {table + '.' if table else ''}sources")
    return {net: sorted(tuple(point) for point in points) for net, points in found.items()}


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--generated", required=True, help="feed points written by the grid stage")
parser.add_argument("configs", nargs="+", help="sign-off configurations")
args = parser.parse_args()

expected = sources(args.generated, None)
failed = False
for config in args.configs:
    found = sources(config, "power")
    for net in sorted(set(expected) | set(found)):
        want = expected.get(net, [])
        have = found.get(net, [])
        if want == have:
            print(f"sources {config} {net}: {len(have)} feed points, as generated")
        else:
            failed = True
            missing = len(set(want) - set(have))
            extra = len(set(have) - set(want))
            print(f"FAIL sources {config} {net}: {missing} generated points missing, {extra} not generated")
sys.exit(1 if failed else 0)
