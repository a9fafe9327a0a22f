#!/usr/bin/env python3
"""Hold the placed bank and top to the floorplan and scan targets."""

import argparse
import os
import re
import sys

# targets
# Placement repair adds a few points to the floorplan's 52%, hence the
# tolerance. Rows and cells must keep at least MIN_HALO from every macro.
BANK = "l2_bank"
DATA_MACRO = "fakeram_256x128"
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 3.0
CHANNEL_MAX = 12.0
MIN_HALO = 0.5
CORE_PIN_REACH = 300.0
CORE_PIN_LAYERS = {"M4", "M6"}
CHAIN_MAX = 1000
SIGNAL_LAYERS = {"bank": ("M2", "M6"), "top": ("M2", "M7")}
SUPPLY_LAYERS = {"bank": {"M6"}, "top": {"M8", "M9"}}
EPSILON = 0.002


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


class Lef:
    def __init__(self, paths):
        self.macros = {}
        self.sites = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = site = None
        layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SITE" and macro is None:
                site = words[1]
            elif site is not None:
                if key == "SIZE":
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif key == "END":
                    site = None
            elif key == "MACRO":
                macro = {"size": (0.0, 0.0), "class": "", "pins": {}}
                self.macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif key == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
                if pin is not None and "RECT" in words:
                    at = words.index("RECT")
                    pin["rects"].append((layer, *map(float, words[at + 1:at + 5])))
            elif key == "RECT" and pin is not None:
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] in self.macros:
                    macro = pin = None


