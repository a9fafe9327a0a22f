#!/usr/bin/env python3
"""Routing usage of the top's global route, by layer, at the hub's east edge and the north links' crossing."""

import argparse
import os
import re
import struct
import sys
import zlib

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
BANK = "l2_bank"


def read_tech(path):
    text = open(path).read()
    directions = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", text, re.M | re.S):
        match = re.search(r"DIRECTION (HORIZONTAL|VERTICAL)", body)
        if match:
            directions[name] = match.group(1)
    return directions


def read_obstructions(path, macro_name):
    """Obstruction and pin rectangles of one macro, by layer, in um."""
    rects = []
    inside = in_obs = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro_name
        elif inside and words[0] == "OBS":
            in_obs = True
        elif inside and in_obs and words[0] == "LAYER":
            layer = words[1]
        elif inside and in_obs and words[0] == "RECT":
            rects.append((layer, *map(float, words[1:5])))
        elif inside and words[0] == "END" and len(words) == 1:
            in_obs = False
    return rects


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
        self.die = [(int(x) / self.scale, int(y) / self.scale)
                    for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
        self.tracks = {}
        for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            self.tracks.setdefault((layer, axis), []).append(int(step) / self.scale)
        self.banks = {}
        self.cells = []
        body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for name, master, x, y, orient in re.findall(r"- (\S+) (\S+)(?: \+ \S+)*? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", body):
            if master == BANK:
                self.banks[name] = (int(x) / self.scale, int(y) / self.scale, orient)
            else:
                self.cells.append((master, int(x) / self.scale, int(y) / self.scale))
        self.stripes = []
        special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) / 2
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            self.stripes.append((layer, *[value / self.scale for value in box]))


def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


