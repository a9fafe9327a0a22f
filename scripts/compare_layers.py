#!/usr/bin/env python3
"""Front-end layers and cell placements of two GDS files of one level.

A metal-only stepping may change M1 to M9 and V1 to V9 and nothing else.
Every other layer is compared shape for shape over the flattened top cell,
and every cell placement in the hierarchy by cell name, origin and
orientation.

Layer numbers and names are those of the platform's ASAP7 layer
properties. Below M1 lie the wells, fins, gate and dummy poly, gate cut,
active, the n and p selects, the threshold layers, the local interconnects
LIG and LISD, and V0, which joins them to M1. V0 belongs to the front end
because only the cells draw it: the router's lowest cut is V1. The cell
outlines (BOUNDARY), the die area and any layer not named here are
compared with them.
"""

import argparse
import multiprocessing
import sys
import time
from collections import Counter

import klayout.db as db

# GDS layer numbers of M1 to M9 and V1 to V9
BACK_END = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
            21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
LAYER_NAMES = {1: "well", 2: "fin", 3: "P_SUB", 7: "gate", 8: "dummy gate", 10: "gate cut", 11: "active",
             12: "nselect", 13: "pselect", 16: "LIG", 17: "LISD", 18: "V0", 88: "SDT", 97: "SLVT",
             98: "LVT", 99: "SRAMDRC", 110: "SRAMVT", 100: "BOUNDARY", 101: "TEXT", 235: "die area"}


def layer_name(layer, datatype):
    return f"{layer}/{datatype} {LAYER_NAMES.get(layer, 'unnamed')}"


def read(path, layers=None):
    """A layout, with only the given (layer, datatype) pairs if named."""
    options = db.LoadLayoutOptions()
    if layers is not None:
        mapping = db.LayerMap()
        for index, (layer, datatype) in enumerate(layers):
            mapping.map(db.LayerInfo(layer, datatype), index)
        options.layer_map = mapping
        options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


def top_cell(layout, name, path):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise RuntimeError(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top cells; name one with --top")
    return tops[0]


def compare_group(task):
    """Raw shapes only in A and only in B, for a group of layers."""
    path_a, path_b, top, layers = task
    layout_a = read(path_a, layers)
    layout_b = read(path_b, layers)
    cell_a = top_cell(layout_a, top, path_a)
    cell_b = top_cell(layout_b, top, path_b)
    results = []
    for layer, datatype in layers:
        start = time.time()
        index_a = layout_a.find_layer(layer, datatype)
        index_b = layout_b.find_layer(layer, datatype)
        region_a = db.Region(cell_a.begin_shapes_rec(index_a)) if index_a is not None else db.Region()
        region_b = db.Region(cell_b.begin_shapes_rec(index_b)) if index_b is not None else db.Region()
        region_a.merged_semantics = False
        region_b.merged_semantics = False
        only_a = region_a.not_in(region_b)
        only_b = region_b.not_in(region_a)
        dbu = layout_a.dbu
        samples = [f"A0 {p.bbox().to_dtype(dbu)}" for _, p in zip(range(3), only_a.each())]
        samples += [f"B0 {p.bbox().to_dtype(dbu)}" for _, p in zip(range(3), only_b.each())]
        results.append((layer, datatype, region_a.count(), region_b.count(), only_a.count(), only_b.count(),
                        samples, time.time() - start))
    return results


def cell_kinds(layout):
    """Cells whose shapes lie on the back-end layers alone (vias), by index."""
    front = {index for index in layout.layer_indexes() if layout.get_info(index).layer not in BACK_END}
    has_front = {}
    has_shapes = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        own_front = any(not cell.shapes(layer).is_empty() for layer in front)
        own_any = any(not cell.shapes(layer).is_empty() for layer in layout.layer_indexes())
        children = [child for child in cell.each_child_cell()]
        has_front[index] = own_front or any(has_front[child] for child in children)
        has_shapes[index] = own_any or any(has_shapes[child] for child in children)
    return {index for index in has_front if has_shapes[index] and not has_front[index]}


def placements(layout, routing_only):
    """Instances of every cell but the routing-only ones, by parent cell name."""
    found = {}
    for cell in layout.each_cell():
        if cell.cell_index() in routing_only:
            continue
        entries = Counter()
        for instance in cell.each_inst():
            if instance.cell_index in routing_only:
                continue
            child = layout.cell(instance.cell_index).name
            trans = instance.dcplx_trans
            array = ()
            if instance.is_regular_array():
                array = (instance.na, instance.nb, str(instance.da), str(instance.db))
            entries[(child, round(trans.disp.x, 4), round(trans.disp.y, 4), trans.angle, trans.is_mirror(),
                     trans.mag, array)] += 1
        found[cell.name] = entries
    return found


def occurrences(layout, top):
    """Flat occurrences of each cell under the top cell."""
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in count:
            continue
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] = count.get(instance.cell_index, 0) + count[index] * instance.size()
    return count


