#!/usr/bin/env python3
"""Physical targets of the routed levels."""

import argparse
import math
import os
import re
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import check_floorplan as floorplan  # noqa: E402

ITEMS = ("utilization", "utilization_top", "channels", "outline", "clock_lane", "clock_top", "scan_lane", "scan_top")
LEVELS = ("trace_lane", "trace_compressor")

# Targets and their pass bands. The requirement gives the lane's utilization as 56% and the outline as about 1.6:1
# with no tolerance, so 2 points either way and 1.5 to 1.7 pass. Utilization is judged on the placed lane, after the
# scan swap and before the clock tree, which is where the floorplan sizes the core for it. Release 1.1 holds the top's
# die to 5,400,000 um2, below the 5,850,000 um2 goal of the sign-off limits.
UTILIZATION = 0.56
UTILIZATION_BAND = 0.02
CHANNEL_LIMIT = 40.0
LANES = 4
BUFFER_SRAMS = 4
PORT_EDGE = 2.0
ASPECT_BAND = (1.5, 1.7)
TOP_AREA_LIMIT = 5400000.0
CHAINS = 8
CHAIN_LIMIT = 500
CHAIN_FIRST_BIT = {"trace_lane": 0, "trace_compressor": 32}

# Port budgets count from the mean clock arrival and leave the clock only the setup uncertainty, so a port register may
# sit no further from the mean than that in the direction that shortens its path
SETUP_UNCERTAINTY = 0.225

FILL = re.compile(r"sg13g2_(fill|decap)_")
TAP = re.compile(r"tap", re.I)
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
BLOCKS = ("trace_lane", floorplan.SRAM)

# Orientations that DEF defines, and whether each turns a macro by a quarter, so that its width and height swap
TURNS = {"N": False, "S": False, "FN": False, "FS": False, "W": True, "E": True, "FW": True, "FE": True}

# Port groups of each level. The top's trace ports run straight to the lanes, which register them.
LANE_GROUPS = ("trace", "record", "record_ready", "control", "status")
TOP_GROUPS = ("trace", "ahb")
TOP_UNREGISTERED = ("trace",)


class Results:
    def __init__(self, out):
        self.lines = []
        self.out = out

    def add(self, item, good, detail):
        self.lines.append(f"{'PASS' if good else 'FAIL'} {item}: {detail}")

    def report(self, item, detail):
        self.lines.append(f"INFO {item}: {detail}")

    def summary(self):
        print("summary", flush=True)
        for line in self.lines:
            print(line)
        passed, failed, reported = (sum(line.startswith(word) for line in self.lines)
                                    for word in ("PASS", "FAIL", "INFO"))
        closing = f"targets: {passed} passed, {failed} failed, {reported} reported"
        print(closing)
        with open(os.path.join(self.out, "summary.txt"), "w") as summary:
            summary.write("\n".join(self.lines + [closing]) + "\n")
        return 1 if failed or not self.lines else 0


def progress(text):
    print(text, flush=True)


class Layouts:
    """DEF files read once each, with the kit's cell sizes and the lane's abstract."""

    def __init__(self, lane_lef):
        self.designs = {}
        self.texts = {}
        self.lane_lef = lane_lef
        if lane_lef and os.path.exists(lane_lef) and lane_lef not in floorplan.LEFS:
            floorplan.LEFS.append(lane_lef)
        self.sizes = floorplan.read_sizes()

    def design(self, path):
        if path not in self.designs:
            if not os.path.exists(path):
                raise FileNotFoundError(f"no layout {path}")
            progress(f"reading {path}")
            design = floorplan.read_def(path)

            # Refuse a layout whose components or nets were not all read
            text = self.text(path)
            for section, key in (("COMPONENTS", "components"), ("NETS", "nets")):
                header = re.search(rf"^{section} (\d+) ;", text, re.M)
                if header and int(header.group(1)) != len(design[key]):
                    raise ValueError(f"read {len(design[key])} of the {header.group(1)} {key} in {path}")
            self.designs[path] = design
        return self.designs[path]

    def text(self, path):
        if path not in self.texts:
            self.texts[path] = open(path).read()
        return self.texts[path]


