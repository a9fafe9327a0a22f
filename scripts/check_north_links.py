#!/usr/bin/env python3
"""Drivers of the north bank row's inputs against their bank columns.

No cell can stand over a bank or in a channel, so every input of u_bank5 to
u_bank7 is driven from the hub band or the west band. A driver must stand
under the bank's own column (the bank's x extent, widened by the channel on
each side, and for the westmost bank by the west band), and its routed wire
must not be longer than the given length. Every net of a north-row pin, in
or out, climbs past the south row on M7: its wire on the lower layers in the
channels between the south-row banks (from 5 um above the row's bottom edge
to its top edge) must stay under a second length.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LOW_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6"}


def read_lefs(paths):
    """Size, and pin directions and centres, of every macro."""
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
                    masters[name] = {"size": (0.0, 0.0), "outputs": set(), "inputs": set(), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    kind = "outputs" if words[1] == "OUTPUT" else "inputs"
                    masters[name][kind].add(pin)
                elif words[0] == "RECT" and pin is not None and pin not in masters[name]["pins"]:
                    x0, y0, x1, y1 = (float(w) for w in words[1:5])
                    masters[name]["pins"][pin] = ((x0 + x1) / 2.0, (y0 + y1) / 2.0)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def clipped(start, end, low, high):
    """Length of the part of [start, end] inside [low, high]."""
    return max(0, min(max(start, end), high) - max(min(start, end), low))


def read_def(path, regions=()):
    """Units, components, ports and nets (connections, routed length, and
    routed length below the top signal layer inside the regions, each
    (x0, y0, x1, y1) in um)."""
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
            components[words[1]] = (words[2], int(found.group(2)), int(found.group(3)), found.group(4))

    ports = {}
    start = text.find("\nPINS ")
    if start >= 0:
        body = text[start:text.index("\nEND PINS", start)]
        for entry in body.split(";")[1:]:
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            found = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if found:
                ports[words[1]] = (int(found.group(2)), int(found.group(3)))

    nets = {}
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    for entry in body.split(";")[1:]:
        words = entry.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        head, _, routing = entry.partition("+ ROUTED")
        length = 0
        low = 0
        for segment in re.split(r"\bNEW\b|\+ ROUTED", routing):
            layer = segment.split()[0] if segment.split() else ""
            points = POINT.findall(segment)
            last = None
            for x, y in points:
                if last is None:
                    last = (int(x), int(y))
                    continue
                here = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                step = abs(here[0] - last[0]) + abs(here[1] - last[1])
                length += step
                if layer in LOW_LAYERS:
                    for x0, y0, x1, y1 in regions:
                        if here[0] == last[0] and x0 * units <= here[0] <= x1 * units:
                            low += clipped(last[1], here[1], y0 * units, y1 * units)
                        elif here[1] == last[1] and y0 * units <= here[1] <= y1 * units:
                            low += clipped(last[0], here[0], x0 * units, x1 * units)
                last = here
        nets[words[1]] = (PAIR.findall(head), length, low)
    return units, components, ports, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files and the bank's abstract")
    parser.add_argument("--bank", default="l2_bank", help="master of the bank")
    parser.add_argument("--channel", type=float, default=12.0, help="channel width, um")
    # The climb over a south-row bank is about 240 um, and the router takes
    # up to 150 um more around the north row's spaced M7 tracks (run 141).
    # In run 133 u_bank6/in_header[39] broke the bank's slew limit with 374
    # um of wire from a west-band driver, most of it along the channel.
    parser.add_argument("--max-length", type=float, default=400.0, help="longest routed wire, um")
    # Climbs up a channel on M3 or M5 took 120 to 235 um there (run 143),
    # and the worst of them broke the slew limit at sign-off.
    parser.add_argument("--max-low", type=float, default=60.0, help="longest wire below M7 in the channels on a north-row net, um")
    parser.add_argument("--show", type=int, default=10, help="worst pins to print")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    if args.bank not in masters:
        sys.exit(f"check_north_links: no LEF macro {args.bank}")
    units, components, ports, nets = read_def(args.def_file)
    bank_width, bank_height = masters[args.bank]["size"]
    south_bottom = min(entry[2] for entry in components.values() if entry[0] == args.bank)
    south = sorted(entry[1] / units for entry in components.values()
                   if entry[0] == args.bank and entry[2] == south_bottom)
    bottom = south_bottom / units + 5.0
    top = south_bottom / units + bank_height
    regions = [(left + bank_width, bottom, right, top) for left, right in zip(south, south[1:])]
    units, components, ports, nets = read_def(args.def_file, regions)
    length_known = any(length for _, length, _ in nets.values())
    banks = {name: entry for name, entry in components.items() if entry[0] == args.bank}
    if not banks:
        sys.exit(f"check_north_links: no instance of {args.bank} in {args.def_file}")
    south_y = min(entry[2] for entry in banks.values())
    north = {name: entry for name, entry in banks.items() if entry[2] > south_y}
    if not north:
        sys.exit("check_north_links: no bank above the lowest row")
    bank_width, _ = masters[args.bank]["size"]

    # input pin of a north bank for every net
    loads = {}
    # and every net of a north-row pin
    touching = {}
    for net, (connections, _, _) in nets.items():
        for instance, pin in connections:
            if instance in north and pin in masters[args.bank]["inputs"]:
                loads.setdefault(net, []).append((instance, pin))
            if instance in north:
                touching.setdefault(net, []).append(f"{instance}/{pin}")

    results = []
    failures = []
    checked = 0
    for net, pins in loads.items():
        connections, length, _ = nets[net]
        driver = None
        for instance, pin in connections:
            if instance == "PIN":
                driver = ("port " + pin, ports[pin][0] / units, ports[pin][1] / units)
            elif instance in components and instance not in banks:
                master = components[instance][0]
                if master not in masters:
                    sys.exit(f"check_north_links: no LEF macro {master}")
                if pin in masters[master]["outputs"]:
                    width, height = masters[master]["size"]
                    driver = (instance, components[instance][1] / units + width / 2.0,
                              components[instance][2] / units + height / 2.0)
        for bank, pin in pins:
            checked += 1
            if pin not in masters[args.bank]["pins"]:
                sys.exit(f"check_north_links: no shape for {args.bank} pin {pin}")
            if driver is None:
                failures.append(f"{bank}/{pin}: net {net} has no driver")
                continue
            _, bank_x, bank_y, orient = north[bank]
            westmost = bank_x == min(entry[1] for entry in north.values())
            if orient != "N":
                sys.exit(f"check_north_links: {bank} is placed {orient}, only N is handled")
            offset_x, offset_y = masters[args.bank]["pins"][pin]
            pin_x = bank_x / units + offset_x
            pin_y = bank_y / units + offset_y
            left = 0.0 if westmost else bank_x / units - args.channel
            right = bank_x / units + bank_width + args.channel
            straight = abs(driver[1] - pin_x) + abs(driver[2] - pin_y)
            routed = length / units
            fault = []
            if not left <= driver[1] <= right:
                fault.append(f"driver outside the column {left:.1f}..{right:.1f}")
            if len(pins) == 1 and routed > args.max_length:
                fault.append(f"routed {routed:.0f} um, over {args.max_length:.0f} um")
            if len(pins) == 1 and routed == 0 and length_known:
                fault.append("not routed")
            line = (f"{bank}/{pin}: driver {driver[0]} at ({driver[1]:.1f}, {driver[2]:.1f}), "
                    f"{abs(driver[1] - pin_x):.1f} um aside, straight {straight:.0f} um, routed {routed:.0f} um")
            results.append((abs(driver[1] - pin_x), line))
            if fault:
                failures.append(line + ": " + ", ".join(fault))

    low_worst = []
    for net, pins in touching.items():
        low = nets[net][2] / units
        low_worst.append((low, net, pins[0]))
        if low > args.max_low:
            failures.append(f"{pins[0]}: net {net} has {low:.0f} um below M7 in the channels, over {args.max_low:.0f} um")

    if checked == 0:
        sys.exit("check_north_links: no input of the north row is connected")
    print(f"north-row inputs: {checked} on {len(north)} banks ({', '.join(sorted(north))})")
    for _, line in sorted(results, reverse=True)[:args.show]:
        print("  " + line)
    if length_known:
        print(f"north-row nets: {len(touching)}, longest wires below M7 in the channels:")
        for low, net, pin in sorted(low_worst, reverse=True)[:args.show]:
            print(f"  {pin}: net {net}, {low:.0f} um")
    if failures:
        print(f"FAIL: {len(failures)} pins")
        for line in failures:
            print("  " + line)
        sys.exit(1)
    print("PASS: every north-row input is driven from its bank's column, and every north-row net climbs on M7")


if __name__ == "__main__":
    main()
