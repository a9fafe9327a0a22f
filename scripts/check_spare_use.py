#!/usr/bin/env python3
"""Spare cells that a metal-only stepping used, from two netlists of one level.

A0 and B0 are flat netlists written from the routed layouts. A pin counts as
unchanged while its net keeps the same driver (an input) or the same loads
(an output), whatever the net is called, so nets that the rewiring renamed
do not show.
"""

import argparse
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(\d+)_([a-z]+)(\d*)$")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "wand", "wor"}
PORT = "<port>"
CONSTANT = "<constant>"


class ParseError(Exception):
    pass


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("mark", mark))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base = value[1].lower() if value[0] in "sS" else value[0].lower()
    digits = value[2:] if value[0] in "sS" else value[1:]
    digits = digits.replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    if width:
        bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"{CONSTANT}{bit.lower()}" for bit in bits]


class Netlist:
    """Instances, pins and nets of a flat structural module."""

    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.pins = {}
        self.ports = {}
        self.vectors = {}
        self.parent = {}
        try:
            with open(path) as handle:
                self.tokens = tokenize(handle.read())
        except OSError as error:
            raise ParseError(f"{path}: {error.strerror}") from error
        self.position = 0
        self.parse()
        del self.tokens

    # tokens
    def peek(self):
        if self.position >= len(self.tokens):
            raise ParseError(f"{self.path}: unexpected end of file")
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            wanted = value or kind
            raise ParseError(f"{self.path}: expected {wanted} at token {self.position}, found '{token[1]}'")
        self.position += 1
        return token[1]

    def at(self, value):
        return self.position < len(self.tokens) and self.tokens[self.position][1] == value

    # nets, joined by assign statements
    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    # module
    def parse(self):
        modules = 0
        while self.position < len(self.tokens):
            self.take("id", "module")
            modules += 1
            if modules > 1:
                raise ParseError(f"{self.path}: more than one module; a flat netlist is expected")
            self.name = self.take("id")
            if self.at("("):
                self.take(value="(")
                while not self.at(")"):
                    self.take()
                self.take(value=")")
            self.take(value=";")
            while not self.at("endmodule"):
                self.statement()
            self.take("id", "endmodule")
        if not modules:
            raise ParseError(f"{self.path}: no module")
        if not self.masters:
            raise ParseError(f"{self.path}: no instances")

    def statement(self):
        word = self.take("id")
        if word in DECLARATIONS:
            self.declaration(word)
        elif word == "assign":
            while True:
                left = self.expression()
                self.take(value="=")
                right = self.expression()
                if len(left) != len(right):
                    raise ParseError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.join(target, source)
                if not self.at(","):
                    break
                self.take(value=",")
            self.take(value=";")
        else:
            self.instance(word)

    def range(self):
        self.take(value="[")
        high = int(self.take("num"))
        self.take(value=":")
        low = int(self.take("num"))
        self.take(value="]")
        return high, low

    def declaration(self, kind):
        span = self.range() if self.at("[") else None
        while True:
            name = self.take("id")
            if span:
                self.vectors[name] = span
            if kind in ("input", "output", "inout"):
                for bit in self.bits_of(name, span):
                    self.ports[bit] = kind
            if not self.at(","):
                break
            self.take(value=",")
        self.take(value=";")

    @staticmethod
    def bits_of(name, span):
        if not span:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if not self.at(","):
                    break
                self.take(value=",")
            self.take(value="}")
            return bits
        if token[0] == "const":
            self.take()
            return constant_bits(token[1])
        name = self.take("id")
        if self.at("["):
            self.take(value="[")
            high = int(self.take("num"))
            low = high
            if self.at(":"):
                self.take()
                low = int(self.take("num"))
            self.take(value="]")
            if high == low:
                return [f"{name}[{high}]"]
            return self.bits_of(name, (high, low))
        return self.bits_of(name, self.vectors.get(name))

    def instance(self, master):
        if self.at("#"):
            raise ParseError(f"{self.path}: parameters on an instance of {master}")
        name = self.take("id")
        if name in self.masters:
            raise ParseError(f"{self.path}: instance {name} appears twice")
        self.masters[name] = master
        self.take(value="(")
        while not self.at(")"):
            self.take(value=".")
            pin = self.take("id")
            self.take(value="(")
            bits = [] if self.at(")") else self.expression()
            self.take(value=")")
            if len(bits) == 1:
                self.pins[(name, pin)] = bits[0]
            else:
                for index, bit in zip(range(len(bits) - 1, -1, -1), bits):
                    self.pins[(name, f"{pin}[{index}]")] = bit
            if self.at(","):
                self.take()
        self.take(value=")")
        self.take(value=";")

    # connectivity
    def connect(self, directions):
        """Nets by their root, each with its terminals, and the drivers."""
        self.net_of = {}
        self.terminals = defaultdict(list)
        self.outputs = set()
        unknown = set()
        for (instance, pin), bit in self.pins.items():
            net = self.find(bit)
            self.net_of[(instance, pin)] = net
            self.terminals[net].append((instance, pin))
            direction = directions.get(self.masters[instance], {}).get(pin)
            if direction is None:
                unknown.add(f"{self.masters[instance]}/{pin}")
            elif direction in ("OUTPUT", "INOUT"):
                self.outputs.add((instance, pin))
        if unknown:
            sample = ", ".join(sorted(unknown)[:5])
            raise ParseError(f"{self.path}: {len(unknown)} pins have no direction in the LEF files ({sample})")
        for bit, kind in self.ports.items():
            net = self.find(bit)
            self.terminals[net].append((PORT, bit))
            if kind in ("input", "inout"):
                self.outputs.add((PORT, bit))
        for net in list(self.terminals):
            if net.startswith(CONSTANT):
                self.terminals[net].append((CONSTANT, net[len(CONSTANT):]))
                self.outputs.add((CONSTANT, net[len(CONSTANT):]))

    def signature(self, instance, pin):
        """What a pin is joined to: its driver, or the loads that it drives."""
        net = self.net_of.get((instance, pin))
        if net is None:
            return None
        terminals = self.terminals[net]
        if (instance, pin) in self.outputs:
            return ("loads", frozenset(t for t in terminals if t != (instance, pin)))
        drivers = frozenset(t for t in terminals if t in self.outputs)
        if drivers:
            return ("driver", drivers)
        return ("floating", frozenset(t for t in terminals if t != (instance, pin)))


