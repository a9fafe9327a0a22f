#!/usr/bin/env python3
"""Hold the SLVT share of each level's standard cells to its limit."""

import argparse
import re
import sys

# Taps, fillers and decaps have no function and stay out of the count.
# Macros and partitions have no Vt suffix and are skipped too.
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def count_flavors(path):
    design = None
    counts = {"L": 0, "R": 0, "SL": 0}
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[0] == "-" and len(words) > 2:
            master = words[2]
            flavor = FLAVOR.search(master)
            if flavor and not PHYSICAL.match(master):
                counts[flavor.group(1)] += 1
    return design, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="placed or routed DEF of each level")
    parser.add_argument("--max-percent", type=float, required=True, help="largest SLVT share allowed")
    args = parser.parse_args()

    failed = False
    for path in args.defs:
        try:
            design, counts = count_flavors(path)
        except OSError as error:
            print(f"VT FAIL {path}: {error.strerror}")
            failed = True
            continue
        cells = sum(counts.values())
        if cells == 0:
            print(f"VT FAIL {path}: no standard cells found")
            failed = True
            continue
        share = 100.0 * counts["SL"] / cells
        verdict = "PASS" if share <= args.max_percent else "FAIL"
        failed |= verdict == "FAIL"
        print(f"VT {verdict} {design}: SLVT {counts['SL']} of {cells} cells ({share:.1f}%, limit {args.max_percent:g}%), "
              f"LVT {counts['L']}, RVT {counts['R']}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
