#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level."""

import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
LEFS = [os.path.join(KIT, "sg13g2_stdcell.lef"), os.path.join(KIT, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")]
SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Targets of each level
TARGETS = {
    "trace_lane": {
        "utilization": 0.56,
        "utilization_tolerance": 0.03,
        "tables": [("stride", "FS"), ("history", "N"), ("difference", "FS")],
        "chains": 8,
        "chain_first_bit": 0,
        "chain_limit": 500,
        "signal_layers": "Metal1-Metal5",
        "grid_layer": "TopMetal1",
    },
    "trace_compressor": {
        "lanes": [("u_lane0", "N", "north-west"), ("u_lane1", "N", "south-west"),
                  ("u_lane2", "FN", "south-east"), ("u_lane3", "FN", "north-east")],
        "channel_limit": 40.0,
        "chains": 8,
        "chain_first_bit": 32,
        "chain_limit": 500,
        "signal_layers": "Metal1-Metal5",
        "grid_layer": "TopMetal2",
    },
}


def read_settings(block):
    """Plain 'set NAME VALUE' lines of the level's flow scripts."""
    settings = {}
    for name in ("setup.tcl", "floorplan.tcl"):
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), block, name)
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+([\w.\-]+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_sizes():
    sizes = {}
    for path in LEFS:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, rows, components, pins and signal nets of a DEF."""
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design["units"] = float(match.group(1))
    units = design["units"]
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match:
        design["die"] = tuple(int(value) / units for value in match.groups())
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(x) / units + int(count) * int(step) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?:SOURCE|WEIGHT)\s+\S+\s+)*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 section.group(1)):
            name, master, _, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for block in re.split(r"\n\s*-\s+", "\n" + section.group(1))[1:]:
            name = block.split()[0]
            layer = re.search(r"LAYER (\S+)", block)
            place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            layer = layer.group(1) if layer else None
            if place and "SPECIAL" not in block:
                design["pins"][name] = (layer, int(place.group(2)) / units, int(place.group(3)) / units)
            else:
                design["pins"][name] = (layer, None, None)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for block in re.split(r";\s*\n", section.group(1)):
            match = re.match(r"\s*-\s+(\S+)", block)
            if not match:
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)
            design["nets"][match.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return design


class Checker:
    def __init__(self):
        self.failed = 0

    def result(self, item, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {item}: {detail}")
        if not good:
            self.failed += 1

    def missing(self, item, what):
        self.result(item, False, f"the design has no {what}")


def core_of(design):
    rows = design["rows"]
    if not rows:
        return None
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 3.78)


def macros_of(design, sizes, master):
    found = {}
    for name, (cell, x, y, orient) in design["components"].items():
        if cell == master:
            width, height = sizes.get(cell, (0.0, 0.0))
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            found[name] = (x, y, x + width, y + height, orient)
    return found


def check_chains(check, design, target):
    """Trace each chain from its scan input to its scan output through Q and SCD."""
    nets = design["nets"]
    if not nets:
        check.missing("scan chains", "signal nets")
        return
    by_pin = {}
    for net, pins in nets.items():
        for pin in pins:
            by_pin[pin] = net
    flops = [name for name, (cell, *_rest) in design["components"].items() if cell in SCAN_FLOPS]

    # Cells that repair may have put into a chain: buffers, delay cells and inverters
    repeaters = {}
    for name, (cell, *_rest) in design["components"].items():
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            repeaters[name] = "X"
        elif cell.startswith("sg13g2_inv_"):
            repeaters[name] = "Y"

    # Nets that a net reaches through such cells
    def reached(net):
        found, queue = [], [net]
        while queue:
            current = queue.pop()
            found.append(current)
            for inst, pin in nets[current]:
                if pin == "A" and inst in repeaters and (inst, repeaters[inst]) in by_pin:
                    queue.append(by_pin[(inst, repeaters[inst])])
        return found

    # Follow each chain from its scan input
    lengths = []
    for chain in range(target["chains"]):
        bit = target["chain_first_bit"] + chain
        net = by_pin.get(("PIN", f"scan_in[{bit}]"))
        length = 0
        ends = False
        while net is not None and length <= len(flops):
            pins = [pin for each in reached(net) for pin in nets[each]]
            if ("PIN", f"scan_out[{bit}]") in pins:
                ends = True
                break
            following = [inst for inst, pin in pins if pin == "SCD"]
            if not following:
                break
            length += 1
            net = by_pin.get((following[0], "Q"))
        lengths.append((length, ends))
    if not any(length for length, _ in lengths):
        check.result("scan swap", len(flops) > 0, f"{len(flops)} scan flip-flops, chains not stitched yet")
        return
    broken = [f"{chain} after {length}" for chain, (length, ends) in enumerate(lengths) if not ends]
    if broken:
        check.result("scan chains", False, "chains broken: " + ", ".join(broken))
        return
    stitched = [length for length, _ in lengths]
    check.result("scan chains", max(stitched) <= target["chain_limit"] and sum(stitched) == len(flops),
                 f"{len(stitched)} chains of {min(stitched)} to {max(stitched)} flip-flops, "
                 f"{sum(stitched)} of {len(flops)} scan flip-flops, limit {target['chain_limit']}")


def check_layers(check, design, settings, target):
    check.result("routing layers", settings.get("signal_layers") == target["signal_layers"],
                 f"signals on {settings.get('signal_layers')}, target {target['signal_layers']}")
    check.result("grid layer", settings.get("grid_layer") == target["grid_layer"],
                 f"supply pins on {settings.get('grid_layer')}, target {target['grid_layer']}")
    signal_layers = {pin[0] for name, pin in design["pins"].items() if name not in ("VDD", "VSS")}
    high = sorted(layer for layer in signal_layers if layer and not re.match(r"Metal[1-5]$", layer))
    check.result("pin layers", not high, f"signal pins on {', '.join(sorted(l for l in signal_layers if l))}")


def check_lane(check, design, sizes, settings, target):
    die = design["die"]
    core = core_of(design)
    if die is None or core is None:
        check.missing("outline", "die area or rows")
        return
    macros = macros_of(design, sizes, SRAM)

    # Macro orientation and order, flush west
    tables = {}
    for role, orient in target["tables"]:
        names = [name for name in macros if f"u_{role}_sram" in name]
        if len(names) != 1:
            check.result(f"macro {role}", False, f"{len(names)} macros named u_{role}_sram")
            continue
        tables[role] = macros[names[0]]
        check.result(f"macro orientation {role}", tables[role][4] == orient,
                     f"{names[0]} in {tables[role][4]}, target {orient}")
        check.result(f"macro west edge {role}", abs(tables[role][0] - core[0]) < 1.0,
                     f"x {tables[role][0]:.2f}, core edge {core[0]:.2f}")
    if len(tables) == 3:
        order = sorted(tables, key=lambda role: -tables[role][1])
        check.result("macro order", order == ["stride", "history", "difference"],
                     "north to south: " + ", ".join(order))
        channel = tables["history"][1] - tables["difference"][3]
        check.result("predictor channel", 70.0 <= channel <= 90.0, f"{channel:.1f} um between the value tables")

    # Keep-outs: no cell inside a macro's halo
    halo = float(settings.get("macro_halo", 0))
    check.result("halo setting", halo > 0, f"{halo} um round each macro")
    inside = 0
    cell_area = 0.0
    for name, (cell, x, y, orient) in design["components"].items():
        if cell == SRAM or cell not in sizes:
            continue
        width, height = sizes[cell]
        cell_area += width * height
        for left, bottom, right, top, _ in macros.values():
            if x < right + halo and x + width > left - halo and y < top + halo and y + height > bottom - halo:
                inside += 1
                break
    if design["components"]:
        check.result("keep-outs", inside == 0, f"{inside} cells within {halo} um of a macro")

    # Utilization of what the macros leave
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m[2] - m[0]) * (m[3] - m[1]) for m in macros.values())
    if cell_area > 0:
        utilization = cell_area / (core_area - macro_area)
        check.result("utilization", abs(utilization - target["utilization"]) <= target["utilization_tolerance"],
                     f"{100 * utilization:.1f}% of {core_area - macro_area:.0f} um2, target "
                     f"{100 * target['utilization']:.0f} +- {100 * target['utilization_tolerance']:.0f}")
    else:
        check.missing("utilization", "standard cells")

    # Pin sides: the trace port on the north edge's east end, the rest on the east edge
    pins = {name: pin for name, pin in design["pins"].items() if pin[1] is not None}
    if not pins:
        check.missing("pin sides", "placed signal pins")
    else:
        north = [n for n, p in pins.items() if n.startswith("trace_")]
        wrong = [n for n in north if not (abs(pins[n][2] - die[3]) < 1.0 and pins[n][1] > die[0] + (die[2] - die[0]) / 2)]
        check.result("pins north", north and not wrong, f"{len(north)} trace pins, {len(wrong)} off the north edge's east half")
        east = [n for n in pins if not n.startswith("trace_")]
        wrong = [n for n in east if abs(pins[n][1] - die[2]) >= 1.0]
        check.result("pins east", not wrong, f"{len(east)} pins, {len(wrong)} off the east edge")

    check_layers(check, design, settings, target)
    check_chains(check, design, target)


def check_top(check, design, sizes, settings, target):
    die = design["die"]
    if die is None:
        check.missing("outline", "die area")
        return
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    lane_size = sizes.get("trace_lane")
    lanes = {}
    for name, orient, place in target["lanes"]:
        component = design["components"].get(name)
        if component is None:
            check.missing(f"lane {name}", name)
            continue
        cell, x, y, actual = component
        width, height = lane_size if lane_size else (0.0, 0.0)
        lanes[name] = (x, y, x + width, y + height)
        west = x + width / 2 < middle_x
        south = y + height / 2 < middle_y
        where = ("south" if south else "north") + "-" + ("west" if west else "east")
        check.result(f"lane {name}", actual == orient and where == place, f"{actual} at {where}, target {orient} at {place}")
    if len(lanes) == 4 and lane_size:
        spine = lanes["u_lane3"][0] - lanes["u_lane0"][2]
        check.result("spine", spine > 0, f"{spine:.1f} um between the lanes' east edges")
        band = (lanes["u_lane1"][3], lanes["u_lane0"][1])
        check.result("band", band[1] > band[0], f"{band[1] - band[0]:.1f} um between the north and south lanes")

    # Buffer SRAMs as a facing pair at each side of the band between the lanes, upper R0 and lower MX
    macros = macros_of(design, sizes, SRAM)
    if len(macros) == 4 and len(lanes) == 4 and lane_size:
        for side, west in (("west", True), ("east", False)):
            pair = sorted((m for m in macros.values() if ((m[0] + m[2]) / 2 < middle_x) == west), key=lambda m: -m[1])
            orients = [m[4] for m in pair]
            check.result(f"buffer pair {side}", orients == ["N", "FS"], "north to south: " + ", ".join(orients))
            inside = all(band[0] <= m[1] and m[3] <= band[1] for m in pair)
            check.result(f"buffer place {side}", inside, "in the band between the north and south lanes")
            if len(pair) == 2:
                lane_gaps = {
                    "north lane": band[1] - pair[0][3],
                    "south lane": pair[1][1] - band[0],
                }
                for label, gap in lane_gaps.items():
                    check.result(f"channel {side} pair to {label}", 0 <= gap <= target["channel_limit"], f"{gap:.1f} um")
    else:
        check.result("buffer pairs", False, f"{len(macros)} buffer SRAMs, {len(lanes)} lanes")

    # Pin sides: trace ports north in core order, the rest south
    pins = {name: pin for name, pin in design["pins"].items() if pin[1] is not None}
    if pins:
        order = []
        for core in range(4):
            xs = [p[1] for n, p in pins.items() if n.startswith(f"trace{core}_")]
            on_north = all(abs(p[2] - die[3]) < 1.0 for n, p in pins.items() if n.startswith(f"trace{core}_"))
            check.result(f"pins trace{core}", xs and on_north, f"{len(xs)} pins on the north edge")
            order.append(sum(xs) / len(xs) if xs else 0)
        check.result("core order", order == sorted(order), "west to east by mean x")
        south = [n for n in pins if not n.startswith("trace")]
        wrong = [n for n in south if abs(pins[n][2] - die[1]) >= 1.0]
        check.result("pins south", not wrong, f"{len(south)} pins, {len(wrong)} off the south edge")
    else:
        check.missing("pin sides", "placed signal pins")

    check_layers(check, design, settings, target)
    check_chains(check, design, target)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in TARGETS:
        print(f"usage: {sys.argv[0]} {'|'.join(TARGETS)} DEF")
        return 2
    block, path = sys.argv[1], sys.argv[2]
    print(f"floorplan check of {block}: {path}")
    sizes = read_sizes()
    if block == "trace_compressor":
        lane_lef = os.path.join(os.path.dirname(path), "..", "trace_lane", "trace_lane.lef")
        if os.path.exists(lane_lef):
            LEFS.append(lane_lef)
            sizes = read_sizes()
    design = read_def(path)
    settings = read_settings(block)
    check = Checker()
    if block == "trace_lane":
        check_lane(check, design, sizes, settings, TARGETS[block])
    else:
        check_top(check, design, sizes, settings, TARGETS[block])
    print(f"floorplan check of {block}: {'failed' if check.failed else 'passed'}")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
