#!/usr/bin/env python3
# Layouts for the mask comparison

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "verify", "masks"))
from compare_masks import ALLOWED, KIT_LAYERS, read_kit_layers  # noqa: E402

# One CoreSite of the kit's standard cells, in um
SITE_WIDTH = 0.48


def kit_layer(layout, numbers, name):
    if name not in numbers:
        raise SystemExit(f"mask_cases: {name} is not in the kit's layers")
    return layout.layer(*numbers[name])


def box(cell, layer, left, bottom, right, top):
    cell.shapes(layer).insert(db.DBox(left, bottom, right, top))


def small_layout(numbers, variant):
    """A row of four gates and a Metal2 strap in a 20 by 10 um top cell, with the named change."""
    layout = db.Layout()
    layout.dbu = 0.001

    def layer(name):
        return kit_layer(layout, numbers, name)

    # Gate of one transistor each side, with Metal1 rails and an output pin
    gate = layout.create_cell("small_gate")
    box(gate, layer("NWell.drawing"), -0.2, 1.9, 2.12, 4.0)
    box(gate, layer("Activ.drawing"), 0.3, 0.5, 1.6, 1.3)
    box(gate, layer("Activ.drawing"), 0.3, 2.4, 1.6, 3.3)
    box(gate, layer("pSD.drawing"), 0.1, 2.2, 1.8, 3.5)
    box(gate, layer("GatPoly.drawing"), 0.8, 0.3, 0.93, 3.5)
    box(gate, layer("Cont.drawing"), 0.4, 0.8, 0.56, 0.96)
    box(gate, layer("Cont.drawing"), 1.2, 2.7, 1.36, 2.86)
    box(gate, layer("Metal1.drawing"), 0.0, -0.15, 1.92, 0.15)
    box(gate, layer("Metal1.drawing"), 0.0, 3.63, 1.92, 3.93)
    box(gate, layer("Metal1.drawing"), 1.15, 0.6, 1.45, 3.0)
    box(gate, layer("Metal1.pin"), 1.15, 1.5, 1.45, 1.8)
    gate.shapes(layer("Metal1.text")).insert(db.DText("Y", 1.3, 1.65))
    gate.shapes(layer("TEXT.drawing")).insert(db.DText("small_gate", 0.2, 0.2))

    # Via from Metal1 to Metal2
    via = layout.create_cell("small_via1")
    box(via, layer("Via1.drawing"), -0.095, -0.095, 0.095, 0.095)
    box(via, layer("Metal1.drawing"), -0.15, -0.15, 0.15, 0.15)
    box(via, layer("Metal2.drawing"), -0.15, -0.15, 0.15, 0.15)

    top = layout.create_cell("masks_small_renamed" if variant == "top" else "masks_small")
    box(top, layer("prBoundary.boundary"), 0.0, 0.0, 20.0, 10.0)
    for index in range(4):
        x = 2.0 + 1.92 * index
        shift = SITE_WIDTH if variant == "moved" and index == 2 else 0.0
        top.insert(db.DCellInstArray(gate.cell_index(), db.DTrans(x + shift, 2.0)))
        top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(x + 1.3, 3.65)))

    # Strap joining the outputs, or in the metal variant one more via and a strap moved north
    strap_y = 3.65
    if variant == "metal":
        strap_y = 4.1
        top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(12.0, strap_y)))
        box(top, layer("Metal2.drawing"), 11.85, 3.5, 12.15, strap_y)
    box(top, layer("Metal2.drawing"), 3.15, strap_y - 0.15, 12.15, strap_y + 0.15)
    box(top, layer("Metal2.pin"), 11.85, strap_y - 0.15, 12.15, strap_y + 0.15)
    top.shapes(layer("Metal2.text")).insert(db.DText("out", 12.0, strap_y))
    return layout


def small_cases(arguments, numbers):
    os.makedirs(arguments.out, exist_ok=True)
    variants = {
        "reference": "the reference",
        "metal": "one via added and the Metal2 strap moved",
        "moved": "the third gate moved east by one site",
        "top": "the top cell renamed",
    }
    for variant, description in variants.items():
        path = os.path.join(arguments.out, f"{variant}.gds")
        small_layout(numbers, variant).write(path)
        print(f"mask_cases: {path}: {description}")

    # Write a layout cut short and a layer file without the vias
    with open(os.path.join(arguments.out, "reference.gds"), "rb") as source:
        data = source.read()
    with open(os.path.join(arguments.out, "truncated.gds"), "wb") as target:
        target.write(data[: len(data) // 2])
    print(f"mask_cases: {arguments.out}/truncated.gds: the reference cut at half its length")
    with open(os.path.join(arguments.out, "no_vias.lyp"), "w") as target:
        target.write('<?xml version="1.0" encoding="utf-8"?>\n<layer-properties>\n')
        for name in ALLOWED:
            if not name.startswith(("Via", "TopVia")):
                key = numbers[name]
                target.write(f" <properties><name>{name}</name><source>{key[0]}/{key[1]}</source></properties>\n")
        target.write("</layer-properties>\n")
    print(f"mask_cases: {arguments.out}/no_vias.lyp: the allowed metal layers without the vias")


def main():
    parser = argparse.ArgumentParser(description="Write layouts that the mask comparison must refuse or pass.")
    parser.add_argument("--kit-layers", help="the kit's KLayout layer properties (default: from $PDK_ROOT)")
    commands = parser.add_subparsers(dest="command", required=True)

    small = commands.add_parser("small", help="small layouts of a few cells")
    small.add_argument("--out", required=True)

    arguments = parser.parse_args()
    kit_layers = arguments.kit_layers or os.path.join(os.environ.get("PDK_ROOT", ""), KIT_LAYERS)
    numbers = {name: key for key, name in read_kit_layers(kit_layers).items()}
    small_cases(arguments, numbers)


if __name__ == "__main__":
    main()
