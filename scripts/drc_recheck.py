#!/usr/bin/env python3
"""Check DRC markers of sign-off's windowed run again on the whole layout.

Sign-off's DRC cuts the top into windows. A window holds the shapes that
touch it, so a long shape (a GCUT strip, a wire) reaches past the window
while its neighbours beyond the edge are missing, and width, area and
interaction rules can fire there on shapes that are whole in the layout.

For each marker of the rules below, the shapes of the whole layout that
touch a box of MARGIN um around the marker are read in full, the rule is
evaluated on them, and the marker counts as confirmed where a violation
overlaps it. Shapes that join the local ones only beyond the box are left
out, which can only add violations, never hide one: a marker that is not
confirmed has no violation in the whole layout. Markers of other rules
are counted and reported as not checked again.

Exit status 1 when any marker is confirmed or a marker file cannot be
read; 0 when every marker of the rechecked rules is a window artifact.
"""

import argparse
import collections
import glob
import re
import sys

import klayout.db as db

NM = 0.001

# rule: (layer, kind, value in nm, edge direction for width rules)
# Values are those of the ASAP7 design rules that the markers name.
RULES = {
    "GCUT.AUX.1": ((10, 0), "without_gate", None, None),
    "M2.A.1": ((20, 0), "area", 504, None),
    "M3.A.1": ((30, 0), "area", 504, None),
    "M3.W.1": ((30, 0), "width", 18, None),
    "M4.W.5": ((40, 0), "width", 44, "vertical"),
    "M5.W.5": ((50, 0), "width", 44, "horizontal"),
    "M6.W.5": ((60, 0), "width", 44, "vertical"),
}
GATE = (7, 0)


def read_markers(paths):
    """Markers as (rule, x0, y0, x1, y1) from violations.txt or .lyrdb files."""
    markers = []
    for path in paths:
        text = open(path).read()
        if path.endswith(".lyrdb"):
            for item in re.finditer(r"<item>.*?<category>([^<]*)</category>.*?<values>(.*?)</values>", text, re.S):
                words = item.group(1).strip("' ").split()
                rule = words[0] if words else "(unnamed)"
                numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", item.group(2))]
                if len(numbers) < 4:
                    sys.exit(f"drc_recheck: {path}: no coordinates for a {rule} marker")
                xs, ys = numbers[0::2], numbers[1::2]
                markers.append((rule, min(xs), min(ys), max(xs), max(ys)))
        else:
            for number, line in enumerate(text.splitlines(), 1):
                if not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 5:
                    sys.exit(f"drc_recheck: {path}:{number}: cannot read '{line}'")
                markers.append((fields[0], *(float(f) for f in fields[1:])))
    return markers


def violations(layout, top, rule, box):
    """The rule's violations among the whole shapes that touch box (um)."""
    layer, kind, value, direction = RULES[rule]
    ibox = db.DBox(*box).to_itype(layout.dbu)
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = db.Region(top.begin_shapes_rec_touching(index, ibox)).merged()
    if kind == "without_gate":
        gate = layout.find_layer(*GATE)
        gates = db.Region(top.begin_shapes_rec_touching(gate, ibox)) if gate is not None else db.Region()
        return shapes.not_interacting(gates)
    if kind == "area":
        limit = value * NM * NM / (layout.dbu * layout.dbu)
        return shapes.with_area(0, int(limit), False)
    pairs = shapes.width_check(int(round(value * NM / layout.dbu)), False, db.Metrics.Projection)
    found = db.Region()
    for pair in pairs.each():
        edge = pair.first
        vertical = edge.dx() == 0
        if direction is None or (direction == "vertical") == vertical:
            found.insert(pair.polygon(0))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True, help="the whole layout")
    parser.add_argument("--top", required=True, help="its top cell")
    parser.add_argument("--margin", type=float, default=1.0, help="box around a marker, um")
    parser.add_argument("markers", nargs="+", help="violations.txt or window*.lyrdb (globs allowed)")
    args = parser.parse_args()

    paths = sorted({p for pattern in args.markers for p in glob.glob(pattern)})
    if not paths:
        sys.exit("drc_recheck: no marker file found")
    markers = read_markers(paths)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"drc_recheck: no cell {args.top} in {args.gds}")

    confirmed = collections.Counter()
    artifacts = collections.Counter()
    other = collections.Counter()
    examples = []
    for rule, x0, y0, x1, y1 in markers:
        if rule not in RULES:
            other[rule] += 1
            continue
        m = args.margin
        found = violations(layout, top, rule, (x0 - m, y0 - m, x1 + m, y1 + m))
        marker = db.Region(db.DBox(x0, y0, x1, y1).enlarged(0.002, 0.002).to_itype(layout.dbu))
        if not found.interacting(marker).is_empty():
            confirmed[rule] += 1
            if len(examples) < 10:
                examples.append(f"{rule} at ({x0:.3f}, {y0:.3f})")
        else:
            artifacts[rule] += 1

    print(f"drc_recheck: {len(markers)} markers from {len(paths)} files, layout {args.gds}")
    for rule in sorted(set(confirmed) | set(artifacts)):
        print(f"drc_recheck: {rule:12s} confirmed {confirmed[rule]:6d}  window artifacts {artifacts[rule]:6d}")
    for rule, count in sorted(other.items()):
        print(f"drc_recheck: {rule:12s} not checked again {count:6d}")
    for example in examples:
        print(f"drc_recheck: confirmed {example}")
    if confirmed:
        print(f"drc_recheck: FAIL, {sum(confirmed.values())} markers stand in the whole layout")
        return 1
    print("drc_recheck: PASS, every marker of the rechecked rules is a window artifact")
    return 0


if __name__ == "__main__":
    sys.exit(main())