def component_sources(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        return {}
    found = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+SOURCE\s+(\S+)", section.group(1), re.M):
        found[match.group(1).replace("\\", "")] = match.group(2)
    return found


def clock_nets(text):
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        return set()
    found = set()
    for block in re.split(r";\s*\n", section.group(1)):
        match = re.match(r"\s*-\s+(\S+)", block)
        if match and re.search(r"\+\s+USE\s+CLOCK", block):
            found.add(match.group(1))
    return found


def placed_utilization(layouts, path):
    design = layouts.design(path)
    core = floorplan.core_of(design)
    if core is None or not design["components"]:
        raise ValueError(f"no rows or components in {path}")
    macros = floorplan.macros_of(design, layouts.sizes, floorplan.SRAM)
    area = 0.0
    unknown = set()
    for master, *_rest in design["components"].values():
        if master == floorplan.SRAM or FILL.match(master) or TAP.search(master):
            continue
        if master not in layouts.sizes:
            unknown.add(master)
            continue
        width, height = layouts.sizes[master]
        area += width * height
    if unknown:
        raise ValueError(f"no size for {', '.join(sorted(unknown))}")
    free = (core[2] - core[0]) * (core[3] - core[1]) - sum((m[2] - m[0]) * (m[3] - m[1]) for m in macros.values())
    if free <= 0:
        raise ValueError(f"the macros fill the core of {path}")
    progress(f"  placed: {area:.0f} um2 of cells in {free:.0f} um2")
    return area / free


def sort_cells(layouts, path, need_tree):
    """Areas and counts of a layout's standard cells as logic, clock tree, repair and fill."""
    design = layouts.design(path)
    sizes = layouts.sizes
    text = layouts.text(path)
    sources = component_sources(text)
    clocks = clock_nets(text)
    if need_tree and not clocks:
        raise ValueError(f"no clock net in {path}, so the tree cannot be told apart")

    # Find the buffers and inverters that drive a clock net
    tree = set()
    for net in clocks:
        for inst, pin in design["nets"].get(net, []):
            master = design["components"].get(inst, ("",))[0]
            if pin in ("X", "Y") and REPEATER.match(master):
                tree.add(inst)

    # Sort every cell into fill, logic, clock tree and repair
    areas = {"logic": 0.0, "clock tree": 0.0, "repair": 0.0, "fill": 0.0}
    counts = dict.fromkeys(areas, 0)
    kinds = {}
    unknown = set()
    for name, (master, *_rest) in design["components"].items():
        if master in BLOCKS:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if FILL.match(master) or TAP.search(master):
            kind = "fill"
        elif name in tree:
            kind = "clock tree"
        elif REPEATER.match(master) and sources.get(name) == "TIMING":
            kind = "repair"
        else:
            kind = "logic"
        areas[kind] += width * height
        counts[kind] += 1
        kinds[name] = kind
    if unknown:
        raise ValueError(f"no size for {', '.join(sorted(unknown))}")
    return areas, counts, kinds


def measure_utilization(results, layouts, path, placed_path):
    item = "lane utilization"
    progress(f"{item}: {placed_path}, routed {path}")
    try:
        placed_share = placed_utilization(layouts, placed_path)
    except (OSError, ValueError) as error:
        results.add(item, False, f"not measured: {error}")
        return
    design = layouts.design(path)
    core = floorplan.core_of(design)
    if core is None or not design["components"]:
        results.add(item, False, f"no rows or components in {path}")
        return
    macros = floorplan.macros_of(design, layouts.sizes, floorplan.SRAM)
    try:
        areas, counts, _kinds = sort_cells(layouts, path, True)
    except ValueError as error:
        results.add(item, False, str(error))
        return
    if not macros:
        progress(f"  no {floorplan.SRAM} in the layout")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m[2] - m[0]) * (m[3] - m[1]) for m in macros.values())
    free = core_area - macro_area
    if free <= 0:
        results.add(item, False, f"core {core_area:.0f} um2 is no larger than the macros' {macro_area:.0f} um2")
        return
    for kind in areas:
        progress(f"  {kind}: {counts[kind]} cells, {areas[kind]:.0f} um2")
    progress(f"  core {core_area:.0f} um2 less {len(macros)} macros {macro_area:.0f} um2 leaves {free:.0f} um2")
    placed = areas["logic"] + areas["clock tree"] + areas["repair"]
    utilization = placed / free
    logic_only = areas["logic"] / free
    low, high = UTILIZATION - UTILIZATION_BAND, UTILIZATION + UTILIZATION_BAND
    results.add(item, low <= placed_share <= high,
                f"{100 * placed_share:.1f}% placed, before the clock tree, band {100 * low:.0f}-{100 * high:.0f}%; routed "
                f"{100 * utilization:.1f}% with clock-tree and repair buffers, {100 * logic_only:.1f}% without "
                f"({counts['clock tree']} tree and {counts['repair']} repair cells)")


def read_sites():
    sites = {}
    for path in floorplan.LEFS:
        site = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "SITE" and ";" not in line:
                site = words[1]
            elif site and len(words) >= 4 and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[:1] == ["MACRO"]:
                site = None
    return sites


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_rows(text, units, sites):
    """Rows as rectangles in database units, one per line of sites."""
    rows = []
    pattern = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                         r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*;", re.M)
    matches = list(pattern.finditer(text))
    written = len(re.findall(r"^ROW\s", text, re.M))
    if len(matches) != written:
        raise ValueError(f"read {len(matches)} of the {written} rows")
    for match in matches:
        name, site, x, y, orient, across, up, step_x, step_y = match.groups()
        if site not in sites:
            raise ValueError(f"row {name} stands on site {site}, which no LEF defines")
        if orient not in TURNS:
            raise ValueError(f"row {name} stands in orientation {orient}, which DEF does not define")
        width, height = (round(size * units) for size in sites[site])
        if TURNS[orient]:
            width, height = height, width
        across, up = int(across or 1), int(up or 1)
        step_x, step_y = int(step_x or width), int(step_y or height)
        for line in range(up):
            bottom = int(y) + line * step_y
            rows.append((int(x), bottom, int(x) + (across - 1) * step_x + width, bottom + height, width))
    return rows


def read_placement_blockages(text):
    """Placement blockages that keep logic out, and a count of the partial ones, which do not."""
    barring, partial = [], 0
    for statement in def_section(text, "BLOCKAGES").split(";"):
        words = statement.split()
        if len(words) < 2 or words[:2] != ["-", "PLACEMENT"]:
            continue
        if "POLYGON" in words:
            raise ValueError(f"unparsed placement blockage: {' '.join(words)}")
        rects = re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not rects:
            raise ValueError(f"unparsed placement blockage: {' '.join(words)}")
        if "PARTIAL" in words:
            partial += 1
            continue
        for rect in rects:
            left, bottom, right, top = (int(value) for value in rect)
            barring.append((min(left, right), min(bottom, top), max(left, right), max(bottom, top)))
    return barring, partial


