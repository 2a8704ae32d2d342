#!/usr/bin/env python3
"""Picture of an ECO's rerouted nets"""

import argparse
import re
import sys

from congestion_map import read_size, write_png

LAYER_COLOURS = {
    'Metal1': (70, 70, 200), 'Metal2': (40, 150, 220), 'Metal3': (40, 170, 80),
    'Metal4': (220, 150, 30), 'Metal5': (200, 40, 160),
}


def read_def(path, nets):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(value) for value in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    components = text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]
    places = []
    for match in re.finditer(r'- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', components):
        places.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    section = text[text.index('\nNETS '):text.index('\nEND NETS')]
    wires = []
    for match in re.finditer(r'\n\s*- (\S+)(.*?);', section, re.S):
        if match.group(1) not in nets:
            continue
        for segment in re.finditer(r'(Metal\d) \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)', match.group(2)):
            x1, y1 = int(segment.group(2)), int(segment.group(3))
            x2 = x1 if segment.group(4) == '*' else int(segment.group(4))
            y2 = y1 if segment.group(5) == '*' else int(segment.group(5))
            wires.append((segment.group(1), x1, y1, x2, y2))
    return units, die, places, wires


def main():
    parser = argparse.ArgumentParser(description='Draw the nets that an ECO routed, over the macros and spares')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--nets', required=True, help='file with one net name a line')
    parser.add_argument('--used', required=True, help="the ECO stage's list of used spares")
    parser.add_argument('--lef', action='append', default=[], help="LEF of a macro, whose SIZE gives its box")
    parser.add_argument('--width', type=int, default=900)
    parser.add_argument('--output', required=True)
    options = parser.parse_args()

    with open(options.nets) as handle:
        nets = set(line.strip() for line in handle if line.strip())
    with open(options.used) as handle:
        used = set(line.split()[1] for line in handle if line.startswith('spare '))
    units, die, places, wires = read_def(options.def_file, nets)
    if not wires:
        sys.exit('eco map: no wire of the listed nets in %s' % options.def_file)

    # Scale the die to the picture
    scale = options.width / float(die[2] - die[0])
    width = options.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([235] * (width * height * 3))

    def fill(x1, y1, x2, y2, colour):
        left, right = sorted((int((x1 - die[0]) * scale), int((x2 - die[0]) * scale)))
        low, high = sorted((int((y1 - die[1]) * scale), int((y2 - die[1]) * scale)))
        for y in range(max(low, 0), min(high, height - 1) + 1):
            row = (height - 1 - y) * width
            for x in range(max(left, 0), min(right, width - 1) + 1):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # Draw the macros, the spares, then the wires and the spares taken
    sizes = {}
    for lef in options.lef:
        for macro in re.findall(r'MACRO\s+(\S+)', open(lef).read()):
            sizes[macro] = read_size(lef, macro)
    for name, master, x, y in places:
        if master in sizes:
            width_um, height_um = sizes[master]
            fill(x, y, x + width_um * units, y + height_um * units, (205, 205, 205))
    for name, master, x, y in places:
        if name.startswith('spare_') and not name.startswith('spare_tie_'):
            fill(x, y, x + 2 * units, y + 2 * units, (120, 120, 120))
    for layer, x1, y1, x2, y2 in wires:
        fill(x1, y1, x2, y2, LAYER_COLOURS.get(layer, (0, 0, 0)))
    marked = 0
    for name, master, x, y in places:
        if name in used:
            half = 4 / scale
            fill(x - half, y - half, x + half, y + half, (220, 0, 0))
            marked += 1
    write_png(options.output, width, height, pixels)
    print('eco map: %d wire segments of %d nets, %d spares marked, %d x %d pixels'
          % (len(wires), len(nets), marked, width, height))


if __name__ == '__main__':
    main()
