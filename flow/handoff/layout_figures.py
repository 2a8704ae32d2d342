#!/usr/bin/env python3
# Layout figures of the integration guide

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LANE = "trace_lane"
TOP = "trace_compressor"
BEGIN = ".. Begin of the table that flow/handoff/layout_figures.py writes (make layout-figures). Do not edit it."
END = ".. End of the generated table."
SOURCES = ("rtl", "constraints", "flow", "tools", "verify", "Makefile")
SIDES = ("north", "south", "east", "west")


class FigureError(Exception):
    pass


class Pin:
    def __init__(self, name, net, use):
        self.name = name
        self.net = net
        self.use = use
        self.shapes = []


def read_def(path):
    """Die, rows, pins with their shapes in microns, and the layers that carry routed wires."""
    if not path.is_file():
        raise FigureError(f"no DEF {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, flags=re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, flags=re.M | re.S)
    if not (units and die and pins):
        raise FigureError(f"{path}: no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    rows = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;",
                                                text, flags=re.M)]
    if not rows:
        raise FigureError(f"{path}: no rows")
    row_height = min(abs(b[1] - a[1]) for a, b in zip(sorted(rows, key=lambda row: row[1]),
                                                       sorted(rows, key=lambda row: row[1])[1:]) if b[1] != a[1])
    rows_box = [min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + row_height]
    found = []
    for block in re.split(r"^\s*- ", pins.group(1), flags=re.M)[1:]:
        head = re.match(r"(\S+) \+ NET (\S+).*?\+ USE (\w+)", block, flags=re.S)
        if not head:
            raise FigureError(f"{path}: cannot read the pin {block.split()[0]}")
        pin = Pin(head.group(1), head.group(2), head.group(3))
        for port in block.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place or place.group(3) != "N":
                raise FigureError(f"{path}: pin {pin.name} is not placed in orientation N")
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                pin.shapes.append((layer, (origin[0] + int(x1)) / scale, (origin[1] + int(y1)) / scale,
                                   (origin[0] + int(x2)) / scale, (origin[1] + int(y2)) / scale))
        if not pin.shapes:
            raise FigureError(f"{path}: pin {pin.name} has no shape")
        found.append(pin)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, flags=re.M | re.S)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, flags=re.M | re.S)
    if not (nets and special):
        raise FigureError(f"{path}: no NETS or SPECIALNETS")
    signal_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", nets.group(1)))
    grid_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", special.group(1)))
    return box, rows_box, found, signal_layers, grid_layers


def lef_size(path, macro):
    if not path.is_file():
        raise FigureError(f"no LEF {path}")
    match = re.search(rf"^MACRO {macro}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", path.read_text(), flags=re.M | re.S)
    if not match:
        raise FigureError(f"{path}: no SIZE of {macro}")
    return float(match.group(1)), float(match.group(2))


def side(shape, box):
    """The die edge that a pin shape touches."""
    _, x1, y1, x2, y2 = shape
    distances = {"north": box[3] - y2, "south": y1 - box[1], "east": box[2] - x2, "west": x1 - box[0]}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        raise FigureError(f"a pin shape at ({x1}, {y1}) lies {distances[edge]:.2f} um inside the die")
    return edge


def layer_order(layers):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    unknown = sorted(set(layers) - set(order))
    if unknown:
        raise FigureError(f"unknown layers {unknown}")
    return [layer for layer in order if layer in layers]


def stripes(pin, box):
    """Layer, direction, width, count, pitch, first centre and span of a supply pin's full stripes, and the rest."""
    layers = {shape[0] for shape in pin.shapes}
    if len(layers) != 1:
        raise FigureError(f"supply pin {pin.name} has shapes on {sorted(layers)}")
    widths = {round(min(shape[3] - shape[1], shape[4] - shape[2]), 3) for shape in pin.shapes}
    across = {"horizontal" if shape[3] - shape[1] > shape[4] - shape[2] else "vertical" for shape in pin.shapes}
    if len(widths) != 1 or len(across) != 1:
        raise FigureError(f"supply pin {pin.name} has stripes of widths {sorted(widths)} in {sorted(across)} runs")
    direction = across.pop()

    # Take the stripes of the commonest span as the pin's grid, and list the shorter pieces apart
    def centre(shape):
        return round((shape[2] + shape[4]) / 2 if direction == "horizontal" else (shape[1] + shape[3]) / 2, 3)

    def span(shape):
        return (round(shape[1], 3), round(shape[3], 3)) if direction == "horizontal" else \
            (round(shape[2], 3), round(shape[4], 3))

    spans = {}
    for shape in pin.shapes:
        spans.setdefault(span(shape), []).append(centre(shape))
    full = max(spans, key=lambda key: (len(spans[key]), key[1] - key[0]))
    centres = sorted(spans[full])
    pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
    if len(pitches) > 1:
        raise FigureError(f"supply pin {pin.name} has full stripes at pitches {sorted(pitches)}")
    pieces = sorted((centre_of, key) for key, found in spans.items() if key != full for centre_of in found)
    return layers.pop(), direction, widths.pop(), len(centres), pitches.pop() if pitches else None, centres[0], \
        full, pieces