def component_halos(text, boxes):
    halos = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+[^;]*?\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)",
                             def_section(text, "COMPONENTS"), re.M):
        name = match.group(1).replace("\\", "")
        left, bottom, right, top = (int(value) for value in match.groups()[1:])
        if name in boxes:
            x0, y0, x1, y1 = boxes[name]
            halos.append((x0 - left, y0 - bottom, x1 + right, y1 + top))
    return halos


def port_edges(text, die, near):
    """Count the placed signal ports on each die edge."""
    counts = dict.fromkeys(("north", "south", "east", "west"), 0)
    elsewhere = 0
    for block in re.split(r"\n\s*-\s+", "\n" + def_section(text, "PINS"))[1:]:
        if re.search(r"\+\s+SPECIAL", block):
            continue
        place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if not place:
            continue
        x, y = int(place.group(1)), int(place.group(2))
        sides = [side for side, distance in (("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]),
                                             ("north", die[3] - y)) if 0 <= distance <= near]
        if sides:
            counts[sides[0]] += 1
        else:
            elsewhere += 1
    return counts, elsewhere


def placeable_pieces(rows, blockages):
    """Stretches of each row whose sites no blockage touches, at least one site long."""
    pieces = []
    for left, bottom, right, top, site in rows:
        cuts = sorted((max(left, b[0]), min(right, b[2])) for b in blockages
                      if b[1] < top and b[3] > bottom and b[0] < right and b[2] > left)
        start = left
        for cut_left, cut_right in cuts:

            # Snap each cut outward to whole sites, since a site that a blockage only touches is not free
            cut_left = left + (cut_left - left) // site * site
            cut_right = left + -(-(cut_right - left) // site) * site
            if cut_left - start >= site:
                pieces.append((start, bottom, cut_left, top))
            start = max(start, cut_right)
        if right - start >= site:
            pieces.append((start, bottom, right, top))
    return pieces


def placed_box(name, size, x, y, orient, units):
    """A macro's box in database units, from its size in the abstract and its place and orientation in the DEF."""
    if orient not in TURNS:
        raise ValueError(f"{name} stands in orientation {orient}, which DEF does not define")
    width, height = (round(value * units) for value in size)
    if TURNS[orient]:
        width, height = height, width
    x, y = round(x * units), round(y * units)
    return (x, y, x + width, y + height)


def block_boxes(layouts, design, source):
    """Boxes of the lanes and SRAMs in a top, by master, each turned as its orientation says."""
    found = {master: {} for master in BLOCKS}
    for name, (master, x, y, orient) in design["components"].items():
        if master not in found:
            continue
        if master not in layouts.sizes:
            where = layouts.lane_lef if master == "trace_lane" else "the kit's LEF"
            raise ValueError(f"no size of {master} for {name} in {source}, {where} is missing")
        found[master][name] = placed_box(name, layouts.sizes[master], x, y, orient, design["units"])
    return found


def open_rows(layouts, path):
    """Row sites open to logic: rows less the sites under placement blockages, halos and macros."""
    design = layouts.design(path)
    text = layouts.text(path)
    units = design["units"]
    rows = read_rows(text, units, read_sites())
    if not rows:
        raise ValueError(f"no rows in {path}")
    boxes = {name: box for found in block_boxes(layouts, design, path).values() for name, box in found.items()}
    blockages, partial = read_placement_blockages(text)
    halos = component_halos(text, boxes)
    pieces = placeable_pieces(rows, blockages + halos + list(boxes.values()))
    area = sum((piece[2] - piece[0]) * (piece[3] - piece[1]) for piece in pieces) / units ** 2
    total = sum((row[2] - row[0]) * (row[3] - row[1]) for row in rows) / units ** 2
    progress(f"  {len(rows)} rows of {total:.0f} um2, {len(blockages)} placement blockages that bar logic, {partial} "
             f"partial ones that do not, {len(halos)} halos, {len(boxes)} macros: {area:.0f} um2 open to logic")
    if area <= 0:
        raise ValueError(f"no row site in {path} is open to logic")
    return area, [tuple(value / units for value in box) for box in blockages]


def top_share(layouts, stage, path, need_tree):
    """The top's standard cells over the row sites open to them, with and without tree and repair buffers."""
    progress(f"  {stage}: {path}")
    design = layouts.design(path)
    area, blockages = open_rows(layouts, path)
    areas, counts, kinds = sort_cells(layouts, path, need_tree)
    for kind in areas:
        progress(f"  {kind}: {counts[kind]} cells, {areas[kind]:.0f} um2")
    if not counts["logic"]:
        raise ValueError(f"no standard cells in {path}")

    # Count the cells that stand under the blockages, which add to the cells but not to the rows
    under, under_area = 0, 0.0
    for name, kind in kinds.items():
        master, x, y, _orient = design["components"][name]
        if kind != "fill" and any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in blockages):
            width, height = layouts.sizes[master]
            under += 1
            under_area += width * height
    progress(f"  {under} cells of {under_area:.0f} um2 stand under the placement blockages")
    cells = areas["logic"] + areas["clock tree"] + areas["repair"]
    return cells / area, areas["logic"] / area, counts, cells, area


def measure_top_utilization(results, layouts, path, placed_path):
    item = "top utilization"
    progress(f"{item}: {placed_path}, routed {path}")
    placed_with, placed_without, placed_counts, _cells, _area = top_share(layouts, "placed", placed_path, False)
    routed_with, routed_without, counts, cells, area = top_share(layouts, "routed", path, True)
    results.report(item, f"placed {100 * placed_with:.1f}% with clock-tree and repair buffers, "
                         f"{100 * placed_without:.1f}% without ({placed_counts['clock tree']} tree and "
                         f"{placed_counts['repair']} repair cells); routed {100 * routed_with:.1f}% with, "
                         f"{100 * routed_without:.1f}% without ({counts['clock tree']} tree and {counts['repair']} "
                         f"repair cells); routed cells {cells:.0f} um2 in {area:.0f} um2 of rows open to logic")


def flip(box):
    return (box[1], box[0], box[3], box[2])


def subtract(interval, cuts):
    low, high = interval
    remaining = []
    for cut_low, cut_high in sorted(cuts):
        if cut_high <= low or cut_low >= high:
            continue
        if cut_low > low:
            remaining.append((low, cut_low))
        low = max(low, cut_high)
    if high > low:
        remaining.append((low, high))
    return remaining


def pair_strips(near_name, far_name, boxes, edges, pieces, rows, die):
    """Strips without logic in the gap from near to far, all boxes turned so that the gap runs along x."""
    near, far = boxes[near_name], boxes[far_name]
    gap_low, gap_high = near[2], far[0]
    span = (max(near[1], far[1]), min(near[3], far[3]))

    # Hide the stretches behind the objects standing in the gap. Rows stop a halo short of a macro, and a row
    # that would reach into the halo is cut whole, so each such object casts its shadow on to the next row.
    shadows = []
    for name, box in boxes.items():
        if name in (near_name, far_name) or name in edges:
            continue
        if box[0] < gap_high and box[2] > gap_low and box[1] < span[1] and box[3] > span[0]:
            beside = [row for row in rows if row[0] < box[2] and row[2] > box[0]]
            low = max((row[3] for row in beside if row[3] <= box[1]), default=die[1])
            high = min((row[1] for row in beside if row[1] >= box[3]), default=die[3])
            shadows.append((low, high, box[1], box[3]))

    strips = []
    latest = {}
    for start, end in subtract(span, [shadow[:2] for shadow in shadows]):
        inside = [(max(piece[1], start), min(piece[3], end), max(piece[0], gap_low), min(piece[2], gap_high))
                  for piece in pieces
                  if piece[0] < gap_high and piece[2] > gap_low and piece[1] < end and piece[3] > start]
        marks = sorted({start, end} | {value for piece in inside for value in piece[:2]})
        index = {value: number for number, value in enumerate(marks)}
        first = [None] * (len(marks) - 1)
        last = [None] * (len(marks) - 1)
        for low, high, left, right in inside:
            for number in range(index[low], index[high]):
                first[number] = left if first[number] is None else min(first[number], left)
                last[number] = right if last[number] is None else max(last[number], right)

        # Walk along the gap, keeping the gap where no row crosses it and the clear stretch beside each object
        for number in range(len(marks) - 1):
            piece = (marks[number], marks[number + 1])
            if first[number] is None:
                found = [("channel", near_name, far_name, gap_high - gap_low)]
            else:
                found = [("logic", near_name, far_name, first[number] - gap_low),
                         ("logic", far_name, near_name, gap_high - last[number])]
            for kind, beside, facing, width in found:
                if width <= 0 or (kind == "logic" and beside in edges):
                    continue
                key = (kind, beside, facing)
                previous = latest.get(key)
                if previous is not None and strips[previous][3] == width and strips[previous][5] == piece[0]:
                    strips[previous] = strips[previous][:5] + (piece[1],)
                else:
                    latest[key] = len(strips)
                    strips.append((kind, beside, facing, width, piece[0], piece[1]))

    # Measure a channel that is closed at both ends along the gap, and shorter there than the gap, across its run,
    # from the face of the object or the first open site that closes each end. A channel blocked from one ported die
    # edge to the other is such a strip. The end of the common span does not close a channel, because the blocked
    # area may go on past it, but the die's end does.
    for number, (kind, beside, facing, width, start, end) in enumerate(strips):
        if kind != "channel" or not (start > span[0] or start == die[1]) or not (end < span[1] or end == die[3]):
            continue
        low = max((shadow[3] for shadow in shadows if shadow[0] < start <= shadow[1] and shadow[3] <= start),
                  default=start)
        high = min((shadow[2] for shadow in shadows if shadow[0] <= end < shadow[1] and shadow[2] >= end),
                   default=end)
        if high - low < width:
            strips[number] = ("along", beside, facing, high - low, low, high)
    return strips


def measure_channels(results, layouts, path):
    item = "channels"
    progress(f"{item}: {path}")
    design = layouts.design(path)
    text = layouts.text(path)
    units = design["units"]
    if design["die"] is None:
        results.add(item, False, f"not measured: no die area in {path}")
        return
    die = tuple(round(value * units) for value in design["die"])

    # Rows, and the sites that placement blockages take from them
    rows = read_rows(text, units, read_sites())
    if not rows:
        results.add(item, False, f"not measured: no rows in {path}, so the area open to logic is unknown")
        return

    # Lanes and buffer SRAMs from their masters and the abstracts' sizes, each turned as it is placed
    for master in BLOCKS:
        if master not in layouts.sizes:
            source = layouts.lane_lef if master == "trace_lane" else "the kit's LEF"
            results.add(item, False, f"not measured: no size of {master}, {source} is missing")
            return
    found = block_boxes(layouts, design, path)
    boxes = {}
    for master, expected in (("trace_lane", LANES), (floorplan.SRAM, BUFFER_SRAMS)):
        if len(found[master]) != expected:
            results.add(item, False, f"not measured: {len(found[master])} instances of {master}, {expected} expected")
            return
        boxes.update(found[master])

    blockages, partial = read_placement_blockages(text)
    halos = component_halos(text, boxes)
    pieces = placeable_pieces(rows, blockages + halos)
    progress(f"  {len(rows)} rows, {len(blockages)} placement blockages that bar logic, {partial} partial ones that do "
             f"not, {len(halos)} halos, {len(pieces)} stretches of rows open to logic")

    # Die edges that carry ports, as boxes of no width
    counts, elsewhere = port_edges(text, die, round(PORT_EDGE * units))
    edges = {}
    for side, box in (("north", (die[0], die[3], die[2], die[3])), ("south", (die[0], die[1], die[2], die[1])),
                      ("east", (die[2], die[1], die[2], die[3])), ("west", (die[0], die[1], die[0], die[3]))):
        if counts[side]:
            edges[f"{side} edge"] = box
    progress("  ports: " + ", ".join(f"{counts[side]} on the {side} edge" for side in counts) +
             f", {elsewhere} elsewhere")
    if not edges:
        results.add(item, False, f"not measured: no placed ports in {path}")
        return
    boxes.update(edges)

    # Measure every pair of objects that face each other across a gap
    names = sorted(found["trace_lane"]) + sorted(found[floorplan.SRAM]) + list(edges)
    strips = []
    overlaps = []
    for first_index, first in enumerate(names):
        for second in names[first_index + 1:]:
            a, b = boxes[first], boxes[second]
            across_y = min(a[3], b[3]) - max(a[1], b[1])
            across_x = min(a[2], b[2]) - max(a[0], b[0])
            if across_y > 0 and across_x > 0:
                overlaps.append(f"{first} and {second}")
                continue
            for axis, overlap in (("y", across_y), ("x", across_x)):
                if overlap <= 0:
                    continue
                turn = flip if axis == "x" else (lambda box: box)
                turned = {name: turn(box) for name, box in boxes.items()}
                near, far = (first, second) if turned[first][2] <= turned[second][0] else (second, first)
                found = pair_strips(near, far, turned, edges, [turn(piece) for piece in pieces],
                                    [turn(row[:4]) for row in rows], turn(die))
                strips.extend(strip + (axis,) for strip in found)
    if overlaps:
        results.add(item, False, "overlapping objects: " + ", ".join(overlaps))
        return

    # Drop strips shorter than a row, which are left where a blockage and a macro end a fraction of a site apart
    row_height = min(row[3] - row[1] for row in rows)
    short = [strip for strip in strips if strip[5] - strip[4] < row_height]
    strips = [strip for strip in strips if strip[5] - strip[4] >= row_height]
    if short:
        progress(f"  {len(short)} strips shorter than a row of {row_height / units:.2f} um left out")
    if not strips:
        results.add(item, False, f"not measured: no two objects face each other in {path}")
        return

    # Report every strip, widest first
    def label(strip):
        kind, beside, facing = strip[:3]
        return f"{beside} to logic toward {facing}" if kind == "logic" else f"{beside} to {facing}"

    strips.sort(key=lambda strip: (-strip[3], -(strip[5] - strip[4]), label(strip)))
    lines = []
    for kind, beside, facing, width, start, end, axis in strips:
        what = {"channel": "no open site between", "logic": "to the first open site",
                "along": "no open site along the gap, width taken across"}[kind]
        lines.append(f"{label((kind, beside, facing))}: {width / units:.2f} um, {what}, {axis} "
                     f"{start / units:.2f} to {end / units:.2f}")
    for line in lines:
        progress(f"  {line}")
    with open(os.path.join(results.out, "channels.txt"), "w") as listing:
        listing.write("\n".join(lines) + "\n")
    widest = strips[0]
    wider = sum(strip[3] > CHANNEL_LIMIT * units for strip in strips)
    results.add(item, wider == 0, f"widest {widest[3] / units:.1f} um ({label(widest)}), limit {CHANNEL_LIMIT:.0f} um, "
                                  f"{len(strips)} strips, {wider} wider")


def measure_outline(results, layouts, path):
    item = "outline"
    progress(f"{item}: {path}")
    die = layouts.design(path)["die"]
    if die is None:
        results.add(item, False, f"no die area in {path}")
        return
    width = die[2] - die[0]
    height = die[3] - die[1]
    if width <= 0 or height <= 0:
        results.add(item, False, f"die of {width:.2f} x {height:.2f} um")
        return
    area = width * height
    aspect = width / height
    small = area <= TOP_AREA_LIMIT
    shaped = ASPECT_BAND[0] <= aspect <= ASPECT_BAND[1]
    missed = [what for what, good in (("area over its limit", small), ("aspect out of its band", shaped)) if not good]
    results.add(item, small and shaped,
                f"{width:.2f} x {height:.2f} um, area {area:,.0f} um2, limit {TOP_AREA_LIMIT:,.0f} um2; aspect "
                f"{aspect:.2f}:1, target 1.6:1, band {ASPECT_BAND[0]}-{ASPECT_BAND[1]}" +
                (f" ({' and '.join(missed)})" if missed else ""))


def chain_lengths(design, first_bit):
    """Follow each chain from its scan input through SCD and Q, and through buffers and inverters."""
    nets = design["nets"]
    masters = {name: component[0] for name, component in design["components"].items()}
    by_pin = {}
    for net, pins in nets.items():
        for pin in pins:
            by_pin[pin] = net
    flops = {name for name, master in masters.items() if master in floorplan.SCAN_FLOPS}
    chains = []
    for bit in range(first_bit, first_bit + CHAINS):
        net = by_pin.get(("PIN", f"scan_in[{bit}]"))
        length = 0
        ends = False
        visited = set()
        while net is not None and net not in visited:
            visited.add(net)

            # Gather the loads past any repeaters
            loads = []
            frontier = [net]
            while frontier:
                current = frontier.pop()
                for inst, pin in nets.get(current, []):
                    if pin == "A" and REPEATER.match(masters.get(inst, "")):
                        for output in ("X", "Y"):
                            following = by_pin.get((inst, output))
                            if following is not None and following not in visited:
                                visited.add(following)
                                frontier.append(following)
                    else:
                        loads.append((inst, pin))
            if ("PIN", f"scan_out[{bit}]") in loads:
                ends = True
                break
            scan_loads = [inst for inst, pin in loads if pin == "SCD" and inst in flops]
            if len(scan_loads) != 1:
                break
            length += 1
            net = by_pin.get((scan_loads[0], "Q"))
        chains.append((bit, length, ends))
    return chains, len(flops)


def measure_scan(results, layouts, level, path):
    item = f"scan {level}"
    progress(f"{item}: {path}")
    design = layouts.design(path)
    if not design["nets"]:
        results.add(item, False, f"no nets in {path}")
        return
    chains, flops = chain_lengths(design, CHAIN_FIRST_BIT[level])
    for bit, length, ends in chains:
        progress(f"  scan_in[{bit}]: {length} flip-flops, {'ends at scan_out' if ends else 'broken'}")
    lengths = [length for _, length, ends in chains if ends]
    broken = [f"scan_in[{bit}] after {length}" for bit, length, ends in chains if not ends]
    if broken:
        results.add(item, False, f"{len(lengths)} of {CHAINS} chains complete, broken: {', '.join(broken)}")
        return
    good = max(lengths) <= CHAIN_LIMIT and sum(lengths) == flops
    results.add(item, good, f"{len(lengths)} chains of {', '.join(str(n) for n in lengths)} flip-flops, "
                            f"{sum(lengths)} of {flops} scan flip-flops, limit {CHAIN_LIMIT}")


SPARE_PREFIX = "spare_flop_"


def arrival(text, where):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(f"{where}: arrival {text}")
    return value


def read_clock_report(path, level):
    """Register clock arrivals and port groups that the timing script wrote."""
    report = {"sinks": {}, "groups": {}, "lane_clocks": {}, "unclocked": []}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words:
            continue
        if ended:
            raise ValueError(f"{where}: text after the end line")
        kind = words[0]
        if kind == "level" and len(words) == 2:
            if words[1] != level:
                raise ValueError(f"{where}: report of {words[1]}, not {level}")
        elif kind == "corner" and len(words) == 2:
            report["corner"] = words[1]
        elif kind == "sink" and len(words) == 3:
            report["sinks"][words[1]] = arrival(words[2], where)
        elif kind == "unclocked" and len(words) == 2:
            # Only the spare flip-flops, whose clock pins are tied, may stand without a clock
            if not words[1].startswith(SPARE_PREFIX):
                raise ValueError(f"{where}: register {words[1]} has no clock arrival")
            report["unclocked"].append(words[1])
        elif kind == "group" and len(words) == 5 and words[2] in ("in", "out"):
            report["groups"][tuple(words[1:4])] = {"pins": int(words[4]), "registers": []}
        elif kind == "port" and len(words) == 5 and tuple(words[1:4]) in report["groups"]:
            if words[4] not in report["sinks"]:
                raise ValueError(f"{where}: port register {words[4]} has no arrival")
            report["groups"][tuple(words[1:4])]["registers"].append(words[4])
        elif kind == "lane_clock" and len(words) == 3:
            report["lane_clocks"][words[1]] = arrival(words[2], where)
        elif kind == "end" and len(words) == 1:
            ended = True
        else:
            raise ValueError(f"{where}: unparsed line: {line.strip()}")
    if not ended:
        raise ValueError(f"{path}: no end line, the timing run stopped early")
    if report.get("corner") != "slow":
        raise ValueError(f"{path}: not the slow corner")
    if not report["sinks"]:
        raise ValueError(f"{path}: no register clock pins")
    return report


def run_clock_report(level, folder, lane_folder, out):
    """Write a level's clock report with the timing script, run through the flow's hook."""
    report = os.path.abspath(os.path.join(out, f"clock_{level}.txt"))
    log = os.path.abspath(os.path.join(out, f"clock_{level}.log"))
    inputs = [os.path.abspath(os.path.join(folder, name)) for name in ("6_final.odb", "6_final.spef")]
    libraries = ""
    if level == "trace_compressor":
        libraries = os.path.abspath(os.path.join(lane_folder, "trace_lane_slow.lib"))
        inputs.append(libraries)
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        raise FileNotFoundError("missing " + ", ".join(missing))
    if os.path.exists(report):
        os.remove(report)
    command = ["sh", "tools/hooks/targets.sh", level, inputs[0], inputs[1],
               f"constraints/{level}/func.sdc", libraries, report, log]
    progress(f"clock {level}: timing the routed database, log in {log}")
    try:
        run = subprocess.run(command, cwd=ROOT, timeout=1200)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"timing of {level} timed out")
    if run.returncode != 0:
        raise RuntimeError(f"timing of {level} exited {run.returncode}, see {log}")
    if not os.path.exists(report):
        raise RuntimeError(f"timing of {level} wrote no report")
    return report


