#!/usr/bin/env python3
"""Count the cells that layout added to a synthesized netlist, by class."""

import argparse
import re
import sys

# Each added cell falls in the first class whose name pattern it matches.
# Names come from the flow's own insertions and from the repair commands.
CLASSES = [
    ("spares", r"spare_|clkrep_spare_"),
    ("clock tree", r"clkbuf_|clkload|clkrep_|.*_clock_driver$|register_clock_delay|bank_clock_repeater|bank_clock_delay"),
    ("north-row drivers", r"north_driver|north_repeater"),
    ("hold", r"hold"),
    ("port buffers", r"input\d|output\d|port_buffer"),
    ("timing and slew repair", r"rebuffer|split|remap|load_slew|wire\d|max_cap|max_length|fanout|gate_clone|clone"),
]
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
TIE = re.compile(r"TIE(HI|LO)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def synthesized(path):
    """{instance: master} of a flat netlist."""
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", open(path).read(), re.M):
        if match.group(1) not in KEYWORDS:
            cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def placed(path):
    """{instance: master} of a DEF's COMPONENTS."""
    text = open(path).read()
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        raise SystemExit(f"{path}: no COMPONENTS section")
    cells = {}
    for statement in body.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            cells[words[1].replace("\\", "")] = words[2]
    return cells


def classify(name, master):
    for label, pattern in CLASSES:
        if re.match(pattern, name.rsplit("/", 1)[-1]):
            return label
    return "tie" if TIE.match(master) else "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF")
    parser.add_argument("--macros", default="fakeram|l2_bank", help="masters that are macros, not cells")
    parser.add_argument("--title", default="", help="heading of the table")
    args = parser.parse_args()

    macro = re.compile(args.macros)
    before = {name: master for name, master in synthesized(args.synth).items() if not macro.match(master)}
    after = {name: master for name, master in placed(args.routed).items()
             if not macro.match(master) and not PHYSICAL.match(master)}
    if not before or not after:
        raise SystemExit("no cells read")

    counts = {label: 0 for label, _ in CLASSES}
    counts.update({"tie": 0, "other": 0})
    others = []
    for name, master in after.items():
        if name not in before:
            label = classify(name, master)
            counts[label] += 1
            if label == "other":
                others.append(f"{name} ({master})")
    removed = sum(1 for name in before if name not in after)

    rows = [(label, count) for label, count in counts.items()]
    rows.append(("removed by repair", -removed))
    width = max(len(label) for label, _ in rows) + 2
    if args.title:
        print(args.title)
    print(f"{'synthesized':<{width}}{len(before):>8,}")
    for label, count in rows:
        print(f"{label:<{width}}{count:>8,}")
    print(f"{'routed':<{width}}{len(after):>8,}")
    if others:
        print(f"other: {', '.join(sorted(others)[:10])}{' ...' if len(others) > 10 else ''}")
    if len(before) + sum(count for _, count in rows) != len(after):
        print("cell_classes: the classes do not add up to the routed count", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
