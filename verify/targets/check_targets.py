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

ITEMS = ("utilization", "channels", "outline", "clock_lane", "clock_top", "scan_lane", "scan_top")
LEVELS = ("trace_lane", "trace_compressor")

# Targets and their pass bands. The requirement gives the lane's utilization as 56% and the outline as about 1.6:1
# with no tolerance, so 2 points either way and 1.5 to 1.7 pass. Utilization is judged on the placed lane, after the
# scan swap and before the clock tree, which is where the floorplan sizes the core for it.
UTILIZATION = 0.56
UTILIZATION_BAND = 0.02
CHANNEL_LIMIT = 40.0
ASPECT_BAND = (1.5, 1.7)
CHAINS = 8
CHAIN_LIMIT = 500
CHAIN_FIRST_BIT = {"trace_lane": 0, "trace_compressor": 32}

# Port budgets count from the mean clock arrival and leave the clock only the setup uncertainty, so a port register may
# sit no further from the mean than that in the direction that shortens its path
SETUP_UNCERTAINTY = 0.225

FILL = re.compile(r"sg13g2_(fill|decap)_")
TAP = re.compile(r"tap", re.I)
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
WIRE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate|antenna|fill|decap)")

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

    def summary(self):
        print("summary", flush=True)
        for line in self.lines:
            print(line)
        failed = sum(line.startswith("FAIL") for line in self.lines)
        closing = f"targets: {len(self.lines) - failed} passed, {failed} failed"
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


def measure_utilization(results, layouts, path, placed_path):
    item = "lane utilization"
    progress(f"{item}: {placed_path}, routed {path}")
    try:
        placed_share = placed_utilization(layouts, placed_path)
    except (OSError, ValueError) as error:
        results.add(item, False, f"not measured: {error}")
        return
    design = layouts.design(path)
    sizes = layouts.sizes
    core = floorplan.core_of(design)
    if core is None or not design["components"]:
        results.add(item, False, f"no rows or components in {path}")
        return
    macros = floorplan.macros_of(design, sizes, floorplan.SRAM)
    text = layouts.text(path)
    sources = component_sources(text)
    clocks = clock_nets(text)
    if not clocks:
        results.add(item, False, f"no clock net in {path}, so the tree cannot be told apart")
        return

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
    unknown = set()
    for name, (master, *_rest) in design["components"].items():
        if master == floorplan.SRAM:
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
    if unknown:
        results.add(item, False, f"no size for {', '.join(sorted(unknown))}")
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


def lane_boxes(layouts, design):
    size = layouts.sizes.get("trace_lane")
    if size is None:
        return None
    boxes = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master == "trace_lane":
            width, height = size
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height)
    return boxes