def offsets(arrivals, direction, reference):
    """How far a group's registers move its port's time away from the reference: early capture or late launch."""
    if direction == "in":
        return reference - min(arrivals), "early capture"
    return max(arrivals) - reference, "late launch"


def judge_lane_clock(results, report):
    item = "clock trace_lane"
    sinks = report["sinks"]
    mean = statistics.mean(sinks.values())
    progress(f"{item}: {len(sinks)} registers, mean arrival {mean:.3f} ns, "
             f"{len(report['unclocked'])} spare flip-flops without a clock left out")
    worst = None
    port_registers = set()
    for group in LANE_GROUPS:
        found = [key for key in report["groups"] if key[0] == group and key[2] == "-"]
        if len(found) != 1 or not report["groups"][found[0]]["pins"] or not report["groups"][found[0]]["registers"]:
            results.add(item, False, f"no ports or no registers in group {group}")
            return None
        _, direction, _ = found[0]
        registers = report["groups"][found[0]]["registers"]
        arrivals = [sinks[pin] for pin in registers]
        port_registers.update(registers)
        offset, how = offsets(arrivals, direction, mean)
        progress(f"  {group} ({direction}): {len(registers)} registers at {min(arrivals):.3f} to {max(arrivals):.3f} ns, "
                 f"offset {offset:+.3f} ns by {how}")
        if worst is None or offset > worst[0]:
            worst = (offset, group, how)
    arrivals = [sinks[pin] for pin in port_registers]
    skew = max(arrivals) - min(arrivals)
    margin = SETUP_UNCERTAINTY - worst[0]
    results.add(item, margin >= 0,
                f"{len(port_registers)} port registers, insertion {min(arrivals):.3f} to {max(arrivals):.3f} ns, "
                f"skew {skew:.3f} ns; budgets count from the mean arrival {mean:.3f} ns; worst offset {worst[0]:+.3f} ns "
                f"({worst[1]}, {worst[2]}), margin {margin:.3f} ns of the {SETUP_UNCERTAINTY} ns setup uncertainty")
    return mean


