#!/usr/bin/env python3
# Abstracts for the LEF comparison's cases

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


def moved(lines, pin, step):
    """Move every shape of one pin along the edge that it stands on, and say how far."""
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None or len(size) < 4:
        raise SystemExit("lef_pin_moved: the abstract has no SIZE")
    width = float(size[1])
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


def main():
    parser = argparse.ArgumentParser(description="Write a reference abstract with another header, and with one pin moved.")
    parser.add_argument("--lef", required=True, type=Path, help="the reference abstract")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--step", type=float, default=2.0, help="how far to move the pin, in um")
    parser.add_argument("--header", required=True, type=Path, help="the copy with another first comment")
    parser.add_argument("--moved", required=True, type=Path, help="the same with the pin moved")
    args = parser.parse_args()

    lines = args.lef.read_text().splitlines()
    header = with_note(lines)
    args.header.write_text("\n".join(header) + "\n")
    print(f"lef_pin_moved: wrote {args.header}, the first comment replaced")
    shifted, count = moved(header, args.pin, args.step)
    args.moved.write_text("\n".join(shifted) + "\n")
    print(f"lef_pin_moved: wrote {args.moved}, {count} shapes of {args.pin} moved {number(args.step)} um along its edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