def read_directions(paths):
    """Pin directions of every LEF macro."""
    directions = {}
    for path in paths:
        macro = pin = None
        try:
            handle = open(path)
        except OSError as error:
            raise ParseError(f"{path}: {error.strerror}") from error
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    directions[macro][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not directions:
        raise ParseError("no LEF macro read")
    return directions


def describe(signature):
    if signature is None:
        return "open"
    kind, terminals = signature
    names = sorted(f"{i}/{p}" if i not in (PORT, CONSTANT) else (f"port {p}" if i == PORT else f"constant {p}")
                   for i, p in terminals)
    shown = ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")
    if kind == "driver":
        return f"driven by {shown}"
    if kind == "loads":
        return f"drives {shown}" if names else "drives nothing"
    return f"undriven, with {shown}" if names else "undriven"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--a0", required=True, help="A0 netlist")
    parser.add_argument("--b0", required=True, help="B0 netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    parser.add_argument("--limit", type=int, default=30, help="most spare cells the change may use")
    parser.add_argument("--level", default="", help="name printed with the results")
    parser.add_argument("--show", type=int, default=40, help="most cells printed in each list")
    args = parser.parse_args()
    label = f"spare use{' ' + args.level if args.level else ''}"

    try:
        directions = read_directions(args.lef)
        old = Netlist(args.a0)
        new = Netlist(args.b0)
        old.connect(directions)
        new.connect(directions)
    except ParseError as error:
        print(f"{label}: FAIL cannot read: {error}")
        return 2

    failures = []
    print(f"{label}: A0 {args.a0} ({len(old.masters)} instances), B0 {args.b0} ({len(new.masters)} instances)")
    if old.name != new.name:
        failures.append(f"the modules differ: {old.name} in A0, {new.name} in B0")
    if old.ports != new.ports:
        for bit in sorted(set(old.ports) ^ set(new.ports)):
            failures.append(f"port {bit} is only in {'A0' if bit in old.ports else 'B0'}")
        for bit in sorted(b for b in set(old.ports) & set(new.ports) if old.ports[b] != new.ports[b]):
            failures.append(f"port {bit} changed from {old.ports[bit]} to {new.ports[bit]}")

    # instances and masters
    removed = sorted(set(old.masters) - set(new.masters))
    added = sorted(set(new.masters) - set(old.masters))
    remastered = sorted(n for n in set(old.masters) & set(new.masters) if old.masters[n] != new.masters[n])
    for name in removed[:args.show]:
        failures.append(f"{name} ({old.masters[name]}) was removed")
    for name in added[:args.show]:
        failures.append(f"{name} ({new.masters[name]}) was added")
    for name in remastered[:args.show]:
        failures.append(f"{name} changed master from {old.masters[name]} to {new.masters[name]}")
    extra = max(0, len(removed) - args.show) + max(0, len(added) - args.show) + max(0, len(remastered) - args.show)
    if extra:
        failures.append(f"{extra} more instances added, removed or changed in master")

    # connections of every instance that both hold
    pins_by_instance = defaultdict(set)
    for netlist in (old, new):
        for instance, pin in netlist.pins:
            pins_by_instance[instance].add(pin)
    used = []
    ties = []
    changed = []
    for instance in sorted(set(old.masters) & set(new.masters)):
        differences = []
        for pin in sorted(pins_by_instance[instance]):
            before = old.signature(instance, pin)
            after = new.signature(instance, pin)
            if before != after:
                differences.append((pin, before, after))
        if not differences:
            continue
        spare = SPARE.match(instance)
        if spare and spare.group(2) == "tie":
            gained = any(after and before and after[0] == "loads" and not after[1] <= before[1]
                         for _, before, after in differences)
            (used if gained else ties).append((instance, differences))
        elif spare:
            used.append((instance, differences))
        else:
            changed.append((instance, differences))

    def show(title, entries):
        print(f"{label}: {title}: {len(entries)}")
        for instance, differences in entries[:args.show]:
            print(f"  {instance} ({new.masters[instance]})")
            for pin, before, after in differences:
                print(f"    {pin}: {describe(before)}  ->  {describe(after)}")
        if len(entries) > args.show:
            print(f"  ... and {len(entries) - args.show} more")

    show("spare cells used", used)
    show("spare ties that lost loads", ties)
    show("other cells with changed connections", changed)

    if len(used) > args.limit:
        failures.append(f"{len(used)} spare cells used, over the limit of {args.limit}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"{label}: FAIL ({len(failures)} failures)")
        return 1
    print(f"{label}: PASS ({len(used)} spare cells used of at most {args.limit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