class Def:
    def __init__(self, path):
        self.path = path
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.special_layers = {}
        self.nets = {}
        self.wire_layers = {}
        text = open(path).read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
        self.die = [(int(x) / self.scale, int(y) / self.scale)
                    for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
        if len(self.die) == 2:
            (x0, y0), (x1, y1) = self.die
            self.die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((site, int(x) / self.scale, int(y) / self.scale,
                              int(count_x) * int(step_x) / self.scale, int(count_y)))
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_nets(self.section(text, "SPECIALNETS"), special=True)
        self.read_nets(self.section(text, "NETS"), special=False)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def read_components(self, body):
        for statement in body.split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            place = None
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    at = words.index(status)
                    place = (int(words[at + 2]) / self.scale, int(words[at + 3]) / self.scale, words[at + 5])
            self.components[words[1]] = {"master": words[2], "place": place}

    def read_pins(self, body):
        for statement in body.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            pin = {"net": words[1], "use": "SIGNAL", "shapes": [], "place": None}
            if "USE" in words:
                pin["use"] = words[words.index("USE") + 1]
            for match in re.finditer(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                layer, *box = match.groups()
                pin["shapes"].append((layer, *[int(value) / self.scale for value in box]))
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                pin["place"] = (int(match.group(1)) / self.scale, int(match.group(2)) / self.scale, match.group(3))
            self.pins[words[1]] = pin

    def read_nets(self, body, special):
        for statement in body.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(M\d+)", statement))
            layers |= set(re.findall(r"\+ RECT (M\d+)", statement))
            if special:
                self.special_layers[name] = layers
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            self.nets[name] = [(inst, pin) for inst, pin in connections if not re.fullmatch(r"-?\d+", inst)]
            self.wire_layers[name] = layers

    def box(self, name, lef):
        x, y, orient = self.components[name]["place"]
        width, height = lef.macros[self.components[name]["master"]]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def die_box(self):
        xs = [x for x, _ in self.die]
        ys = [y for _, y in self.die]
        return (min(xs), min(ys), max(xs), max(ys))


class Report:
    def __init__(self):
        self.misses = []

    def check(self, passed, level, message):
        if not passed:
            self.misses.append(f"{level}: {message}")
        return passed

    def note(self, level, message):
        print(f"{level}: {message}")


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def row_boxes(design, lef):
    return [(x, y, x + width, y + lef.sites[site][1]) for site, x, y, width, _ in design.rows]


def macros_of(design, lef):
    return sorted(name for name, component in design.components.items()
                  if lef.macros.get(component["master"], {}).get("class", "").startswith("BLOCK"))


def check_halos(report, level, design, lef):
    rows = row_boxes(design, lef)
    cells = [name for name, component in design.components.items()
             if lef.macros.get(component["master"], {}).get("class", "").startswith("CORE")]
    for macro in macros_of(design, lef):
        keepout = grow(design.box(macro, lef), MIN_HALO)
        for row in rows:
            if not report.check(not overlaps(row, keepout), level,
                                f"rows reach within {MIN_HALO} um of macro {macro}"):
                break
        for cell in cells:
            if design.components[cell]["place"] and overlaps(design.box(cell, lef), keepout):
                report.check(False, level, f"cell {cell} stands in the halo of macro {macro}")
                break


def pin_box(pin):
    x, y, _ = pin["place"]
    return [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in pin["shapes"]]


def pin_side(design, pin):
    left, bottom, right, top = design.die_box()
    shapes = pin_box(pin)
    if not shapes:
        return None, set()
    layers = {shape[0] for shape in shapes}
    x0 = min(shape[1] for shape in shapes)
    y0 = min(shape[2] for shape in shapes)
    x1 = max(shape[3] for shape in shapes)
    y1 = max(shape[4] for shape in shapes)
    if x0 <= left + EPSILON:
        return "west", layers
    if y0 <= bottom + EPSILON:
        return "south", layers
    if x1 >= right - EPSILON:
        return "east", layers
    if y1 >= top - EPSILON:
        return "north", layers
    return "notch", layers


def check_layers(report, level, design, settings):
    low, high = SIGNAL_LAYERS[level]
    values = dict(word.split("=", 1) for word in settings if "=" in word)
    for key, wanted in (("MIN_ROUTING_LAYER", low), ("MAX_ROUTING_LAYER", high)):
        report.check(values.get(key) == wanted, level,
                     f"the flow sets {key} to {values.get(key, 'nothing')}, the target is {wanted}")
    clock = values.get("MIN_CLK_ROUTING_LAYER", "")
    report.check(layer_number(clock) is not None and layer_number(low) <= layer_number(clock) <= layer_number(high),
                 level, f"the flow sets MIN_CLK_ROUTING_LAYER to {clock or 'nothing'}, outside {low}-{high}")
    top_signal = layer_number(high)
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, *_ in pin["shapes"]:
            if not report.check(layer_number(layer) is not None and layer_number(layer) <= top_signal, level,
                                f"signal pin {name} is on {layer}, above {high}"):
                break
    for name, layers in design.wire_layers.items():
        above = sorted(layer for layer in layers if layer_number(layer) > top_signal)
        report.check(not above, level, f"signal net {name} is routed on {' '.join(above)}")
    supply = set()
    for layers in design.special_layers.values():
        supply |= layers
    wanted = SUPPLY_LAYERS[level]
    report.check(wanted <= supply, level,
                 f"supply grid lacks {' '.join(sorted(wanted - supply))}")
    highest = max(layer_number(layer) for layer in wanted)
    report.check(all(layer_number(layer) <= highest for layer in supply), level,
                 f"supply grid reaches above M{highest}")


class Chains:
    """Scan paths, traced through buffers and inverters from each scan_in port."""

    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.pin_net = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net

    def master(self, inst):
        return self.lef.macros.get(self.design.components[inst]["master"], {"pins": {}, "class": ""})

    def is_flop(self, inst):
        return re.match(r"(DFF|SDF|ASYNC_DFF)", self.design.components[inst]["master"]) is not None

    def is_reset_sync(self, inst):
        """ASAP7 scan flops have no reset pin, so only reset synchronizers keep an asynchronous one."""
        pins = self.master(inst)["pins"]
        return ("RESETN" in pins or "SETN" in pins) and re.search(r"reset", inst, re.I) is not None

    def is_scan_flop(self, inst):
        return self.design.components[inst]["master"].startswith("SDF")

    def outputs(self, inst):
        return [pin for pin, info in self.master(inst)["pins"].items()
                if info["direction"] == "OUTPUT" and info["use"] == "SIGNAL"]

    def is_repeater(self, inst):
        master = self.master(inst)
        signal = [pin for pin, info in master["pins"].items() if info["use"] == "SIGNAL"]
        name = self.design.components[inst]["master"]
        return len(signal) == 2 and re.match(r"(BUF|INV|HB)", name) is not None

    def next_stops(self, net, depth=0):
        stops = []
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    stops.append(("port", pin))
            elif inst in self.design.components:
                component = self.design.components[inst]
                if component["master"] == BANK and pin.startswith("scan_in"):
                    stops.append(("bank", inst, pin))
                elif self.is_scan_flop(inst) and pin == "SI":
                    stops.append(("flop", inst))
                elif self.is_repeater(inst) and pin not in self.outputs(inst) and depth < 50:
                    for out in self.outputs(inst):
                        stops += self.next_stops(self.pin_net.get((inst, out)), depth + 1)
        return stops

    def trace(self, port):
        flops = 0
        banks = []
        last = None
        net = self.pin_net.get(("PIN", port))
        seen = set()
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                return flops, banks, None, f"{len(stops)} next scan stops after {flops} flops"
            stop = stops[0]
            if stop[0] == "port":
                if last and re.search(r"sync\W+meta", last):
                    return flops, banks, stop[1], f"it ends on the synchronizer stage {last}"
                return flops, banks, stop[1], None
            if stop[0] == "bank":
                banks.append((stop[1], stop[2]))
                last = None
                net = self.pin_net.get((stop[1], stop[2].replace("scan_in", "scan_out")))
                continue
            inst = stop[1]
            if inst in seen:
                return flops, banks, None, "loop"
            seen.add(inst)
            last = inst
            flops += 1
            outputs = self.outputs(inst)
            net = self.pin_net.get((inst, outputs[0])) if outputs else None


def check_scan(report, level, design, lef, bank_chains=None):
    chains = Chains(design, lef)
    flops = [inst for inst in design.components if chains.is_flop(inst)]
    reset_sync = [inst for inst in flops if chains.is_reset_sync(inst)]
    plain = [inst for inst in flops if not chains.is_scan_flop(inst) and inst not in reset_sync]
    report.check(not plain, level,
                 f"{len(plain)} of {len(flops)} flops are not scan flops, first {plain[:3]}")
    ports = sorted((name for name in design.pins if name.startswith("scan_in")),
                   key=lambda name: int(re.search(r"\d+", name).group()))
    report.check(ports, level, "no scan_in ports")
    counts = {}
    own = 0
    for port in ports:
        count, banks, end, fault = chains.trace(port)
        if not report.check(fault is None, level, f"chain {port} is not stitched right: {fault}"):
            continue
        own += count
        for _, pin in banks:
            if report.check(bank_chains and pin in bank_chains, level,
                            f"chain {port} passes bank pin {pin}, whose chain is not known"):
                count += bank_chains[pin]
        expected = port.replace("scan_in", "scan_out")
        report.check(end == expected, level, f"chain {port} ends at {end}, not {expected}")
        report.check(count <= CHAIN_MAX, level, f"chain {port} holds {count} flops, more than {CHAIN_MAX}")
        counts[port] = count
    if counts:
        report.note(level, f"{len(counts)} chains, longest {max(counts.values())} flops, "
                           f"{own} of this level's {len(flops)} flops on chains, in {os.path.basename(design.path)} "
                           f"(the spares stage adds its flops to the chains later)")
    return counts


def check_bank(report, design, lef, settings):
    level = "bank"
    report.check(len(design.die) == 4, level, f"die is not a rectangle ({len(design.die)} corners)")

    # utilization
    rows = row_boxes(design, lef)
    if report.check(rows, level, "no rows"):
        core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = 0.0
        for component in design.components.values():
            macro = lef.macros.get(component["master"])
            if macro and not re.match(r"(FILLER|DECAP)", component["master"]):
                used += macro["size"][0] * macro["size"][1]
        utilization = 100.0 * used / core_area
        report.note(level, f"utilization {utilization:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core")
        report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, level,
                     f"utilization {utilization:.1f}% is outside {UTILIZATION} +- {UTILIZATION_TOLERANCE}%")

    check_halos(report, level, design, lef)

    # link pins on the south edge
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["place"]:
            continue
        side, _ = pin_side(design, pin)
        report.check(side == "south", level, f"pin {name} is on the {side} edge, not the south edge")

    # data macros in mirrored pairs facing one channel
    data = [name for name in macros_of(design, lef) if design.components[name]["master"] == DATA_MACRO]
    report.check(len(data) == 8, level, f"{len(data)} data macros, expected 8")
    facing = {}
    for name in data:
        orient = design.components[name]["place"][2]
        if report.check(orient in ("N", "FN", "S", "FS"), level, f"data macro {name} is turned ({orient})"):
            facing[name] = "west" if orient in ("N", "FS") else "east"
    for name in facing:
        box = design.box(name, lef)
        partners = [other for other in facing if other != name
                    and abs(design.box(other, lef)[1] - box[1]) < EPSILON
                    and facing[other] != facing[name]
                    and ((facing[name] == "east" and design.box(other, lef)[0] >= box[2] - EPSILON)
                         or (facing[name] == "west" and design.box(other, lef)[2] <= box[0] + EPSILON))]
        nearest = sorted(partners, key=lambda other: abs(design.box(other, lef)[0] - box[0]))
        blocked = False
        if nearest:
            partner_box = design.box(nearest[0], lef)
            between = (min(box[2], partner_box[2]), box[1], max(box[0], partner_box[0]), box[3])
            blocked = any(overlaps(design.box(other, lef), between) for other in data if other not in (name, nearest[0]))
        report.check(nearest and not blocked, level,
                     f"data macro {name} has no mirrored partner facing its pins across a channel")

    check_layers(report, level, design, settings)
    return check_scan(report, level, design, lef)


def check_top(report, design, lef, settings, bank_chains):
    level = "top"
    banks = [name for name in macros_of(design, lef) if design.components[name]["master"] == BANK]
    report.check(len(banks) == 8, level, f"{len(banks)} banks, expected 8")

    # die outline with the notch at the northeast corner
    left, bottom, right, top = design.die_box()
    report.check(len(design.die) == 6, level, f"die has {len(design.die)} corners, an L has 6")
    notch = [(x, y) for x, y in design.die if left + EPSILON < x < right - EPSILON and bottom + EPSILON < y < top - EPSILON]
    report.check(len(notch) == 1 and notch[0][0] > (left + right) / 2 and notch[0][1] > (bottom + top) / 2, level,
                 "the die's notch is not at its northeast corner")

    # orientation
    for name in banks:
        orient = design.components[name]["place"][2]
        report.check(orient == "N", level, f"bank {name} is placed {orient}, not R0")

    check_halos(report, level, design, lef)

    # channels between neighbouring banks
    boxes = {name: design.box(name, lef) for name in banks}
    widths = []
    for name in banks:
        box = boxes[name]
        for direction in ("east", "north"):
            if direction == "east":
                gaps = [boxes[other][0] - box[2] for other in banks
                        if boxes[other][0] >= box[2] - EPSILON and min(box[3], boxes[other][3]) - max(box[1], boxes[other][1]) > EPSILON]
            else:
                gaps = [boxes[other][1] - box[3] for other in banks
                        if boxes[other][1] >= box[3] - EPSILON and min(box[2], boxes[other][2]) - max(box[0], boxes[other][0]) > EPSILON]
            if gaps:
                widths.append(min(gaps))
                report.check(min(gaps) <= CHANNEL_MAX + EPSILON, level,
                             f"channel {direction} of {name} is {min(gaps):.3f} um, above {CHANNEL_MAX} um")
    if widths:
        report.note(level, f"{len(widths)} channels, {min(widths):.3f} to {max(widths):.3f} um")

    # pin sides
    sides = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not report.check(pin["place"] is not None, level, f"pin {name} is not placed"):
            continue
        side, layers = pin_side(design, pin)
        sides[side] = sides.get(side, 0) + 1
        if name.startswith("core"):
            y = pin["place"][1]
            report.check(side == "west" and y - bottom <= CORE_PIN_REACH, level,
                         f"core pin {name} is on the {side} edge at y {y:.1f}, not on the west edge within {CORE_PIN_REACH} um of the south")
            report.check(layers <= CORE_PIN_LAYERS, level, f"core pin {name} is on {' '.join(sorted(layers))}")
        else:
            report.check(side == "south", level, f"pin {name} is on the {side} edge, not the south edge")
    report.note(level, "pins per edge: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))

    check_layers(report, level, design, settings)
    check_scan(report, level, design, lef, bank_chains)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank-def", required=True, help="placed bank")
    parser.add_argument("--top-def", required=True, help="placed top")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, memory and bank LEFs")
    parser.add_argument("--bank-settings", nargs="+", required=True, help="the bank flow's layout settings, KEY=VALUE")
    parser.add_argument("--top-settings", nargs="+", required=True, help="the top flow's layout settings, KEY=VALUE")
    args = parser.parse_args()

    report = Report()
    for path in [args.bank_def, args.top_def, *args.lef]:
        report.check(os.path.isfile(path), "input", f"{path} is missing")
    if report.misses:
        for miss in report.misses:
            print(f"MISS {miss}")
        return 1

    lef = Lef(args.lef)
    bank_chains = check_bank(report, Def(args.bank_def), lef, args.bank_settings)
    check_top(report, Def(args.top_def), lef, args.top_settings, bank_chains)

    for miss in report.misses:
        print(f"MISS {miss}")
    print(f"floorplan and scan: {len(report.misses)} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
