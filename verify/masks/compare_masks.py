#!/usr/bin/env python3
# Mask comparison of two GDS files

import argparse
import os
import re
import resource
import signal
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

# Layers that a metal-only change may alter. The kit gives the vias a drawing purpose only.
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_PURPOSES = ["drawing", "pin", "text", "filler"]
VIA_PURPOSES = ["drawing"]
ALLOWED = ([f"{metal}.{purpose}" for metal in METALS for purpose in METAL_PURPOSES]
           + [f"{via}.{purpose}" for via in VIAS for purpose in VIA_PURPOSES])

SOURCE = re.compile(r"^(\d+)/(\d+)(@\d+)?$")


def log(message):
    print(f"masks: {message}", flush=True)


def fail(message):
    print(f"FAIL {message}", flush=True)


def read_kit_layers(path):
    """Names of the kit's layer properties by (layer, datatype), the first name where two share a number."""
    names = {}
    for properties in ElementTree.parse(path).iter("properties"):
        name = (properties.findtext("name") or "").strip()
        match = SOURCE.match((properties.findtext("source") or "").strip())
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


def placements(layout):
    """Number of times each cell is placed in the flattened top cell."""
    counts = {layout.top_cell().cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = counts.get(cell_index, 0)
        if not count:
            continue
        for instance in layout.cell(cell_index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * instance.size()
    return counts


def flat_shapes(layout, key, placed):
    if key not in layer_keys(layout):
        return 0
    index = layout.find_layer(*key)
    return sum(layout.cell(cell_index).shapes(index).size() * count for cell_index, count in placed.items())


def layer_region(layout, key, store, texts):
    """Deep region of one layer from the top cell down, with texts as small boxes that carry their string."""
    if key not in layer_keys(layout):
        return db.Region()
    iterator = layout.top_cell().begin_shapes_rec(layout.find_layer(*key))
    if texts:
        iterator.shape_flags = db.Shapes.STexts
    return db.Region(iterator, store)


def compare_layer(reference, candidate, key, shape_store, text_store):
    before = layer_region(reference, key, shape_store, False)
    after = layer_region(candidate, key, shape_store, False)
    difference = before ^ after
    result = {"area": difference.area() * reference.dbu ** 2, "polygons": difference.count(), "bbox": difference.bbox()}

    # Compare texts by position and string
    same = db.PropertyConstraint.SamePropertiesConstraint
    before = layer_region(reference, key, text_store, True)
    after = layer_region(candidate, key, text_store, True)
    difference = before.not_(after, same) + after.not_(before, same)
    result["texts"] = difference.count()
    result["bbox"] += difference.bbox()
    return result


def describe(result, dbu):
    parts = []
    if result["polygons"]:
        parts.append(f"{result['area']:.3f} um2 in {result['polygons']} polygons")
    if result["texts"]:
        parts.append(f"{result['texts']} texts")
    box = result["bbox"].to_dtype(dbu)
    return ", ".join(parts) + f" within ({box.left:.2f}, {box.bottom:.2f}; {box.right:.2f}, {box.top:.2f}) um"


def read_layouts(arguments):
    layouts = []
    for label, path in (("reference", arguments.reference), ("candidate", arguments.candidate)):
        start = time.monotonic()
        layout = db.Layout()
        try:
            layout.read(path)
        except Exception as error:
            fail(f"{label}: cannot read {path}: {str(error).strip()}")
            continue
        tops = [cell.name for cell in layout.top_cells()]
        log(f"{label} {path}: top cell {', '.join(tops) or 'none'}, {layout.cells()} cells, "
            f"{len(layer_keys(layout))} layers, read in {time.monotonic() - start:.1f} s")
        if len(tops) != 1:
            fail(f"{label}: {len(tops)} top cells in {path}, expected exactly one")
            continue
        layouts.append(layout)
    return layouts


def compare(arguments):
    start = time.monotonic()

    # Look up the allowed layers in the kit
    kit_layers = arguments.kit_layers or os.path.join(os.environ.get("PDK_ROOT", ""), KIT_LAYERS)
    try:
        names = read_kit_layers(kit_layers)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"kit layers: cannot read {kit_layers}: {error}")
        return 1
    log(f"kit layers from {kit_layers}: {len(names)} layer numbers")
    numbers = {name: key for key, name in names.items()}
    missing = [name for name in ALLOWED if name not in numbers]
    for name in missing:
        fail(f"kit layers: {name} is not in {kit_layers}")
    if missing:
        fail(f"{len(missing)} allowed layers not found in the kit, nothing compared")
        return 1
    allowed = {numbers[name] for name in ALLOWED}
    for name in ALLOWED:
        log(f"allowed {numbers[name][0]}/{numbers[name][1]} {name}")

    # Read both layouts
    layouts = read_layouts(arguments)
    if len(layouts) != 2:
        fail("a layout could not be used, nothing compared")
        return 1
    reference, candidate = layouts
    if reference.top_cell().name != candidate.top_cell().name:
        fail(f"top cells differ: {reference.top_cell().name} and {candidate.top_cell().name}")
        return 1
    if abs(reference.dbu - candidate.dbu) > 1e-9:
        fail(f"database units differ: {reference.dbu} and {candidate.dbu} um")
        return 1

    # Compare every layer of either file
    shape_store = db.DeepShapeStore()
    shape_store.threads = arguments.threads
    text_store = db.DeepShapeStore()
    text_store.threads = arguments.threads
    text_store.text_enlargement = 1
    text_store.text_property_name = "text"
    placed = (placements(reference), placements(candidate))
    keys = sorted(layer_keys(reference) | layer_keys(candidate))
    log(f"comparing {len(keys)} layers of {reference.top_cell().name} flattened, {arguments.threads} threads")
    differing = []
    broken = []
    for position, key in enumerate(keys, 1):
        label = f"{key[0]}/{key[1]} {names.get(key, 'unnamed')}"
        layer_start = time.monotonic()
        try:
            counts = f"{flat_shapes(reference, key, placed[0])}/{flat_shapes(candidate, key, placed[1])} shapes"
            result = compare_layer(reference, candidate, key, shape_store, text_store)
        except Exception as error:
            fail(f"{label}: cannot compare: {str(error).strip()}")
            broken.append(label)
            continue
        seconds = time.monotonic() - layer_start
        if not result["polygons"] and not result["texts"]:
            log(f"[{position}/{len(keys)}] {label}: same, {counts}, {seconds:.1f} s")
            continue
        difference = describe(result, reference.dbu)
        differing.append((label, key in allowed, difference))
        if key in allowed:
            log(f"[{position}/{len(keys)}] {label}: differs, allowed: {difference}, {counts}, {seconds:.1f} s")
        else:
            fail(f"{label} differs outside the allowed layers: {difference}, {counts}, {seconds:.1f} s")

    # List the masks that change
    log(f"layers that differ: {len(differing)}")
    for label, is_allowed, difference in differing:
        log(f"  {label:28} {'allowed' if is_allowed else 'NOT ALLOWED':12} {difference}")
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    log(f"time {time.monotonic() - start:.0f} s, peak memory {memory:.0f} MB")
    outside = sum(1 for label, is_allowed, difference in differing if not is_allowed)
    summary = (f"{len(keys)} layers compared, {len(differing)} differ, {outside} outside the allowed layers, "
               f"{len(broken)} not compared")
    if outside or broken:
        fail(summary)
        return 1
    print(f"PASS {summary}", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer, flattened from the top cell.")
    parser.add_argument("--reference", required=True, help="GDS of the released layout")
    parser.add_argument("--candidate", required=True, help="GDS of the changed layout")
    parser.add_argument("--kit-layers", help="the kit's KLayout layer properties (default: from $PDK_ROOT)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds before the comparison fails")
    arguments = parser.parse_args()

    # Compare in a child process, since KLayout holds the interpreter while it works and only a parent can stop it
    deadline = time.monotonic() + arguments.timeout
    sys.stdout.flush()
    worker = os.fork()
    if worker == 0:
        status = 1
        try:
            status = compare(arguments)
        except BaseException:
            fail("the comparison stopped with an error:\n" + traceback.format_exc().rstrip())
        finally:
            sys.stdout.flush()
            os._exit(status)

    while True:
        if time.monotonic() > deadline:
            os.kill(worker, signal.SIGKILL)
            os.waitpid(worker, 0)
            fail(f"time-out: the comparison ran past {arguments.timeout:.0f} s")
            return 1
        done, status = os.waitpid(worker, os.WNOHANG)
        if done:
            break
        time.sleep(0.2)
    if os.WIFSIGNALED(status):
        fail(f"the comparison ended on signal {os.WTERMSIG(status)}")
        return 1
    return os.WEXITSTATUS(status)


if __name__ == "__main__":
    sys.exit(main())
