#!/usr/bin/env python3
# Scan port map of both levels

import argparse
import re
import subprocess
import sys
import textwrap
from pathlib import Path

import netlist
import scan_shift

ROOT = Path(__file__).resolve().parents[2]
LANES = scan_shift.LANES
CHAINS_PER_LEVEL = scan_shift.CHAINS_PER_LEVEL
MAX_LENGTH = scan_shift.MAX_LENGTH
SHIFT_SDC = ROOT / "constraints/trace_compressor/shift.sdc"


class MapError(Exception):
    pass


def shift_timing(path):
    """Clock period, port delays and held pins of the top's shift mode."""
    text = path.read_text()
    period = re.search(r"^set clock_period\s+([\d.]+)", text, flags=re.M)
    inputs = re.search(r"^set_input_delay\s.*-max\s+([\d.]+)\s+\$shift_inputs", text, flags=re.M)
    outputs = re.search(r"^set_output_delay\s.*-max\s+([\d.]+)\s+\[all_outputs\]", text, flags=re.M)
    held = dict((port, int(value)) for value, port in
                re.findall(r"^set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]", text, flags=re.M))
    if not (period and inputs and outputs) or set(held) != {"scan_en", "test_mode"}:
        raise MapError(f"{path}: no clock period, input and output delay, or case analysis of scan_en and test_mode")
    return float(period.group(1)), float(inputs.group(1)), float(outputs.group(1)), held


def checked(chains, level, directions, lane_level):
    """Hold the chains of one level to the scan rules, and list what breaks them."""
    failures = []
    starts = {}
    for chain in chains:
        label = f"{level.name} chain {chain.output}"
        if chain.error:
            failures.append(f"{label}: cannot trace: {chain.error}")
            continue
        starts.setdefault(chain.start, []).append(chain.output)
        if chain.start != chain.output:
            failures.append(f"{label}: starts at scan_in[{chain.start}]")
        if not 0 < chain.length <= MAX_LENGTH:
            failures.append(f"{label}: {chain.length} flip-flops, not 1 to {MAX_LENGTH}")
        if not lane_level:
            number = chain.output // CHAINS_PER_LEVEL
            wanted = [LANES[number]] if number < len(LANES) else []
            if chain.lanes != wanted:
                failures.append(f"{label}: passes through {' '.join(chain.lanes) or 'no lane'}")
    for start, outputs in starts.items():
        if len(outputs) > 1:
            failures.append(f"{level.name}: scan_in[{start}] starts the chains of scan_out{outputs}")
    expected = CHAINS_PER_LEVEL if lane_level else CHAINS_PER_LEVEL * (len(LANES) + 1)
    traced = sum(1 for chain in chains if not chain.error)
    if len(chains) != expected or traced != expected:
        failures.append(f"{level.name}: {traced} of {expected} chains traced")
    owned = {name for chain in chains for name in chain.flops}
    off_chain = sorted(scan_shift.scan_flops(level, directions) - owned)
    if off_chain:
        failures.append(f"{level.name}: {len(off_chain)} scan flip-flops on no chain, first {off_chain[0]}")
    return failures


def cell_name(name):
    return name.lstrip("\\").rstrip()


SOURCES = ("rtl", "constraints", "flow", "tools", "verify", "Makefile")


def build_commit():
    """The checkout's commit, marked when the sources that build and read the layout differ from it."""
    try:
        commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                                capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", str(ROOT), "diff", "--quiet", "HEAD", "--", *SOURCES]).returncode
    except (OSError, subprocess.CalledProcessError):
        raise MapError("cannot read the checkout's commit") from None
    return commit + (" with local changes to its sources" if changed else "")


def polarity_text(chains):
    inverted = [chain.output for chain in chains if chain.inversions % 2]
    if not inverted:
        return "No chain inverts its data, so ``scan_out`` repeats ``scan_in`` delayed by the chain's length."
    return (f"The chains on ``scan_out`` bits {', '.join(map(str, inverted))} invert their data, and every other "
            f"chain repeats ``scan_in`` delayed by its length.")


def lockup_text(chains):
    if any(chain.lockups for chain in chains):
        return " Some chains pass lockup latches, which hold no stage."
    return " No chain holds a lockup latch, since every flip-flop hangs on the one tree of ``clk``."