def run_clock(build, out, command, threads):
    report = out / f"{TOP}_clock.txt"
    log = out / f"{TOP}_clock.log"
    report.unlink(missing_ok=True)
    out.mkdir(parents=True, exist_ok=True)
    variables = dict(os.environ, FLOW_RESULTS=str(build / TOP), FLOW_REPORTS=str(out / "reports"),
                     HANDOFF_LEVEL=TOP, HANDOFF_FILE=str(report))
    print(f"layout_figures: clock arrival of {TOP}", flush=True)
    finished = subprocess.run(shlex.split(command) + ["flow/handoff/clock_arrival.tcl", str(log), str(threads)],
                              env=variables, capture_output=True, text=True)
    if finished.returncode != 0:
        message = " | ".join(line.strip() for line in finished.stdout.splitlines() if line.strip())
        raise FigureError(f"clock arrival: exit {finished.returncode}, {message or 'no message'} (log {log})")
    return read_clock(report)


def read_clock(path):
    if not path.is_file():
        raise FigureError(f"no clock report {path}")
    lines = path.read_text().splitlines()
    if lines[:1] != [f"level {TOP}"] or lines[-1:] != ["end"]:
        raise FigureError(f"{path}: not a whole clock report of {TOP}")
    corners = {}
    for line in lines[1:-1]:
        fields = line.split()
        if len(fields) != 6 or fields[0] != "clock":
            raise FigureError(f"{path}: unparsed line: {line}")
        corners[fields[1]] = (int(fields[2]), *map(float, fields[3:]))
    if set(corners) != {"slow", "fast"}:
        raise FigureError(f"{path}: corners {sorted(corners)}, not slow and fast")
    return corners


def signoff_table():
    """Figures of the last recorded sign-off run, and the commit that recorded them."""
    found = {}
    with open(ROOT / "runs/signoff.csv") as reader:
        for row in csv.DictReader(reader):
            found[(row["name"], row["figure"])] = float(row["value"])
    for key in ((LANE, "power_mw"), (TOP, "power_mw")):
        if key not in found:
            raise FigureError(f"runs/signoff.csv has no {key[1]} of {key[0]}")
    return found, git("log", "-1", "--format=%h", "--", "runs/signoff.csv")


def git(*arguments):
    try:
        return subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise FigureError(f"git {' '.join(arguments)} failed") from None


def build_commit():
    commit = git("rev-parse", "--short", "HEAD")
    changed = subprocess.run(["git", "-C", str(ROOT), "diff", "--quiet", "HEAD", "--", *SOURCES]).returncode
    return commit + (" with local changes to its sources" if changed else "")


def span_text(values):
    return f"{min(values):,.2f} to {max(values):,.2f} um"


