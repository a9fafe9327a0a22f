#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF against the spare targets.

Spares are found by the names that flow/spares.tcl gives them, such as
spare_12_nand0 (group 12, first NAND2).
"""

import argparse
import math
import re
import sys
from collections import defaultdict

KINDS = ("flop", "nand", "nor", "aoi", "oai", "inv", "buf", "xor")
SPARE = re.compile(r"^spare_(\d+)_([a-z]+)(\d*)$")
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lefs(paths):
    """Size, class and pin directions of every macro."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def sections(path):
    """Database units, components and net connections of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    components = {}
    body = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for entry in body.split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        found = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if found:
            components[words[1]] = (words[2], int(found.group(2)), int(found.group(3)))
        else:
            components[words[1]] = (words[2], None, None)

    nets = {}
    start = text.find("\nNETS ")
    if start >= 0:
        body = text[start:text.index("\nEND NETS", start)]
        for entry in body.split(";")[1:]:
            words = entry.split(None, 2)
            if len(words) < 2 or words[0] != "-":
                continue
            connections = entry.split("+", 1)[0]
            nets[words[1]] = PAIR.findall(connections)
    return units, components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--distance", type=float, default=20.0, help="largest distance to a group, um")
    parser.add_argument("--share", type=float, default=2.0, help="least spare share of cell area, percent")
    parser.add_argument("--chain", type=int, default=1000, help="most flops on a scan chain")
    parser.add_argument("--leaf-reach", type=float, default=60.0,
                        help="a group may go without a flop only this far (um) from every ungated register")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    units, components, nets = sections(args.def_file)
    failures = []

    # the net of each instance pin, and the pins of each instance
    net_of = {}
    pins_of = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            pins_of[instance].append(pin)

    def is_tie(master):
        return masters.get(master, {}).get("class", "").startswith("CORE TIE")

    # cells, spares and groups
    cell_area = 0.0
    spare_area = 0.0
    cells = []
    groups = defaultdict(list)
    kinds = defaultdict(set)
    for name, (master, x, y) in components.items():
        view = masters.get(master)
        if view is None:
            failures.append(f"no LEF for {master} ({name})")
            continue
        kind = view["class"]
        if kind not in ("CORE",) and not kind.startswith("CORE TIE"):
            continue
        if x is None:
            failures.append(f"{name} is not placed")
            continue
        width, height = view["size"]
        area = width * height
        cell_area += area
        centre = (x / units + width / 2, y / units + height / 2)
        spare = SPARE.match(name)
        if spare:
            group, kind_name = int(spare.group(1)), spare.group(2)
            groups[group].append(centre)
            kinds[group].add(kind_name)
            if kind_name != "tie":
                spare_area += area
        cells.append((name, centre))

    if not groups:
        failures.append("no spare groups found")
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print(f"spares: {len(groups)} groups, {spare_area:.1f} um2 of {cell_area:.1f} um2 of cells ({share:.2f}%)")
    if share < args.share:
        failures.append(f"spare share {share:.2f}% is under {args.share}%")

    # registers on the free-running clock, found by following each clock
    # pin's net up through its drivers to a port without meeting a clock gate
    driver_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            master = components.get(instance, ("",))[0]
            if pin in masters.get(master, {}).get("outputs", ()):
                driver_of[net] = instance

    def ungated(net):
        for _ in range(64):
            if any(instance == "PIN" for instance, _ in nets.get(net, [])):
                return True
            driver = driver_of.get(net)
            if driver is None or components[driver][0].startswith("ICG"):
                return False
            net = net_of.get((driver, "A"))
        return False

    free_registers = []
    for name, (master, x, y) in components.items():
        if SPARE.match(name) or not master.startswith(("SDF", "DFF")) or x is None:
            continue
        clock = net_of.get((name, "CLK"))
        if clock is not None and ungated(clock):
            width, height = masters[master]["size"]
            free_registers.append((x / units + width / 2, y / units + height / 2))

    # A group without a flop stands where no register of the free-running
    # clock lies within reach, so that no spare flop would find a leaf.
    for group, present in sorted(kinds.items()):
        missing = [kind for kind in KINDS if kind not in present]
        if missing == ["flop"]:
            members = groups[group]
            gx = sum(c[0] for c in members) / len(members)
            gy = sum(c[1] for c in members) / len(members)
            nearest = min((abs(gx - rx) + abs(gy - ry) for rx, ry in free_registers), default=math.inf)
            if nearest <= args.leaf_reach:
                failures.append(f"group {group} lacks a flop, with a free-running register {nearest:.1f} um away")
        elif missing:
            failures.append(f"group {group} lacks {', '.join(missing)}")
    flopless = sum(1 for present in kinds.values() if "flop" not in present)
    print(f"spares: {flopless} groups without a flop, {len(free_registers)} registers on the free-running clock")

    # distance from every placed cell to the centre of the nearest group
    centres = []
    for members in groups.values():
        centres.append((sum(c[0] for c in members) / len(members), sum(c[1] for c in members) / len(members)))
    worst = (0.0, "")
    far = []
    for name, (x, y) in cells:
        nearest = min(math.hypot(x - gx, y - gy) for gx, gy in centres) if centres else math.inf
        if nearest > worst[0]:
            worst = (nearest, name)
        if nearest > args.distance:
            far.append((nearest, name, x, y))
    print(f"spares: worst distance {worst[0]:.1f} um ({worst[1]}) over {len(cells)} cells")
    for distance, name, x, y in sorted(far, reverse=True)[:10]:
        failures.append(f"{name} at ({x:.1f}, {y:.1f}) is {distance:.1f} um from the nearest group")
    if len(far) > 10:
        failures.append(f"{len(far) - 10} more cells farther than {args.distance} um from a group")

    # ties, clock leaves and chains of the spares
    for name, (master, _, _) in components.items():
        spare = SPARE.match(name)
        if not spare or spare.group(2) == "tie":
            continue
        outputs = masters[master]["outputs"]
        if spare.group(2) == "flop":
            inputs = ["D"]
        else:
            inputs = [pin for pin in pins_of[name] if pin not in outputs]
        for pin in inputs:
            net = net_of.get((name, pin))
            if net is None or not any(is_tie(components.get(i, ("",))[0]) for i, _ in nets[net]):
                failures.append(f"{name}/{pin} is not tied")
        if spare.group(2) != "flop":
            continue
        clock = net_of.get((name, "CLK"))
        # A spare far from every register reaches a register leaf through
        # clock repeaters of its own group (clkrep_spare_N...), which the
        # clock tree stage places between the two.
        prefix = f"clkrep_spare_{spare.group(1)}"
        for _ in range(16):
            repeaters = [i for i, p in nets.get(clock, []) if p == "Y" and i.startswith(prefix)]
            if not repeaters:
                break
            clock = net_of.get((repeaters[0], "A"))
        leaf = [i for i, p in nets.get(clock, []) if p == "CLK" and i != name and not SPARE.match(i)
                and components.get(i, ("",))[0].startswith(("SDF", "DFF"))]
        if not leaf:
            failures.append(f"{name}/CLK is not on a clock leaf of the registers")
        for pin in ("SI", "QN"):
            if (name, pin) not in net_of:
                failures.append(f"{name}/{pin} is not on a scan chain")

    # chain lengths, from each scan input to the next SI through any
    # buffers and inverter pairs that repair put on the way
    def next_scan_input(net):
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in nets.get(current, []):
                master = components.get(instance, ("",))[0]
                if pin == "SI":
                    return instance
                if master.startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A" and (instance, "Y") in net_of:
                    queue.append(net_of[(instance, "Y")])
        return None

    for net, pins in nets.items():
        ports = [p for i, p in pins if i == "PIN" and p.startswith("scan_in")]
        if not ports:
            continue
        count = 0
        visited = set()
        flop = next_scan_input(net)
        while flop and flop not in visited:
            visited.add(flop)
            count += 1
            flop = next_scan_input(net_of.get((flop, "QN")))
        print(f"spares: chain {ports[0]} {count} flops")
        if count > args.chain:
            failures.append(f"chain {ports[0]} has {count} flops, over {args.chain}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"spares: {len(failures)} failures")
        return 1
    print("spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