def measure_channels(results, layouts, path):
    item = "channels"
    progress(f"{item}: {path}")
    design = layouts.design(path)
    die = design["die"]
    boxes = lane_boxes(layouts, design)
    if die is None:
        results.add(item, False, f"no die area in {path}")
        return
    if boxes is None:
        results.add(item, False, f"no size of trace_lane, the abstract {layouts.lane_lef} is missing")
        return
    if len(boxes) != 4:
        results.add(item, False, f"{len(boxes)} lanes in the layout, 4 expected")
        return
    middle = (die[0] + die[2]) / 2
    west = sorted((name for name in boxes if (boxes[name][0] + boxes[name][2]) / 2 < middle), key=lambda n: boxes[n][1])
    east = sorted((name for name in boxes if name not in west), key=lambda n: boxes[n][1])
    if len(west) != 2 or len(east) != 2:
        results.add(item, False, f"{len(west)} lanes west of the middle and {len(east)} east, 2 and 2 expected")
        return
    spine_left = max(boxes[name][2] for name in west)
    spine_right = min(boxes[name][0] for name in east)

    # Logic of the spine, without the fill and the buffers of long wires that the channels may hold
    cells = []
    unknown = set()
    for name, (master, x, y, _orient) in design["components"].items():
        if WIRE_CELL.match(master) or master in (floorplan.SRAM, "trace_lane"):
            continue
        if master not in layouts.sizes:
            unknown.add(master)
            continue
        width, height = layouts.sizes[master]
        if x >= spine_left and x + width <= spine_right:
            cells.append((name, x, y, x + width, y + height))
    if unknown:
        results.add(item, False, f"no size for {', '.join(sorted(unknown))}")
        return

    # Find the spine's edges from the placement blockages that the floorplan puts in the channels beside the lanes.
    # The merge and the port buffers may stand in a channel, so the logic nearest a lane does not mark the spine's
    # edge, and the clear strip beside each lane is only printed.
    text = layouts.text(path)
    blockages = [tuple(int(value) / design["units"] for value in match.groups())
                 for match in re.finditer(r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    widths = {"west": [], "east": []}
    for name in west + east:
        left, bottom, right, top = boxes[name]
        for b_left, b_bottom, b_right, b_top in blockages:
            if b_top <= bottom or b_bottom >= top:
                continue
            if name in west and abs(b_left - right) < 0.01:
                widths["west"].append(b_right - b_left)
            if name in east and abs(b_right - left) < 0.01:
                widths["east"].append(b_right - b_left)
    gaps = {}
    for side, names in (("west", west), ("east", east)):
        for name in names:
            left, bottom, right, top = boxes[name]
            gap = min(widths[side]) if widths[side] else None
            beside = [cell for cell in cells if cell[2] < top and cell[4] > bottom]
            clear = "none"
            if beside:
                if name in west:
                    distance, nearest = min((cell[1] - right, cell[0]) for cell in beside)
                else:
                    distance, nearest = min((left - cell[3], cell[0]) for cell in beside)
                clear = f"{distance:.2f} um to {nearest}"
            shown = "no blockage marks the spine's edge" if gap is None else f"{gap:.2f} um"
            progress(f"  {name} to spine: {shown}, clear strip beside it {clear}")
            gaps[f"{name} to spine"] = gap
    for pair in (west, east):
        lower, upper = pair
        gap = boxes[upper][1] - boxes[lower][3]
        progress(f"  {lower} to {upper}: {gap:.2f} um")
        gaps[f"{lower} to {upper}"] = gap

    missing = [label for label, gap in gaps.items() if gap is None]
    if missing:
        results.add(item, False, "not measured: " + ", ".join(missing))
        return
    wrong = [f"{label} {gap:.1f} um" for label, gap in gaps.items() if not 0 <= gap <= CHANNEL_LIMIT]
    figures = ", ".join(f"{label} {gap:.1f}" for label, gap in gaps.items())
    results.add(item, not wrong, f"{figures} um, limit {CHANNEL_LIMIT:.0f} um" + (f"; over: {', '.join(wrong)}" if wrong else ""))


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
    aspect = width / height
    results.add(item, ASPECT_BAND[0] <= aspect <= ASPECT_BAND[1],
                f"{width:.2f} x {height:.2f} um, aspect {aspect:.2f}:1, target 1.6:1, band {ASPECT_BAND[0]}-{ASPECT_BAND[1]}")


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


def arrival(text, where):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(f"{where}: arrival {text}")
    return value


def read_clock_report(path, level):
    """Register clock arrivals and port groups that the timing script wrote."""
    report = {"sinks": {}, "groups": {}, "lane_clocks": {}}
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
    progress(f"{item}: {len(sinks)} registers, mean arrival {mean:.3f} ns")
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
    progress(f"{item}: {len(sinks)} registers, mean arrival {mean:.3f} ns")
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
    lane_lef = arguments.lane_lef or os.path.join(arguments.lane, "trace_lane.lef")
    os.makedirs(arguments.out, exist_ok=True)
    progress(f"targets: lane {lane_def}, top {top_def}, items {', '.join(items)}")

    results = Results(arguments.out)
    layouts = Layouts(lane_lef)

    # Layout targets
    layout_items = [
        ("utilization", "lane utilization", lambda: measure_utilization(results, layouts, lane_def, lane_placed)),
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