def figures(build, clock, recorded, recorded_commit, commit):
    box, rows_box, pins, signal_layers, grid_layers = read_def(build / TOP / "6_final.def")
    lane_width, lane_height = lef_size(build / LANE / f"{LANE}.lef", LANE)
    width, height = box[2] - box[0], box[3] - box[1]
    layout = f"``make top-final``, commit {commit}"
    rows = [
        ["die", f"{width:,.2f} x {height:,.2f} um, {width * height / 1e6:.2f} mm2, {width / height:.2f}:1", layout],
        ["lane (``trace_lane``, four placed)", f"{lane_width:,.2f} x {lane_height:,.2f} um", layout],
        ["rows inside the die edge", f"west {rows_box[0] - box[0]:.2f}, east {box[2] - rows_box[2]:.2f}, "
                                     f"south {rows_box[1] - box[1]:.2f}, north {box[3] - rows_box[3]:.2f} um",
         layout],
    ]

    # Signal pins by side
    by_side = {}
    for pin in pins:
        if pin.use != "SIGNAL":
            continue
        for shape in pin.shapes:
            entry = by_side.setdefault(side(shape, box), {"pins": set(), "layers": set(), "places": []})
            entry["pins"].add(pin.name)
            entry["layers"].add(shape[0])
            entry["places"].append((shape[1] + shape[3]) / 2 if side(shape, box) in ("north", "south")
                                   else (shape[2] + shape[4]) / 2)
    for edge in SIDES:
        entry = by_side.get(edge)
        if entry is None:
            rows.append([f"signal pins, {edge} edge", "none", layout])
            continue
        along = "from the west edge" if edge in ("north", "south") else "from the south edge"
        rows.append([f"signal pins, {edge} edge",
                     f"{len(entry['pins'])} on {', '.join(layer_order(entry['layers']))}, "
                     f"{span_text(entry['places'])} {along}", layout])

    # Supply pins
    for pin in pins:
        if pin.use in ("POWER", "GROUND"):
            layer, direction, stripe_width, count, pitch, first, span, pieces = stripes(pin, box)
            pitch_text = f" at a {pitch:g} um pitch" if pitch else ""
            edges = ("south", "west") if direction == "horizontal" else ("west", "south")
            piece_text = "".join(f"; a piece centred {where:,.2f} um from the {edges[0]} edge, from {run[0]:,.2f} to "
                                 f"{run[1]:,.2f} um" for where, run in pieces)
            rows.append([f"supply pin ``{pin.name}``",
                         f"{count} {direction} {layer} stripes, {stripe_width:g} um wide{pitch_text}, the first "
                         f"centred {first:,.2f} um from the {edges[0]} edge, each from {span[0]:,.2f} to "
                         f"{span[1]:,.2f} um from the {edges[1]} edge{piece_text}", layout])

    # Layers in use
    rows.append(["layers of the top's signal wires", ", ".join(layer_order(signal_layers)), layout])
    rows.append(["layers of the top's supply grid", ", ".join(layer_order(grid_layers)), layout])

    # Clock arrival at the top's registers
    for corner, (count, earliest, mean, latest) in clock.items():
        rows.append([f"clock arrival at the top's registers, {corner} corner",
                     f"mean {mean:.3f} ns, {earliest:.3f} to {latest:.3f} ns over {count} registers",
                     f"``make top-final``, commit {commit}, flow extraction"])

    # Power of the last recorded sign-off run
    for level, name in ((LANE, "one lane"), (TOP, "whole block, four lanes included")):
        rows.append([f"power, {name}", f"{recorded[(level, 'power_mw')]:.2f} mW",
                     f"sign-off run recorded in ``runs/signoff.csv`` (commit {recorded_commit}), typical corner, "
                     "testbench workload"])
    return rows


def table_lines(rows):
    lines = [BEGIN, "", ".. list-table:: Layout figures of the routed build",
             "   :header-rows: 1", "", "   * - figure", "     - value", "     - run"]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + ["", END]


def main():
    parser = argparse.ArgumentParser(description="Write the layout figures of the integration guide.")
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path, help="folder for the clock report")
    parser.add_argument("--run", required=True, help="the hook that runs a layout script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--doc", type=Path, default=ROOT / "doc/integration.rst")
    parser.add_argument("--collect", action="store_true", help="read the clock report in --out without timing")
    args = parser.parse_args()

    try:
        if args.collect:
            clock = read_clock(args.out / f"{TOP}_clock.txt")
        else:
            clock = run_clock(args.build, args.out, args.run, args.threads)
        recorded, recorded_commit = signoff_table()
        rows = figures(args.build, clock, recorded, recorded_commit, build_commit())
        text = args.doc.read_text()
        if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
            raise FigureError(f"{args.doc} has no single pair of markers for the table")
    except (FigureError, OSError, ValueError) as problem:
        print(f"FAIL layout figures: {problem}")
        return 1
    for row in rows:
        print(f"layout_figures: {row[0]}: {row[1]}", flush=True)

    # Replace the table between the markers
    before = text[:text.index(BEGIN)]
    after = text[text.index(END) + len(END):]
    args.doc.write_text(before + "\n".join(table_lines(rows)) + after)
    print(f"PASS layout figures: {len(rows)} figures, wrote {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