def describe(key):
    child, x, y, angle, mirror, mag, array = key
    text = f"{child} at ({x:.3f}, {y:.3f}) R{angle:g}{' mirrored' if mirror else ''}"
    if mag != 1:
        text += f" x{mag:g}"
    if array:
        text += f" array {array[0]}x{array[1]}"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--a0", required=True, help="A0 GDS")
    parser.add_argument("--b0", required=True, help="B0 GDS")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--threads", type=int, default=3, help="worker processes")
    parser.add_argument("--show", type=int, default=20, help="most placements printed in each list")
    args = parser.parse_args()
    start = time.time()
    failures = []

    # hierarchy, layers and placements
    try:
        layout_a = read(args.a0)
        layout_b = read(args.b0)
        top_a = top_cell(layout_a, args.top, args.a0)
        top_b = top_cell(layout_b, args.top, args.b0)
    except RuntimeError as error:
        print(f"layers: FAIL cannot read: {error}")
        return 2
    print(f"layers: A0 {args.a0} ({top_a.name}), B0 {args.b0} ({top_b.name}), read in {time.time() - start:.0f} s")
    if top_a.name != top_b.name:
        failures.append(f"the top cells differ: {top_a.name} in A0, {top_b.name} in B0")

    def compared(layout):
        pairs = set()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in BACK_END:
                pairs.add((info.layer, info.datatype))
        return pairs

    layers_a = compared(layout_a)
    layers_b = compared(layout_b)
    for layer, datatype in sorted(layers_a ^ layers_b):
        failures.append(f"layer {layer_name(layer, datatype)} is only in {'A0' if (layer, datatype) in layers_a else 'B0'}")
    layers = sorted(layers_a | layers_b)
    if not layers:
        failures.append("no layer below M1 in either file")

    routing_a = cell_kinds(layout_a)
    routing_b = cell_kinds(layout_b)
    placed_a = placements(layout_a, routing_a)
    placed_b = placements(layout_b, routing_b)
    for name in sorted(set(placed_a) ^ set(placed_b)):
        failures.append(f"cell {name} is only in {'A0' if name in placed_a else 'B0'}")
    total = 0
    moved = []
    for name in sorted(set(placed_a) & set(placed_b)):
        total += sum(placed_a[name].values())
        only_a = placed_a[name] - placed_b[name]
        only_b = placed_b[name] - placed_a[name]
        moved += [(name, "A0", key) for key in sorted(only_a.elements())]
        moved += [(name, "B0", key) for key in sorted(only_b.elements())]
    print(f"layers: {total} placements compared in {len(set(placed_a) & set(placed_b))} cells "
          f"({len(routing_a)} via cells left out)")
    for name, side, key in moved[:args.show]:
        print(f"  in {name}, only in {side}: {describe(key)}")
    if len(moved) > args.show:
        print(f"  ... and {len(moved) - args.show} more")
    if moved:
        failures.append(f"{len(moved)} placements differ")
    if not total:
        failures.append("no placement compared")

    # shapes, in groups of about equal flat size
    count = occurrences(layout_a, top_a)
    sizes = {}
    for layer, datatype in layers:
        index = layout_a.find_layer(layer, datatype)
        sizes[(layer, datatype)] = 0 if index is None else sum(
            layout_a.cell(cell).shapes(index).size() * times for cell, times in count.items())
    top = top_a.name
    del top_a, top_b, layout_a, layout_b
    groups = [[] for _ in range(max(1, min(args.threads, len(layers))))]
    loads = [0] * len(groups)
    for pair in sorted(layers, key=lambda p: -sizes[p]):
        lightest = loads.index(min(loads))
        groups[lightest].append(pair)
        loads[lightest] += sizes[pair] + 1
    tasks = [(args.a0, args.b0, top, group) for group in groups if group]
    with multiprocessing.get_context("spawn").Pool(len(tasks)) as pool:
        results = sorted(row for rows in pool.map(compare_group, tasks) for row in rows)

    shapes = 0
    for layer, datatype, count_a, count_b, only_a, only_b, samples, seconds in results:
        shapes += count_a + count_b
        print(f"layers: {layer_name(layer, datatype):22s} A0 {count_a:>11,}  B0 {count_b:>11,}  "
              f"only in A0 {only_a:>7,}  only in B0 {only_b:>7,}  ({seconds:.0f} s)")
        for sample in samples:
            print(f"    {sample}")
        if only_a or only_b:
            failures.append(f"layer {layer_name(layer, datatype)} differs: {only_a} shapes only in A0, {only_b} only in B0")
    if not shapes:
        failures.append("no shape compared below M1")

    for failure in failures:
        print(f"FAIL {failure}")
    elapsed = time.time() - start
    if failures:
        print(f"layers: FAIL ({len(failures)} failures, {elapsed:.0f} s)")
        return 1
    print(f"layers: PASS ({len(results)} layers, {shapes:,} shapes and {total:,} placements, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