class Grid:
    def __init__(self, layout, tile):
        xs = [x for x, _ in layout.die]
        ys = [y for _, y in layout.die]
        self.tile = tile
        self.width = max(xs)
        self.height = max(ys)
        self.columns = int(np.ceil(self.width / tile))
        self.rows = int(np.ceil(self.height / tile))
        self.demand = {layer: np.zeros((self.rows, self.columns)) for layer in LAYERS}
        self.capacity = {layer: np.zeros((self.rows, self.columns)) for layer in LAYERS}

    def spans(self, low, high, count):
        """Tile indices and the length of [low, high] in each."""
        first = max(0, int(low // self.tile))
        last = min(count - 1, int(high // self.tile))
        for index in range(first, last + 1):
            length = min(high, (index + 1) * self.tile) - max(low, index * self.tile)
            if length > 0:
                yield index, length

    def add_box(self, array, box, horizontal, pitch, sign):
        x0, y0, x1, y1 = box
        for row, height in self.spans(y0, y1, self.rows):
            for column, width in self.spans(x0, x1, self.columns):
                if horizontal:
                    tracks = min(self.tile / pitch, height / pitch + 1)
                    array[row, column] += sign * width * tracks
                else:
                    tracks = min(self.tile / pitch, width / pitch + 1)
                    array[row, column] += sign * height * tracks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--congestion", required=True, help="the router's congestion report, absent when there is no overflow")
    parser.add_argument("--tile", type=float, default=4.0)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    directions = read_tech(args.tech_lef)
    layout = Layout(args.def_path)
    grid = Grid(layout, args.tile)

    # capacity: tracks, less supply straps and bank obstructions
    obstructions = read_obstructions(args.bank_lef, BANK)
    for layer in LAYERS:
        horizontal = directions[layer] == "HORIZONTAL"
        pitch = 1.0 / sum(1.0 / step for step in layout.tracks[(layer, "Y" if horizontal else "X")])
        grid.capacity[layer] += grid.tile * grid.tile / pitch
        for stripe in layout.stripes:
            if stripe[0] == layer:
                grid.add_box(grid.capacity[layer], stripe[1:], horizontal, pitch, -1)
        for x, y, orient in layout.banks.values():
            for rect_layer, x0, y0, x1, y1 in obstructions:
                if rect_layer == layer:
                    grid.add_box(grid.capacity[layer], (x + x0, y + y0, x + x1, y + y1), horizontal, pitch, -1)
        grid.capacity[layer] = np.maximum(grid.capacity[layer], 0.0)

    # demand: global route segments along each layer
    scale = layout.scale
    for line in open(args.segments):
        words = line.split()
        if len(words) != 6 or words[2] != words[5] or words[2] not in grid.demand:
            continue
        x0, y0, x1, y1 = (int(words[0]) / scale, int(words[1]) / scale, int(words[3]) / scale, int(words[4]) / scale)
        array = grid.demand[words[2]]
        if y0 == y1:
            row = min(grid.rows - 1, int(y0 // grid.tile))
            for column, length in grid.spans(min(x0, x1), max(x0, x1), grid.columns):
                array[row, column] += length
        elif x0 == x1:
            column = min(grid.columns - 1, int(x0 // grid.tile))
            for row, length in grid.spans(min(y0, y1), max(y0, y1), grid.rows):
                array[row, column] += length

    # places
    boxes = {}
    for name, (x, y, _) in layout.banks.items():
        boxes[name] = (x, y)
    bank_bottom = min(y for _, y in boxes.values())
    bank_width = None
    with open(args.bank_lef) as lef:
        size = re.search(r"MACRO " + BANK + r".*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S)
        bank_width, bank_height = float(size.group(1)), float(size.group(2))
    band_cells = sorted(x for _, x, y in layout.cells if y < bank_bottom)
    hub_east = band_cells[int(0.8 * len(band_cells))] if band_cells else 0.0
    south = sorted((x, name) for name, (x, y) in boxes.items() if y == bank_bottom)
    north = sorted((x, name) for name, (x, y) in boxes.items() if y > bank_bottom)
    north_top = min(boxes[name][1] for _, name in north)
    south_top = bank_bottom + bank_height
    crossing_left = north[0][0]
    crossing_right = north[-1][0] + bank_width
    places = [
        (f"hub east edge, band at x {hub_east - 5:.0f} to {hub_east + 5:.0f} um", (hub_east - 5, 0, hub_east + 5, bank_bottom)),
        (f"channel under {north[0][1]} to {north[-1][1]}", (crossing_left, south_top, crossing_right, north_top)),
        (f"over {south[0][1]} to {south[len(north) - 1][1]}", (crossing_left, bank_bottom, crossing_right, south_top)),
    ]
    print(f"hub east edge (80% of the band's cells lie west of it): x {hub_east:.1f} um")
    print(f"{'place':52s} " + " ".join(f"{layer:>12s}" for layer in LAYERS))
    for title, (x0, y0, x1, y1) in places:
        rows = slice(int(np.ceil(y0 / grid.tile)), int(y1 // grid.tile))
        columns = slice(int(np.ceil(x0 / grid.tile)), int(x1 // grid.tile))
        cells = []
        for layer in LAYERS:
            demand = grid.demand[layer][rows, columns]
            capacity = grid.capacity[layer][rows, columns]
            if capacity.sum() < 1e-6:
                cells.append(f"{'blocked':>12s}")
                continue
            usage = 100.0 * demand.sum() / capacity.sum()
            peak = 100.0 * np.max(np.where(capacity > 1e-6, demand / np.maximum(capacity, 1e-6), 0.0))
            cells.append(f"{usage:5.1f}% ({peak:3.0f})")
        print(f"{title:52s} " + " ".join(cells))
    print("each entry: routed length over track length in the tiles wholly inside the place, and in brackets the fullest tile, in percent")
    if os.path.exists(args.congestion):
        overflow = len(re.findall(r"^violation type", open(args.congestion).read(), re.M))
    else:
        overflow = 0
    print(f"gcells with overflow in the router's report: {overflow}")
    # Tiles along a bank edge are left out: their wires reach pins that the
    # bank's obstruction covers, which this estimate counts as no capacity.
    edge = np.zeros((grid.rows, grid.columns), dtype=bool)
    for x, y in boxes.values():
        for x0, y0, x1, y1 in ((x, y, x + bank_width, y), (x, y + bank_height, x + bank_width, y + bank_height),
                               (x, y, x, y + bank_height), (x + bank_width, y, x + bank_width, y + bank_height)):
            edge[max(0, int(y0 // grid.tile) - 1):int(y1 // grid.tile) + 2,
                 max(0, int(x0 // grid.tile) - 1):int(x1 // grid.tile) + 2] = True
    over = {layer: int(np.sum((grid.demand[layer] > grid.capacity[layer] + 1e-6) & ~edge)) for layer in LAYERS}
    print("tiles over capacity, bank edges left out: " + ", ".join(f"{layer} {count}" for layer, count in over.items()))

    # picture: fullest layer of each tile, north up
    usage = np.zeros((grid.rows, grid.columns))
    for layer in LAYERS:
        layer_usage = np.where(grid.capacity[layer] > 1e-6, grid.demand[layer] / np.maximum(grid.capacity[layer], 1e-6), 0.0)
        usage = np.maximum(usage, layer_usage)
    stops = [(0.0, (20, 20, 90)), (0.4, (30, 140, 200)), (0.7, (60, 200, 60)), (0.9, (240, 220, 40)), (1.0, (230, 40, 30))]
    image = np.zeros((grid.rows, grid.columns, 3), dtype=np.uint8)
    for row in range(grid.rows):
        for column in range(grid.columns):
            value = usage[row, column]
            color = (255, 0, 255) if value > 1.0 + 1e-6 else stops[-1][1]
            for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
                if value <= high:
                    share = (value - low) / (high - low)
                    color = tuple(int(a + (b - a) * share) for a, b in zip(low_color, high_color))
                    break
            image[row, column] = color if inside(layout.die, (column + 0.5) * grid.tile, (row + 0.5) * grid.tile) else (0, 0, 0)
    for x, y in boxes.values():
        c0, c1 = int(x // grid.tile), min(grid.columns - 1, int((x + bank_width) // grid.tile))
        r0, r1 = int(y // grid.tile), min(grid.rows - 1, int((y + bank_height) // grid.tile))
        image[r0, c0:c1 + 1] = image[r1, c0:c1 + 1] = (255, 255, 255)
        image[r0:r1 + 1, c0] = image[r0:r1 + 1, c1] = (255, 255, 255)
    zoom = 3
    image = np.repeat(np.repeat(image[::-1], zoom, axis=0), zoom, axis=1)
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(image.shape[0]))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(args.png, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