def wrapped(text, indent=""):
    return textwrap.wrap(text, 78, subsequent_indent=indent, break_on_hyphens=False, break_long_words=False)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def write_map(path, lane, lane_chains, top, top_chains, timing, commit):
    period, input_delay, output_delay, held = timing
    longest = max(chain.length for chain in top_chains)
    lines = [
        ".. Generated by verify/scan/scan_map.py (make scan-map) from the routed netlists. Do not edit.",
        "",
        "Scan port map",
        "=============",
        "",
        *wrapped(f"Each lane (``{lane.name}``) has {CHAINS_PER_LEVEL} scan chains and the top (``{top.name}``) "
                 f"has {CHAINS_PER_LEVEL} of its own. At the top, ``scan_in`` and ``scan_out`` bits 8 *N* to "
                 f"8 *N* + 7 reach the chains of lane *N*, and bits 32 to 39 the top's own, so the top's ports "
                 f"give {len(top_chains)} chains. This map was traced from the routed netlists of both levels "
                 f"that ``make lane-final top-final`` gives at commit {commit}. Lengths and end flip-flops follow "
                 "the layout, so run ``make scan-map`` again on every routed build."),
        "",
        "Shift procedure",
        "---------------",
        "",
        "To shift the chains, follow these steps:",
        "",
        *wrapped("1. Hold ``rst_n`` at 1 for the whole test, because every flip-flop of the chains has an "
                 "asynchronous reset.", "   "),
        *wrapped(f"2. With ``clk`` stopped, set ``test_mode`` to {held['test_mode']}, which makes every clock "
                 f"gate transparent, and ``scan_en`` to {held['scan_en']}, which selects the scan data of every "
                 "flip-flop. Both are held by case analysis in every mode, so their paths are not timed. Change "
                 "them only while ``clk`` is stopped.", "   "),
        *wrapped(f"3. Run ``clk`` at {1000.0 / period:g} MHz ({period:g} ns) or slower. Drive ``scan_in`` "
                 f"from 0 to {input_delay:g} ns after each rising edge, and strobe ``scan_out`` no earlier than "
                 f"{output_delay:g} ns before the next one. Both times count from the clock's mean arrival at the top's "
                 "registers, as every port budget does (*Integration guide*, section *Clock*). Hold the other "
                 "inputs steady.", "   "),
        *wrapped(f"4. Give {longest} clock pulses to load or unload the longest chain. A chain of *L* "
                 "flip-flops takes *L* pulses. The bit on ``scan_in`` at the first pulse ends in the chain's "
                 "last flip-flop, and ``scan_out`` shows the last flip-flop before the first pulse and the "
                 "others in turn after it.", "   "),
        *wrapped("5. Set ``scan_en`` and ``test_mode`` back to 0 with ``clk`` stopped, and reset the design "
                 "before functional use, since the chains leave every register at an arbitrary value.", "   "),
        "",
        *wrapped(polarity_text(top_chains) + lockup_text(top_chains)),
        "",
        *wrapped("Capture with ``scan_en`` at 0 and ``test_mode`` at 1 has not been simulated, and no test "
                 "patterns have been generated."),
        "",
        "Top ports",
        "---------",
        "",
        *wrapped("The chains are listed in the order of the top's ``scan_in`` bits. A lane's chain runs from "
                 "the lane's ``scan_in`` bit to its ``scan_out`` bit of the same number."),
        "",
    ]

    # Top ports, in port order
    rows = []
    for chain in top_chains:
        parts = []
        for step in group_steps(chain.steps):
            if step[0] == "lane":
                parts.append(f"``{step[1]}`` chain {step[3]}")
            else:
                parts.append(f"{step[1]} flip-flops of the top")
        rows.append([f"``scan_in[{chain.start}]``", ", then ".join(parts), str(chain.length),
                     f"``scan_out[{chain.output}]``"])
    lines += table(["top input", "through", "length", "top output"], rows)

    # Chains of each level, with their end flip-flops
    for title, chains, level_name in (("Lane chains", lane_chains, lane.name),
                                      ("Top's own chains", top_chains[len(LANES) * CHAINS_PER_LEVEL:], top.name)):
        lines += ["", title, "-" * len(title), ""]
        same = "Every lane instance has the same chains. " if level_name == lane.name else ""
        lines += wrapped(f"{same}The first flip-flop is the one next to ``scan_in``.") + [""]
        rows = [[f"``scan_in[{chain.start}]``", f"``scan_out[{chain.output}]``", str(chain.length),
                 f"``{cell_name(chain.flops[0])}``", f"``{cell_name(chain.flops[-1])}``"] for chain in chains]
        lines += table(["input", "output", "length", "first flip-flop", "last flip-flop"], rows)
    path.write_text("\n".join(lines) + "\n")


def group_steps(steps):
    """Join runs of the top's own flip-flops into one step with their count."""
    grouped = []
    for step in steps:
        if step[0] == "flop":
            if grouped and grouped[-1][0] == "flops":
                grouped[-1] = ("flops", grouped[-1][1] + 1)
            else:
                grouped.append(("flops", 1))
        else:
            grouped.append(step)
    return grouped


def main():
    parser = argparse.ArgumentParser(description="Write the scan port map of both routed levels.")
    parser.add_argument("--lane-netlist", required=True, type=Path)
    parser.add_argument("--top-netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--sdc", type=Path, default=SHIFT_SDC, help="the top's shift constraints")
    args = parser.parse_args()

    for path in (args.lane_netlist, args.top_netlist, args.sdc, scan_shift.SRAM_MODEL):
        if not path.is_file():
            print(f"FAIL input {path} is missing")
            return 1

    # Read the cells and both netlists
    print(f"scan_map: reading {args.lane_netlist} and {args.top_netlist}", flush=True)
    try:
        directions = netlist.read_directions(netlist.kit_models() + [scan_shift.SRAM_MODEL, args.lane_netlist])
        lane = netlist.Module(args.lane_netlist, scan_shift.LANE_MODULE)
        lane.connect(directions)
        top = netlist.Module(args.top_netlist, scan_shift.TOP_MODULE)
        top.connect(directions)
    except netlist.NetlistError as problem:
        print(f"FAIL netlist: {problem}")
        return 1

    # Trace the chains of both levels and hold them to the rules
    lane_chains = scan_shift.trace_level(lane, directions)
    top_chains = scan_shift.trace_level(top, directions, lane_chains)
    failures = checked(lane_chains, lane, directions, True) + checked(top_chains, top, directions, False)
    for chain in top_chains:
        route = " ".join(chain.lanes) or top.name
        print(f"scan_map: chain {chain.output:2d} scan_in[{chain.start}] -> {route} -> scan_out[{chain.output}]"
              f" length {chain.length}", flush=True)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"scan_map: {len(failures)} faults, {args.out} not written")
        return 1

    # Write the map
    try:
        timing = shift_timing(args.sdc)
        commit = build_commit()
    except MapError as problem:
        print(f"FAIL {problem}")
        return 1
    write_map(args.out, lane, lane_chains, top, top_chains, timing, commit)
    print(f"PASS scan map: {len(lane_chains)} lane chains, {len(top_chains)} top chains, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