def judge_top_clock(results, report, lane_mean):
    item = "clock trace_compressor"
    sinks = report["sinks"]
    mean = statistics.mean(sinks.values())
    progress(f"{item}: {len(sinks)} registers, mean arrival {mean:.3f} ns, "
             f"{len(report['unclocked'])} spare flip-flops without a clock left out")
    worst = None
    port_registers = set()
    for group in TOP_GROUPS:
        found = [key for key in report["groups"] if key[0] == group and key[2] == "-"]
        if not found or not all(report["groups"][key]["pins"] for key in found):
            results.add(item, False, f"no ports in group {group}")
            return
        for key in found:
            registers = report["groups"][key]["registers"]
            if not registers:
                if group in TOP_UNREGISTERED:
                    progress(f"  {group} ({key[1]}): no register at the top, the lanes register these ports")
                    continue
                results.add(item, False, f"no registers behind group {group} ({key[1]})")
                return
            arrivals = [sinks[pin] for pin in registers]
            port_registers.update(registers)
            offset, how = offsets(arrivals, key[1], mean)
            progress(f"  {group} ({key[1]}): {len(registers)} registers at {min(arrivals):.3f} to "
                     f"{max(arrivals):.3f} ns, offset {offset:+.3f} ns by {how}")
            if worst is None or offset > worst[0]:
                worst = (offset, f"{group} {key[1]}", how)

    if worst is None:
        results.add(item, False, "no registers behind the top's own ports")
        return

    # Registers facing the lanes, against each lane's mean register arrival as the top clocks it
    lanes = sorted(report["lane_clocks"])
    lane_worst = None
    if len(lanes) != 4:
        results.add(item, False, f"{len(lanes)} lane clock pins, 4 expected")
        return
    for lane in lanes:
        reference = report["lane_clocks"][lane] + lane_mean
        progress(f"  {lane}: clock pin at {report['lane_clocks'][lane]:.3f} ns, its registers' mean at "
                 f"{reference:.3f} ns, {reference - mean:+.3f} ns from the top's mean")
        for group in LANE_GROUPS[1:]:
            found = [key for key in report["groups"] if key[0] == group and key[2] == lane]
            if len(found) != 1 or not report["groups"][found[0]]["registers"]:
                results.add(item, False, f"no registers facing {lane} {group}")
                return
            direction = found[0][1]
            registers = report["groups"][found[0]]["registers"]
            arrivals = [sinks[pin] for pin in registers]
            port_registers.update(registers)

            # A lane output is captured at the top, and a lane input launched from it
            offset, how = offsets(arrivals, "in" if direction == "out" else "out", reference)
            progress(f"    {group}: {len(registers)} registers at {min(arrivals):.3f} to {max(arrivals):.3f} ns, "
                     f"offset {offset:+.3f} ns by {how}")
            if lane_worst is None or offset > lane_worst[0]:
                lane_worst = (offset, f"{lane} {group}", how)
    arrivals = [sinks[pin] for pin in port_registers]
    skew = max(arrivals) - min(arrivals)
    margin = SETUP_UNCERTAINTY - worst[0]
    lane_margin = SETUP_UNCERTAINTY - lane_worst[0]
    results.add(item, margin >= 0 and lane_margin >= 0,
                f"{len(port_registers)} port registers, insertion {min(arrivals):.3f} to {max(arrivals):.3f} ns, "
                f"skew {skew:.3f} ns; own ports against the mean {mean:.3f} ns: worst offset {worst[0]:+.3f} ns "
                f"({worst[1]}, {worst[2]}), margin {margin:.3f} ns; lane ports against the lanes' mean: worst offset "
                f"{lane_worst[0]:+.3f} ns ({lane_worst[1]}, {lane_worst[2]}), margin {lane_margin:.3f} ns")


