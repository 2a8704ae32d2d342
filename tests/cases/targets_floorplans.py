#!/usr/bin/env python3
# Top floorplans for the channel check

import argparse
import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
GENERATOR = "tests/cases/targets_floorplans.py"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Sizes in database units of 1 nm, those of the routed lane and the kit's SRAM
SITE = (480, 3780)
LANE = (1004640, 945000)
MACRO = (784480, 118780)
MARGIN = (10080, 11340)
HALO = 10000

# A taller and narrower lane of about the same area, for the floorplan with turned SRAMs
TALL_LANE = (1100160, 869400)
TURNED = (MACRO[1], MACRO[0])


def snap_up(value, step):
    return -(-value // step) * step


def box(x, y, size):
    return (x, y, x + size[0], y + size[1])


def cut_rows(core, objects):
    """Rows over the core, cut whole wherever a row reaches into an object's halo."""
    rows = []
    count = (core[3] - core[1]) // SITE[1]
    for number in range(count):
        bottom = core[1] + number * SITE[1]
        top = bottom + SITE[1]
        cuts = sorted((left - HALO, right + HALO) for left, low, right, high in objects
                      if low - HALO < top and high + HALO > bottom)
        start = core[0]
        pieces = []
        for left, right in cuts:
            left = core[0] + (left - core[0]) // SITE[0] * SITE[0]
            right = core[0] + snap_up(right - core[0], SITE[0])
            if left > start:
                pieces.append((start, min(left, core[2])))
            start = max(start, right)
        if core[2] > start:
            pieces.append((start, core[2]))
        orient = "FS" if number % 2 == 0 else "N"
        for index, (left, right) in enumerate(pieces):
            rows.append(f"ROW ROW_{number}_{index} CoreSite {left} {bottom} {orient} "
                        f"DO {(right - left) // SITE[0]} BY 1 STEP {SITE[0]} 0 ;")
    return rows


def stack_floorplan(lane1_channel, through=False, column=0):
    """Lanes two by two beside a spine, the buffer SRAMs stacked at the spine's south end. With through, the channels'
    blockages run over the whole core height, and a column gives the width of a blockage down the spine's west side."""
    channel = 38000
    spine = snap_up(MACRO[0] + 2 * 130000, SITE[0])
    core_width = snap_up(2 * LANE[0] + 2 * channel + spine, SITE[0])
    core_height = snap_up(2 * LANE[1] + channel + 4 * SITE[1], SITE[1])
    core = (MARGIN[0], MARGIN[1], MARGIN[0] + core_width, MARGIN[1] + core_height)
    die = (0, 0, core[2] + MARGIN[0], core[3] + MARGIN[1])

    # Place the lanes in the core's corners, the lane-to-lane gap one channel wide
    west, east = core[0], core[2] - LANE[0]
    south, north = core[1], core[1] + LANE[1] + channel
    lanes = {"u_lane0": (west, north, "N"), "u_lane1": (west, south, "N"),
             "u_lane2": (east, south, "FN"), "u_lane3": (east, north, "FN")}

    # Stack the SRAMs in pairs facing across 100 um pin channels, 22 um between the pairs
    buffer_x = core[0] + snap_up(LANE[0] + channel + 130000, SITE[0])
    buffers = {}
    y = core[1]
    for index, gap, orient in ((3, 100000, "FS"), (2, 22000, "N"), (1, 100000, "FS"), (0, 0, "N")):
        buffers[f"u_buffer.u_sram{index}.u_macro"] = (buffer_x, y, orient)
        y = core[1] + snap_up(y + MACRO[1] + gap - core[1], SITE[1])

    # Keep logic out of the channels beside the lanes and out of the port band above the north lanes
    blockages = []
    for name, (x, y, _orient) in lanes.items():
        width = lane1_channel if name == "u_lane1" else channel
        low, high = (core[1], core[3]) if through else (y, y + LANE[1])
        beside = (x + LANE[0], low, x + LANE[0] + width, high) if x == west else (x - width, low, x, high)
        if beside not in blockages:
            blockages.append(beside)
        if y == north:
            blockages.append((x, y + LANE[1], x + LANE[0], core[3]))

    # Block a column from the south to the north end of the core, between rows open to logic
    if column:
        left = west + LANE[0] + channel + 40000
        blockages.append((left, core[1], left + column, core[3]))

    # Put a few ports on the north edge in core order and on the south edge under the spine
    pins = []
    for core_number, x in enumerate((west + 300000, west + 700000, east + 300000, east + 700000)):
        pins.append((f"trace{core_number}_valid", "INPUT", x, die[3] - 360))
    for offset, name in ((0, "clk"), (40000, "hready")):
        pins.append((name, "INPUT", buffer_x + offset, 360))

    objects = [box(x, y, LANE) for x, y, _ in lanes.values()] + [box(x, y, MACRO) for x, y, _ in buffers.values()]
    components = [(name, "trace_lane", place) for name, place in lanes.items()]
    components += [(name, SRAM, place) for name, place in buffers.items()]
    return die, cut_rows(core, objects), components, pins, blockages


def turned_floorplan():
    """Taller, narrower lanes without a band between them, the buffer SRAMs turned and standing in the spine as two
    columns that face each other across a pin channel."""
    channel = 38000
    lane_gap = 10 * SITE[1]
    port_band = 7 * SITE[1]
    pin_channel = 100000
    stack_gap = 22000
    spine = snap_up(624704, SITE[0])
    core_width = snap_up(2 * TALL_LANE[0] + 2 * channel + spine, SITE[0])
    core_height = 2 * TALL_LANE[1] + lane_gap + port_band
    core = (MARGIN[0], MARGIN[1], MARGIN[0] + core_width, MARGIN[1] + core_height)
    die = (0, 0, core[2] + MARGIN[0], core[3] + MARGIN[1])

    # Place the lanes in the core's corners, ten rows apart, the port rows above the north lanes
    west, east = core[0], core[2] - TALL_LANE[0]
    south, north = core[1], core[1] + TALL_LANE[1] + lane_gap
    lanes = {"u_lane0": (west, north, "N"), "u_lane1": (west, south, "N"),
             "u_lane2": (east, south, "FN"), "u_lane3": (east, north, "FN")}
    spine_x = west + TALL_LANE[0] + channel
    spine_end = east - channel

    # Stand the SRAMs in two columns in the middle of the spine, in each of the four turned orientations
    columns = 2 * TURNED[0] + pin_channel
    west_column = core[0] + snap_up(spine_x + (spine_end - spine_x - columns) // 2 - core[0], SITE[0])
    east_column = west_column + TURNED[0] + pin_channel
    bottom = core[1] + (core_height - 2 * TURNED[1] - stack_gap) // 2 // SITE[1] * SITE[1]
    upper = bottom + TURNED[1] + stack_gap
    buffers = {"u_buffer.u_sram0.u_macro": (west_column, upper, "W"),
               "u_buffer.u_sram1.u_macro": (west_column, bottom, "FW"),
               "u_buffer.u_sram2.u_macro": (east_column, bottom, "E"),
               "u_buffer.u_sram3.u_macro": (east_column, upper, "FE")}

    # Keep logic out of the channels beside the lanes, between the north and south lanes and above the north lanes
    blockages = [(west + TALL_LANE[0], south, spine_x, south + TALL_LANE[1]),
                 (west + TALL_LANE[0], north, spine_x, north + TALL_LANE[1]),
                 (spine_end, south, east, south + TALL_LANE[1]),
                 (spine_end, north, east, north + TALL_LANE[1]),
                 (west, south + TALL_LANE[1], spine_x, north),
                 (spine_end, south + TALL_LANE[1], core[2], north),
                 (west, north + TALL_LANE[1], west + TALL_LANE[0], core[3]),
                 (east, north + TALL_LANE[1], core[2], core[3])]

    # Put a few ports on the north edge in core order and on the south edge under the spine
    pins = []
    for core_number, x in enumerate((west + 300000, spine_x + 40000, spine_end - 40000, east + 700000)):
        pins.append((f"trace{core_number}_valid", "INPUT", x, die[3] - 360))
    for offset, name in ((40000, "clk"), (80000, "hready")):
        pins.append((name, "INPUT", spine_x + offset, 360))

    # Stand a few cells in the spine west of the SRAMs, and a port buffer in the port rows above u_lane0
    cell_x = core[0] + snap_up(spine_x + 20000 - core[0], SITE[0])
    cell_y = core[1] + 100 * SITE[1]
    cells = [(f"u_merge.entry_q[{bit}]", "sg13g2_sdfrbpq_1", None, cell_x, cell_y + bit * SITE[1]) for bit in range(4)]
    cells += [("clkbuf_0_clk", "sg13g2_buf_4", "TIMING", cell_x, cell_y + 4 * SITE[1]),
              ("rebuffer1", "sg13g2_buf_1", "TIMING", cell_x, cell_y + 5 * SITE[1]),
              ("FILLER_0", "sg13g2_fill_8", "DIST", cell_x, cell_y + 6 * SITE[1]),
              ("FILLER_1", "sg13g2_fill_8", "DIST", cell_x, cell_y + 7 * SITE[1]),
              ("input1", "sg13g2_buf_1", "TIMING", west + 300000, core[3] - SITE[1])]
    nets = [("clk", "( PIN clk ) ( clkbuf_0_clk A )", "CLOCK"),
            ("clknet_0_clk", "( clkbuf_0_clk X ) " + " ".join(f"( u_merge.entry_q[{bit}] CLK )" for bit in range(4)),
             "CLOCK"),
            ("trace0_valid", "( PIN trace0_valid ) ( input1 A )", "SIGNAL"),
            ("net1", "( input1 X ) ( u_merge.entry_q[0] D )", "SIGNAL"),
            ("entry_q[0]", "( u_merge.entry_q[0] Q ) ( rebuffer1 A )", "SIGNAL"),
            ("net2", "( rebuffer1 X ) ( u_merge.entry_q[1] D )", "SIGNAL")]

    objects = [box(x, y, TALL_LANE) for x, y, _ in lanes.values()]
    objects += [box(x, y, TURNED) for x, y, _ in buffers.values()]
    components = [(name, "trace_lane", place) for name, place in lanes.items()]
    components += [(name, SRAM, place) for name, place in buffers.items()]
    return die, cut_rows(core, objects), components, pins, blockages, cells, nets


def open_area(rows, blockages):
    """Area in um2 of the row sites that no blockage touches."""
    area = 0
    for row in rows:
        _, _, _, x, y, _, _, count, *_ = row.split()
        left, bottom, count = int(x), int(y), int(count)
        right, top = left + count * SITE[0], bottom + SITE[1]
        taken = set()
        for a, b, c, d in blockages:
            if b < top and d > bottom and a < right and c > left:
                taken.update(range(max(0, (a - left) // SITE[0]), min(count, snap_up(c - left, SITE[0]) // SITE[0])))
        area += (count - len(taken)) * SITE[0] * SITE[1]
    return area / 1e6


def write_def(path, notes, die, rows, components, pins, blockages, cells=(), nets=()):
    lines = [f"# {note}" for note in notes]
    lines += ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN trace_compressor ;",
              "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;"]
    lines += rows
    lines.append(f"COMPONENTS {len(components) + len(cells)} ;")
    lines += [f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;" for name, master, (x, y, orient) in components]
    lines += [f"    - {name} {master}{f' + SOURCE {source}' if source else ''} + PLACED ( {x} {y} ) N ;"
              for name, master, source, x, y in cells]
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PLACED ( {x} {y} ) N ;"
              for name, direction, x, y in pins]
    lines.append("END PINS")
    lines.append(f"BLOCKAGES {len(blockages)} ;")
    lines += [f"    - PLACEMENT + SOFT RECT ( {a} {b} ) ( {c} {d} ) ;" for a, b, c, d in blockages]
    lines.append("END BLOCKAGES")
    if nets:
        lines.append(f"NETS {len(nets)} ;")
        lines += [f"    - {name} {pins} + USE {use} ;" for name, pins, use in nets]
        lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrote {os.path.relpath(path)}: {len(rows)} rows, {len(components) + len(cells)} components, "
          f"{len(pins)} ports, {len(blockages)} blockages")


def write_lane_lef(path, size=LANE, origin="the routed lane's abstract"):
    with open(path, "w") as out:
        out.write(f"# Generated by {GENERATOR}, with the size of {origin}\n"
                  "VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\nMACRO trace_lane\n  CLASS BLOCK ;\n"
                  f"  ORIGIN 0 0 ;\n  SIZE {size[0] / 1000:.2f} BY {size[1] / 1000:.2f} ;\nEND trace_lane\n\n"
                  "END LIBRARY\n")
    print(f"wrote {os.path.relpath(path)}")


def end_ports(pins, die):
    """The first and last port along each die edge, which is all that the channel check needs of the ports."""
    sides = {}
    for pin in pins:
        _, _, x, y = pin
        for side, distance, along in (("west", x - die[0], y), ("east", die[2] - x, y), ("south", y - die[1], x),
                                      ("north", die[3] - y, x)):
            if 0 <= distance <= 2000:
                sides.setdefault(side, []).append((along, pin))
                break
        else:
            raise SystemExit(f"port {pin[0]} stands off the die edges, keep every port")
    kept = []
    for side in sorted(sides):
        ordered = sorted(sides[side])
        kept += [pin for _, pin in (ordered[0], ordered[-1])]
    return kept


def trim(source, commit, output, lane_lef=None, ends_only=False):
    """Keep what the channel check reads from a routed top: outline, rows, lanes and SRAMs, ports, blockages."""
    text = open(source).read()
    header = re.search(r"^DIEAREA .*?;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not header or not units or units.group(1) != "1000":
        raise SystemExit(f"{source}: no die area or not in units of 1 nm")
    die = tuple(int(value) for value in re.findall(r"-?\d+", header.group(0)))
    rows = re.findall(r"^ROW .*;$", text, re.M)

    # Keep the lanes and the SRAMs
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(trace_lane|" + SRAM + r")\s+\+\s+(?:PLACED|FIXED)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section, re.M):
        name, master, x, y, orient = match.groups()
        components.append((name, master, (int(x), int(y), orient)))

    # Keep each signal port's name, direction and place
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for block in re.split(r"\n\s*-\s+", "\n" + section)[1:]:
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        direction = re.search(r"DIRECTION\s+(\S+)", block)
        if "SPECIAL" in block or not place:
            continue
        pins.append((block.split()[0], direction.group(1) if direction else "INPUT",
                     int(place.group(1)), int(place.group(2))))

    # Keep the placement blockages as they are
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    blockages = []
    for rect in re.finditer(r"-\s+PLACEMENT\s+\+\s+SOFT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1) if section else ""):
        blockages.append(tuple(int(value) for value in rect.groups()))
    other = len(re.findall(r"-\s+PLACEMENT", section.group(1) if section else "")) - len(blockages)
    if other:
        raise SystemExit(f"{source}: {other} placement blockages that are not soft rectangles, extend the trim")
    notes = [f"Generated by {GENERATOR} --trim from the routed top of commit {commit}.",
             "Only the outline, rows, lanes, buffer SRAMs, signal ports and placement blockages are kept."]
    if ends_only:
        pins = end_ports(pins, die)
        notes.append("Of the signal ports only the first and last along each die edge are kept.")
    write_def(os.path.join(HERE, output), notes, die, rows, components, pins, blockages)

    # Copy the size of the lane's abstract that the top was placed with
    if lane_lef:
        size = re.search(r"^MACRO trace_lane\b.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", open(lane_lef).read(), re.M | re.S)
        if not size:
            raise SystemExit(f"{lane_lef}: no size of trace_lane")
        write_lane_lef(os.path.join(HERE, output.replace("_top.def", "_lane.lef")),
                       tuple(round(float(value) * 1000) for value in size.groups()),
                       f"the routed lane's abstract of commit {commit}")


# Trimmed cases: output, whether to copy the lane's abstract, whether to keep only the end ports of each edge
TRIMS = {"corridors": ("targets_corridors_top.def", False, False),
         "release": ("targets_release_top.def", True, True)}


def main():
    parser = argparse.ArgumentParser(description="Top floorplans for the channel check")
    parser.add_argument("--trim", metavar="DEF", help="write a trimmed case from a routed top")
    parser.add_argument("--commit", help="commit that the routed top was built from")
    parser.add_argument("--case", choices=sorted(TRIMS), default="corridors",
                        help="trimmed case to write: corridors (targets_corridors_top.def) or release "
                             "(targets_release_top.def and targets_release_lane.lef)")
    parser.add_argument("--lane-lef", help="the routed lane's abstract, for the release case")
    arguments = parser.parse_args()
    if arguments.trim:
        if not arguments.commit:
            parser.error("--trim needs --commit")
        output, copy_lane, ends_only = TRIMS[arguments.case]
        if copy_lane and not arguments.lane_lef:
            parser.error(f"--case {arguments.case} needs --lane-lef")
        trim(arguments.trim, arguments.commit, output, arguments.lane_lef if copy_lane else None, ends_only)
        return
    write_lane_lef(os.path.join(HERE, "targets_top_lane.lef"))
    for name, lane1_channel, what in (("targets_stack_top.def", 38000, "channels of 38 um"),
                                      ("targets_wide_margin_top.def", 60000, "a 60 um channel beside u_lane1")):
        notes = [f"Generated by {GENERATOR}.",
                 f"Buffer SRAMs stacked at the south end of the spine, {what}."]
        write_def(os.path.join(HERE, name), notes, *stack_floorplan(lane1_channel))

    # Write the stacked floorplan with channels that run from the south to the north edge
    for name, column, what in (("targets_through_top.def", 0, "channels of 38 um"),
                               ("targets_through_column_top.def", 60000,
                                "channels of 38 um and a 60 um column in the spine")):
        notes = [f"Generated by {GENERATOR}.",
                 f"Buffer SRAMs stacked at the south end of the spine, {what}, blocked from the south to the north "
                 "end of the core."]
        write_def(os.path.join(HERE, name), notes, *stack_floorplan(38000, True, column))

    # Write the floorplan with turned SRAMs and its own lane abstract
    write_lane_lef(os.path.join(HERE, "targets_turned_lane.lef"), TALL_LANE, "a taller and narrower lane")
    die, rows, components, pins, blockages, cells, nets = turned_floorplan()
    notes = [f"Generated by {GENERATOR}.",
             "Taller lanes ten rows apart, the buffer SRAMs turned (W, FW, E, FE) in two columns in the spine.",
             f"Rows open to logic: {open_area(rows, blockages):.0f} um2."]
    write_def(os.path.join(HERE, "targets_turned_top.def"), notes, die, rows, components, pins, blockages, cells, nets)


if __name__ == "__main__":
    main()
