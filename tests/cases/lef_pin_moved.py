#!/usr/bin/env python3
# Abstracts for the pin comparison's cases

import argparse
import re
import sys
from pathlib import Path

NOTE = "# copy written by tests/cases/lef_pin_moved.py"
RECT = re.compile(r"^(\s*RECT\s+)(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)(\s*;.*)$")


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def with_note(lines):
    """Put the note in place of the first comment line, or above the first line, as another writer would."""
    if lines and lines[0].startswith("#"):
        return [NOTE] + lines[1:]
    return [NOTE] + lines


def die_size(lines):
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None or len(size) < 4:
        raise SystemExit("lef_pin_moved: the abstract has no SIZE")
    return float(size[1]), float(size[3])


def moved(lines, pin, step):
    """Move every shape of one pin along the edge that it stands on, and say how far."""
    width, _ = die_size(lines)
    inside = False
    shifted = 0
    result = []
    for line in lines:
        words = line.split()
        if words == ["PIN", pin]:
            inside = True
        elif words == ["END", pin]:
            inside = False
        match = RECT.match(line) if inside else None
        if match:
            left, bottom, right, top = (float(value) for value in match.groups()[1:5])
            along_y = left <= 0.0 or right >= width
            dx, dy = (0.0, step) if along_y else (step, 0.0)
            line = (match.group(1) + " ".join(number(value) for value in (left + dx, bottom + dy, right + dx, top + dy))
                    + match.group(6))
            shifted += 1
        result.append(line)
    if not shifted:
        raise SystemExit(f"lef_pin_moved: pin {pin} has no shape in the abstract")
    return result, shifted


def obstructed(lines):
    """Cover the die on every layer that the pins use, as the router's abstract does, just ahead of the macro's END."""
    width, height = die_size(lines)
    macro = next((line.split()[1] for line in lines if line.split()[:1] == ["MACRO"]), None)
    layers = []
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"] and words[1] not in layers:
            layers.append(words[1])
    end = next((index for index, line in enumerate(lines) if line.split() == ["END", macro]), None)
    if end is None or not layers:
        raise SystemExit("lef_pin_moved: the abstract has no macro END or no pin layer")
    block = ["  OBS"]
    for layer in layers:
        block += [f"    LAYER {layer} ;", f"      RECT 0 0 {number(width)} {number(height)} ;"]
    block.append("  END")
    return lines[:end] + block + lines[end:], len(layers)


def main():
    parser = argparse.ArgumentParser(description="Write a pin reference with obstructions, and with one pin moved.")
    parser.add_argument("--lef", required=True, type=Path, help="the reference abstract")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--step", type=float, default=2.0, help="how far to move the pin, in um")
    parser.add_argument("--obstructed", required=True, type=Path, help="the copy with obstructions over the die")
    parser.add_argument("--moved", required=True, type=Path, help="the copy with the pin moved")
    args = parser.parse_args()

    # Write both copies under another first comment
    lines = with_note(args.lef.read_text().splitlines())
    covered, count = obstructed(lines)
    args.obstructed.write_text("\n".join(covered) + "\n")
    print(f"lef_pin_moved: wrote {args.obstructed}, the first comment replaced and the die covered on {count} layers")
    shifted, count = moved(lines, args.pin, args.step)
    args.moved.write_text("\n".join(shifted) + "\n")
    print(f"lef_pin_moved: wrote {args.moved}, {count} shapes of {args.pin} moved {number(args.step)} um along its edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
