#!/usr/bin/env python3
# Layouts for the strict antenna check

import argparse
import os
import sys

import klayout.db as db

GATE_CELL = "sg13g2_inv_1"
DIODE_CELL = "sg13g2_antennanp"

# Layers of the kit as layer, datatype
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
TEXT = (63, 0)

# Shapes in um, the inverter at the origin and the diode west of the plate
PLATE = (-25.0, -8.0, -5.0, 12.0)
DIODE_ORIGIN = (-28.0, 0.0)
INPUT_PIN = (0.31, 1.52, 0.625, 1.85)
DIODE_PIN = (0.38, 1.13, 0.63, 2.41)
STRAP_Y = (1.56, 1.81)

CASES = {
    "no_diode": "Metal1 plate of 400 um2 on the inverter's input, no diode",
    "metal3_diode": "the same plate with a diode that only Metal3 joins",
    "metal1_diode": "the same plate with a diode joined on Metal1",
}

# Reports for the parser, with the first four categories of the deck and no markers
REPORT_CATEGORIES = ["Ant.a", "Ant.c", "Ant.b_Metal1", "Ant.e_Metal1"]
REPORTS = {
    "categories_missing": "report with four categories and no markers",
    "truncated": "the same report cut off inside its categories",
}


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def via_stack(cell, layout, x, y, top_layer):
    """Via1 and Metal2 at (x, y), and Via2 and Metal3 above them when the stack reaches Metal3."""
    box(cell, layout, VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(cell, layout, METAL2, x - 0.15, y - 0.15, x + 0.15, y + 0.15)
    if top_layer == METAL3:
        box(cell, layout, VIA2, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box(cell, layout, METAL3, x - 0.15, y - 0.15, x + 0.15, y + 0.15)


def build_case(library, name, path):
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell(name)

    # Copy the kit's cells by name
    placed = {}
    for cell_name in (GATE_CELL, DIODE_CELL):
        source = library.cell(cell_name)
        if source is None:
            raise SystemExit(f"antenna_cases: {cell_name} is not in the cell library")
        target = layout.create_cell(cell_name)
        target.copy_tree(source)
        placed[cell_name] = target

    # Place the inverter and draw its plate with a Metal1 strap to the input
    top.insert(db.DCellInstArray(placed[GATE_CELL].cell_index(), db.DTrans(0.0, 0.0)))
    box(top, layout, METAL1, *PLATE)
    box(top, layout, METAL1, PLATE[2], STRAP_Y[0], INPUT_PIN[2], STRAP_Y[1])

    # Join a diode, on Metal1 or through Metal3 only
    diode_x, diode_y = DIODE_ORIGIN
    pin = (diode_x + DIODE_PIN[0], diode_y + DIODE_PIN[1], diode_x + DIODE_PIN[2], diode_y + DIODE_PIN[3])
    if name == "metal1_diode":
        top.insert(db.DCellInstArray(placed[DIODE_CELL].cell_index(), db.DTrans(diode_x, diode_y)))
        box(top, layout, METAL1, pin[0], STRAP_Y[0], PLATE[0], STRAP_Y[1])
    elif name == "metal3_diode":
        top.insert(db.DCellInstArray(placed[DIODE_CELL].cell_index(), db.DTrans(diode_x, diode_y)))
        pin_x = (pin[0] + pin[2]) / 2
        pin_y = (STRAP_Y[0] + STRAP_Y[1]) / 2
        plate_x = PLATE[0] + 2.0
        via_stack(top, layout, pin_x, pin_y, METAL3)
        via_stack(top, layout, plate_x, pin_y, METAL3)
        box(top, layout, METAL3, pin_x - 0.15, pin_y - 0.15, plate_x + 0.15, pin_y + 0.15)
    else:
        layout.delete_cell(placed[DIODE_CELL].cell_index())

    # Label the case and write it
    top.shapes(layout.layer(*TEXT)).insert(db.DText(name, db.DTrans(PLATE[0], PLATE[3] + 1.0)))
    layout.write(path)


def write_report(name, path):
    categories = "".join(f"  <category>\n   <name>{category}</name>\n   <categories>\n   </categories>\n  </category>\n"
                         for category in REPORT_CATEGORIES)
    text = (f'<?xml version="1.0" encoding="utf-8"?>\n<report-database>\n <top-cell>no_diode</top-cell>\n'
            f" <categories>\n{categories} </categories>\n <items>\n </items>\n</report-database>\n")
    if name == "truncated":
        text = text[:text.index("<name>Ant.e_Metal1") + 10]
    with open(path, "w") as report:
        report.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="the kit's standard-cell GDS")
    parser.add_argument("--out", required=True, help="folder for the cases")
    arguments = parser.parse_args()

    # Read the kit's cell library
    library = db.Layout()
    library.read(arguments.cells)

    # Write one GDS a case
    os.makedirs(arguments.out, exist_ok=True)
    for name, text in CASES.items():
        path = os.path.join(arguments.out, f"{name}.gds")
        build_case(library, name, path)
        print(f"antenna_cases: {path}: {text}")
    for name, text in REPORTS.items():
        path = os.path.join(arguments.out, f"{name}.lyrdb")
        write_report(name, path)
        print(f"antenna_cases: {path}: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
