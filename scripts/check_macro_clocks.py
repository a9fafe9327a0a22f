#!/usr/bin/env python3
"""Every memory macro of a flat netlist takes the rising edge of its clock port."""

import argparse
import re
import sys

# Clock cells, by master name: the pin that the clock enters, and whether
# the cell inverts it. A clock that passes any other cell is a miss.
CLOCK_CELLS = [
    (r"(INV|CKINVDC)x", "A", True),
    (r"(BUF|HB\d)x", "A", False),
    (r"ICGx", "CLK", False),
]
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, aliases from assigns, and the input ports."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    aliases = {left.strip(): right.strip() for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M)}
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        inputs.update(name.strip().lstrip("\\") for name in declaration.split(","))
    return instances, aliases, inputs


def trace(net, drivers, aliases, inputs, limit=200):
    """(source port, inversions, cells passed) back from a net, or raise ValueError."""
    inversions, path = 0, []
    for _ in range(limit):
        net = net.lstrip("\\")
        if net in inputs:
            return net, inversions, path
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            raise ValueError(f"net {net} has no driver")
        name, master = drivers[net]
        for pattern, pin, inverting in CLOCK_CELLS:
            if re.match(pattern, master):
                break
        else:
            raise ValueError(f"the clock passes {name} ({master})")
        inversions += inverting
        path.append(name)
        net = instances_by_name[name][1][pin]
    raise ValueError("the trace did not end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="flat netlists of the bank")
    parser.add_argument("--macros", default=r"fakeram", help="masters that are memory macros")
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--clock-port", default="clk")
    args = parser.parse_args()

    misses = 0
    for path in args.netlists:
        global instances_by_name
        instances_by_name, aliases, inputs = read_netlist(path)
        drivers = {}
        for name, (master, pins) in instances_by_name.items():
            for pin, net in pins.items():
                if pin in OUTPUTS and net:
                    drivers[net.lstrip("\\")] = (name, master)
        macros = {name: pins for name, (master, pins) in instances_by_name.items() if re.match(args.macros, master)}
        if not macros:
            print(f"MISS {path}: no memory macros found")
            misses += 1
            continue
        depths = []
        for name, pins in sorted(macros.items()):
            try:
                port, inversions, path_cells = trace(pins[args.clock_pin], drivers, aliases, inputs)
            except (KeyError, ValueError) as error:
                print(f"MISS {path}: {name}: {error}")
                misses += 1
                continue
            if port != args.clock_port or inversions % 2:
                print(f"MISS {path}: {name} is clocked from {port} through {inversions} inversions "
                      f"({', '.join(path_cells) or 'no cells'})")
                misses += 1
            depths.append(len(path_cells))
        if depths:
            print(f"{path}: {len(macros)} macros, clock from {args.clock_port} through 0 to {max(depths)} cells, "
                  f"every one on the rising edge" if not misses else f"{path}: {len(macros)} macros traced")
    print(f"macro clocks: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