def main():
    parser = argparse.ArgumentParser(description="Physical targets of the routed levels")
    parser.add_argument("--lane", default="build/trace_lane", help="routed lane folder")
    parser.add_argument("--top", default="build/trace_compressor", help="routed top folder")
    parser.add_argument("--lane-def", help="lane layout, default LANE/6_final.def")
    parser.add_argument("--lane-placed", help="placed lane layout, default LANE/3_place.def, or --lane-def if given")
    parser.add_argument("--top-def", help="top layout, default TOP/6_final.def")
    parser.add_argument("--top-placed", help="placed top layout, default TOP/3_place.def, or --top-def if given")
    parser.add_argument("--lane-lef", help="lane abstract, default LANE/trace_lane.lef")
    parser.add_argument("--clock-report", action="append", default=[], metavar="LEVEL=FILE",
                        help="read a clock report instead of timing that level")
    parser.add_argument("--only", help="comma-separated items of " + ", ".join(ITEMS))
    parser.add_argument("--out", required=True, help="folder for the clock reports and logs")
    arguments = parser.parse_args()

    items = ITEMS
    if arguments.only:
        items = [item.strip() for item in arguments.only.split(",")]
        unknown = [item for item in items if item not in ITEMS]
        if unknown:
            print(f"unknown items: {', '.join(unknown)}")
            return 2
    reports = {}
    for entry in arguments.clock_report:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            print(f"bad --clock-report {entry}")
            return 2
        reports[level] = path
    lane_def = arguments.lane_def or os.path.join(arguments.lane, "6_final.def")
    lane_placed = arguments.lane_placed or arguments.lane_def or os.path.join(arguments.lane, "3_place.def")
    top_def = arguments.top_def or os.path.join(arguments.top, "6_final.def")
    top_placed = arguments.top_placed or arguments.top_def or os.path.join(arguments.top, "3_place.def")
    lane_lef = arguments.lane_lef or os.path.join(arguments.lane, "trace_lane.lef")
    os.makedirs(arguments.out, exist_ok=True)
    progress(f"targets: lane {lane_def}, top {top_def}, items {', '.join(items)}")

    results = Results(arguments.out)
    layouts = Layouts(lane_lef)

    # Layout targets
    layout_items = [
        ("utilization", "lane utilization", lambda: measure_utilization(results, layouts, lane_def, lane_placed)),
        ("utilization_top", "top utilization",
         lambda: measure_top_utilization(results, layouts, top_def, top_placed)),
        ("channels", "channels", lambda: measure_channels(results, layouts, top_def)),
        ("outline", "outline", lambda: measure_outline(results, layouts, top_def)),
        ("scan_lane", "scan trace_lane", lambda: measure_scan(results, layouts, "trace_lane", lane_def)),
        ("scan_top", "scan trace_compressor", lambda: measure_scan(results, layouts, "trace_compressor", top_def)),
    ]
    for key, label, measure in layout_items:
        if key not in items:
            continue
        try:
            measure()
        except (OSError, ValueError, KeyError) as error:
            results.add(label, False, f"not measured: {error}")

    # Clock targets, the top's against the lane's mean arrival
    lane_mean = None
    folders = {"trace_lane": arguments.lane, "trace_compressor": arguments.top}
    for key, level in (("clock_lane", "trace_lane"), ("clock_top", "trace_compressor")):
        if key not in items and not (level == "trace_lane" and "clock_top" in items):
            continue
        try:
            path = reports.get(level) or run_clock_report(level, folders[level], arguments.lane, arguments.out)
            progress(f"clock {level}: reading {path}")
            report = read_clock_report(path, level)
        except (OSError, ValueError, RuntimeError) as error:
            results.add(f"clock {level}", False, f"not measured: {error}")
            continue
        if level == "trace_lane":
            lane_mean = judge_lane_clock(results, report)
        elif lane_mean is None:
            results.add(f"clock {level}", False, "not measured: the lane's mean arrival is missing")
        else:
            judge_top_clock(results, report, lane_mean)
    return results.summary()


if __name__ == "__main__":
    sys.exit(main())
