#!/usr/bin/env python3
"""Congestion map of a level from the flow's own global routes."""

import argparse
import re
import struct
import sys
import zlib

# Layers that carry signals, with their direction and track pitch in um
LAYERS = {"Metal1": ("h", 0.42), "Metal2": ("v", 0.48), "Metal3": ("h", 0.42), "Metal4": ("v", 0.48),
          "Metal5": ("h", 0.42)}
SRAM_BLOCKED = ("Metal1", "Metal2", "Metal3", "Metal4")


def read_adjustments(setup):
    text = open(setup).read()
    match = re.search(r"set layer_adjustments \{([^}]*)\}", text)
    if not match:
        sys.exit(f"congestion map: no layer_adjustments in {setup}")
    adjustments = {}
    words = match.group(1).split()
    for layers, share in zip(words[0::2], words[1::2]):
        if "-" in layers:
            first, last = (int(name[-1]) for name in layers.split("-"))
            names = [f"Metal{index}" for index in range(first, last + 1)]
        else:
            names = [layers]
        for name in names:
            adjustments[name] = float(share)
    return adjustments


def read_size(lef, macro):
    text = open(lef).read()
    match = re.search(r"MACRO\s+" + re.escape(macro) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"congestion map: no size of {macro} in {lef}")
    return float(match.group(1)), float(match.group(2))


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    blocks = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components):
        blocks.append((match.group(1), match.group(2), float(match.group(3)) / units, float(match.group(4)) / units,
                       match.group(5)))
    return units, die, blocks


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def colour(ratio):
    stops = [(0.0, (20, 30, 90)), (0.4, (30, 120, 200)), (0.7, (60, 190, 80)), (0.9, (240, 220, 40)),
             (1.0, (240, 120, 30)), (1.2, (220, 20, 20))]
    if ratio >= stops[-1][0]:
        return stops[-1][1]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True, help="level's setup.tcl with its layer adjustments")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of hard blocks")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    adjustments = read_adjustments(arguments.setup)
    units, die, blocks = read_def(arguments.def_file)
    sizes = {}
    for name, master, *_ in blocks:
        if master.startswith("RM_IHPSG13") or master == "trace_lane":
            if master not in sizes:
                for lef in arguments.lef:
                    if re.search(r"MACRO\s+" + re.escape(master) + r"\b", open(lef).read()):
                        sizes[master] = read_size(lef, master)
                if master not in sizes:
                    sys.exit(f"congestion map: no LEF gives the size of {master}")

    # Read the global routes, one box a line inside each net
    nets = []
    gcell = None
    with open(arguments.guides) as guides:
        for line in guides:
            parts = line.split()
            if parts == ["("]:
                nets.append([])
            elif len(parts) == 5 and parts[4] in LAYERS and nets:
                x0, y0, x1, y1 = (float(value) / units for value in parts[:4])
                nets[-1].append((x0, y0, x1, y1, parts[4]))
                side = min(x1 - x0, y1 - y0)
                gcell = side if gcell is None else min(gcell, side)
    boxes = sum(len(net) for net in nets)
    if not boxes or not gcell:
        sys.exit("congestion map: no global routes in " + arguments.guides)

    # Count each net once on every gcell edge that one of its wires crosses, by the direction of the wire
    # The router joins the strip that the die's edge cuts from the last gcell to its neighbour
    columns = max(int((die[2] - die[0]) / gcell), 1)
    rows = max(int((die[3] - die[1]) / gcell), 1)
    demand = {direction: [0] * (columns * rows) for direction in "hv"}
    for net in nets:
        crossed = set()
        for x0, y0, x1, y1, layer in net:
            direction = LAYERS[layer][0]
            first_column, last_column = int(round((x0 - die[0]) / gcell)), int(round((x1 - die[0]) / gcell)) - 1
            first_row, last_row = int(round((y0 - die[1]) / gcell)), int(round((y1 - die[1]) / gcell)) - 1
            first_column, last_column = min(first_column, columns - 1), min(last_column, columns - 1)
            first_row, last_row = min(first_row, rows - 1), min(last_row, rows - 1)
            if direction == "h":
                for row in range(first_row, last_row + 1):
                    for column in range(first_column, last_column):
                        crossed.add(("h", row * columns + column))
            else:
                for column in range(first_column, last_column + 1):
                    for row in range(first_row, last_row):
                        crossed.add(("v", row * columns + column))
        for direction, index in crossed:
            if index < columns * rows:
                demand[direction][index] += 1

    # Tracks of each direction in each gcell, none over a lane and only Metal5 over an SRAM
    full = {direction: sum(gcell / pitch * (1 - adjustments.get(layer, 0.0))
                           for layer, (kind, pitch) in LAYERS.items() if kind == direction) for direction in "hv"}
    over_sram = {direction: sum(gcell / pitch * (1 - adjustments.get(layer, 0.0))
                                for layer, (kind, pitch) in LAYERS.items()
                                if kind == direction and layer not in SRAM_BLOCKED) for direction in "hv"}
    capacity = {direction: [full[direction]] * (columns * rows) for direction in "hv"}
    last_width = ((die[2] - die[0]) - (columns - 1) * gcell) / gcell
    last_height = ((die[3] - die[1]) - (rows - 1) * gcell) / gcell
    for row in range(rows):
        capacity["v"][row * columns + columns - 1] *= last_width
    for column in range(columns):
        capacity["h"][(rows - 1) * columns + column] *= last_height

    outlines = []
    for name, master, x, y, orient in blocks:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        outlines.append((x, y, x + width, y + height, master == "trace_lane"))
        for column in range(int((x - die[0]) / gcell), int((x + width - die[0]) / gcell)):
            for row in range(int((y - die[1]) / gcell), int((y + height - die[1]) / gcell)):
                if 0 <= column < columns and 0 <= row < rows:
                    for direction in "hv":
                        capacity[direction][row * columns + column] = (
                            0.0 if master == "trace_lane" else over_sram[direction])

    # Draw the worse direction of each gcell, blocks in grey with their outlines
    scale = arguments.width / (die[2] - die[0])
    height_pixels = int((die[3] - die[1]) * scale)
    pixels = bytearray(arguments.width * height_pixels * 3)
    worst, worst_place = 0.0, (0.0, 0.0)
    for pixel_row in range(height_pixels):
        row = int((height_pixels - 1 - pixel_row) / scale / gcell)
        for pixel_column in range(arguments.width):
            column = int(pixel_column / scale / gcell)
            index = min(row, rows - 1) * columns + min(column, columns - 1)
            ratios = [demand[d][index] / capacity[d][index] for d in "hv" if capacity[d][index] > 0]
            if ratios:
                ratio = max(ratios)
                if ratio > worst:
                    worst, worst_place = ratio, (column * gcell + die[0], row * gcell + die[1])
                rgb = colour(ratio)
            else:
                rgb = (90, 90, 90)
            offset = (pixel_row * arguments.width + pixel_column) * 3
            pixels[offset:offset + 3] = bytes(rgb)
    for x0, y0, x1, y1, lane in outlines:
        left, right = int(x0 * scale), min(int(x1 * scale), arguments.width - 1)
        top, bottom = int((die[3] - y1) * scale), min(int((die[3] - y0) * scale), height_pixels - 1)
        for pixel_column in range(left, right + 1):
            for pixel_row in (top, bottom):
                offset = (pixel_row * arguments.width + pixel_column) * 3
                pixels[offset:offset + 3] = b"\xff\xff\xff"
        for pixel_row in range(top, bottom + 1):
            for pixel_column in (left, right):
                offset = (pixel_row * arguments.width + pixel_column) * 3
                pixels[offset:offset + 3] = b"\xff\xff\xff"
    write_png(arguments.output, arguments.width, height_pixels, pixels)
    print(f"congestion map: {len(nets)} nets, {boxes} route boxes, gcell {gcell:.2f} um, worst gcell at {worst:.0%} of its tracks "
          f"near ({worst_place[0]:.1f}, {worst_place[1]:.1f}) um, "
          f"written to {arguments.output}")


if __name__ == "__main__":
    main()
