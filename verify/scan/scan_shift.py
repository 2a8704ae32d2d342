#!/usr/bin/env python3
# Scan shift check

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import netlist

ROOT = Path(__file__).resolve().parents[2]
SRAM_MODEL = ROOT / "tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"
BENCH_PACKAGE = ROOT / "tb/trace_tb_pkg.sv"
LANE_MODULE = "trace_lane"
TOP_MODULE = "trace_compressor"
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
CHAINS_PER_LEVEL = 8
MAX_LENGTH = 500
MUTATIONS = ("enable-low", "enable-open", "data-cut", "join")


class Untraceable(Exception):
    pass


class Chain:
    def __init__(self, output):
        self.output = output
        self.start = None
        self.flops = []
        self.lanes = []
        self.lockups = []
        self.steps = []
        self.inversions = 0
        self.length = 0
        self.error = None
        self.failures = []


def scan_index(net, port):
    match = re.fullmatch(port + r"\[(\d+)\]", net)
    return int(match.group(1)) if match else None


def input_net(instance, pin):
    bits = instance.net(pin)
    if not bits:
        raise Untraceable(f"{instance.name}.{pin} is open")
    return bits[0]


def trace(module, output, directions, lane_chains=None):
    """Walk back from scan_out[output] to a scan_in bit through scan-data pins."""
    chain = Chain(output)
    net = f"scan_out[{output}]"
    load = net
    visited = set()
    try:
        while True:
            driver = module.drivers.get(net)
            if driver is None and net.startswith("1'b"):
                raise Untraceable(f"{load} is tied to {net[3]}")
            if driver is None:
                raise Untraceable(f"{load} has no driver on {net}")
            source, pin = driver
            if source == "port":
                start = scan_index(net, "scan_in")
                if start is None:
                    raise Untraceable(f"reaches the input {net}")
                chain.start = start
                break
            if source in visited:
                raise Untraceable(f"loops at {source}")
            visited.add(source)
            instance = module.instances[source]
            cell = instance.cell
            pins = directions[cell]
            if netlist.is_buffer(cell) or netlist.is_inverter(cell):
                if netlist.is_inverter(cell):
                    chain.inversions += 1
                net = input_net(instance, "A")
                load = f"{source}.A"
            elif cell in netlist.LOCKUP_CELLS:
                chain.lockups.append(source)
                net = input_net(instance, "D")
                load = f"{source}.D"
            elif "SCD" in pins and pin in ("Q", "Q_N"):
                chain.flops.append(source)
                chain.steps.append(("flop", source))
                chain.length += 1
                if pin == "Q_N":
                    chain.inversions += 1
                net = input_net(instance, "SCD")
                load = f"{source}.SCD"
            elif lane_chains is not None and cell == LANE_MODULE and pin.startswith("scan_out["):
                inner = lane_chains[int(pin[9:-1])]
                if inner.error:
                    raise Untraceable(f"{source} chain {inner.output}: {inner.error}")
                chain.lanes.append(source)
                chain.steps.append(("lane", source, inner.start, inner.output, inner.length))
                chain.length += inner.length
                chain.inversions += inner.inversions
                net = module.pin_net(instance, f"scan_in[{inner.start}]")
                if net is None:
                    raise Untraceable(f"{source}.scan_in[{inner.start}] is open")
                load = f"{source}.scan_in[{inner.start}]"
            else:
                raise Untraceable(f"{net} is driven by {cell} {source}.{pin}")
    except Untraceable as problem:
        chain.error = str(problem)
    chain.flops.reverse()
    chain.lanes.reverse()
    chain.steps.reverse()
    return chain


def trace_level(module, directions, lane_chains=None):
    for port in ("scan_in", "scan_out"):
        if port not in module.ports:
            raise netlist.NetlistError(f"{module.path}: {module.name} has no {port}")
    width = module.widths["scan_out"][0]
    return [trace(module, output, directions, lane_chains) for output in range(width)]


def scan_flops(module, directions):
    return {name for name, instance in module.instances.items() if "SCD" in directions.get(instance.cell, {})}


def mutate(module, chains, kind, target, path):
    """Write a copy of the netlist with one chain broken, and say what was changed."""
    chain = chains[target[0]]
    if chain.error or not chain.flops:
        raise SystemExit(f"scan_shift: chain {target[0]} has no flip-flops of {module.name} to break")
    middle = chain.flops[len(chain.flops) // 2]
    if kind == "enable-low":
        changes = {(middle, "SCE"): "1'b0"}
        note = f"SCE of {middle} tied to 0"
    elif kind == "enable-open":
        changes = {(middle, "SCE"): ""}
        note = f"SCE of {middle} left open"
    elif kind == "data-cut":
        changes = {(middle, "SCD"): "1'b0"}
        note = f"SCD of {middle} tied to 0"
    else:
        first = chain.flops[0]
        changes = {(first, "SCD"): f"scan_out[{target[1]}]"}
        note = f"SCD of {first}, first of chain {target[0]}, moved to scan_out[{target[1]}]"
    path.write_text(module.substitute(changes))
    return note


def chain_differences(chains, reference):
    """How each chain differs from the chain of the same output in a reference netlist."""
    if len(chains) != len(reference):
        return [f"{len(chains)} chains, not {len(reference)}"]
    found = []
    for chain, former in zip(chains, reference):
        if chain.error or former.error:
            if chain.error != former.error:
                found.append(f"chain {chain.output} {'cannot be traced' if chain.error else 'is traced'} here, "
                             f"{'not' if not former.error else 'but not'} in the reference")
            continue
        changes = []
        if chain.start != former.start:
            changes.append(f"starts at scan_in[{chain.start}], not scan_in[{former.start}]")
        if chain.lanes != former.lanes:
            changes.append(f"passes through {' '.join(chain.lanes) or 'no lane'}, not {' '.join(former.lanes) or 'no lane'}")
        if chain.length != former.length:
            changes.append(f"holds {chain.length} flip-flops, not {former.length}")
        elif chain.steps != former.steps:
            first = next(index for index, (step, other) in enumerate(zip(chain.steps, former.steps)) if step != other)
            changes.append(f"differs at stage {first}")
        if changes:
            found.append(f"chain {chain.output} {', '.join(changes)}")
    return found


def run_simulation(command, folder, files, bench, cycles, seed, timeout):
    """Run the bench through the simulator hook and return its shift records."""
    list_file = folder / "files.f"
    list_file.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    log = folder / "shift.log"
    arguments = shlex.split(command) + [str(list_file), bench, str(log), f"+cycles={cycles}", f"+seed={seed}"]
    print(f"scan_shift: simulating {cycles} cycles, log {log}", flush=True)
    started = time.monotonic()
    try:
        status = subprocess.run(arguments, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return None, f"no result after {timeout} s", time.monotonic() - started
    elapsed = time.monotonic() - started
    if not log.is_file():
        return None, "the simulator wrote no log", elapsed
    records = []
    finished = False
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("SHIFT DONE"):
            finished = True
        elif line.startswith("SHIFT START"):
            continue
        elif line.startswith("SHIFT "):
            fields = line.split()
            if len(fields) != 4 or not fields[1].isdigit() or int(fields[1]) != len(records):
                return None, f"unreadable line: {line}", elapsed
            records.append((fields[2][::-1], fields[3][::-1]))
    if status != 0:
        return None, f"the simulator exited with {status}", elapsed
    if not finished or len(records) != cycles:
        return None, f"the run ended after {len(records)} of {cycles} cycles", elapsed
    return records, None, elapsed


def compare(chain, records):
    """Check scan_out against scan_in, delayed by the traced length."""
    output = chain.output
    start = chain.start
    invert = chain.inversions % 2
    compared = 0
    unknown = []
    wrong = []
    for cycle in range(chain.length - 1, len(records)):
        seen = records[cycle][1][output]
        if seen not in "01":
            unknown.append(cycle)
            continue
        sent = records[cycle - chain.length + 1][0][start]
        compared += 1
        if int(seen) != int(sent) ^ invert:
            wrong.append(cycle)
    if compared + len(unknown) == 0:
        chain.failures.append("the run ended before the chain filled")
    if unknown:
        chain.failures.append(f"X at scan_out in {len(unknown)} cycles after filling, first in cycle {unknown[0]}")
    if wrong:
        fraction, length = closest_length(chain, records)
        closest = f", matches a chain of {length}" if fraction > 0.95 else ""
        chain.failures.append(f"{len(wrong)} of {compared} bits differ, first in cycle {wrong[0]}{closest}")
    return compared


def closest_length(chain, records):
    """The chain length whose delayed input matches scan_out best."""
    invert = chain.inversions % 2
    best = (0.0, None)
    for delay in range(0, len(records) - 64):
        cycles = range(delay, len(records))
        matches = sum(1 for cycle in cycles
                      if records[cycle][1][chain.output] == str(int(records[cycle - delay][0][chain.start]) ^ invert))
        if matches / len(cycles) > best[0]:
            best = (matches / len(cycles), delay + 1)
    return best


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed level and shift through them.")
    parser.add_argument("level", choices=("lane", "top"))
    parser.add_argument("--lane-netlist", required=True, type=Path)
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--simulator", required=True, help="the hook that runs the simulator")
    parser.add_argument("--mutate", help="break one chain in a copy: KIND:CHAIN, or join:CHAIN,OTHER")
    parser.add_argument("--same-chains", type=Path, metavar="NETLIST",
                        help="require the chains of this netlist of the level, with the same lane netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    lane_path = args.lane_netlist
    top_path = args.top_netlist
    if args.level == "top" and top_path is None:
        parser.error("the top needs --top-netlist")
    for path in [lane_path, top_path, args.same_chains, SRAM_MODEL, BENCH_PACKAGE]:
        if path is not None and not path.is_file():
            print(f"FAIL input {path} is missing")
            return 1

    # Read the cells and the netlists
    print(f"scan_shift: {args.level}, reading {lane_path}" + (f" and {top_path}" if top_path else ""), flush=True)
    models = netlist.kit_models()
    directions = netlist.read_directions(models + [SRAM_MODEL, lane_path])
    lane = netlist.Module(lane_path, LANE_MODULE)
    lane.connect(directions)
    top = None
    if args.level == "top":
        top = netlist.Module(top_path, TOP_MODULE)
        top.connect(directions)
    level = top or lane

    # Trace the chains
    lane_chains = trace_level(lane, directions)
    chains = trace_level(top, directions, lane_chains) if top else lane_chains

    # Break one chain in a copy when asked
    if args.mutate:
        kind, _, numbers = args.mutate.partition(":")
        target = [int(number) for number in numbers.split(",") if number]
        if kind not in MUTATIONS or len(target) != (2 if kind == "join" else 1):
            parser.error(f"--mutate takes {', '.join(MUTATIONS)} with one chain, join with two")
        copy = args.out / f"{level.name}_{kind}_{target[0]}.v"
        note = mutate(level, chains, kind, target, copy)
        print(f"scan_shift: mutated copy {copy}: {note}", flush=True)
        if top:
            top_path = copy
            top = netlist.Module(top_path, TOP_MODULE)
            top.connect(directions)
            level = top
        else:
            lane_path = copy
            lane = netlist.Module(lane_path, LANE_MODULE)
            lane.connect(directions)
            level = lane
        lane_chains = trace_level(lane, directions)
        chains = trace_level(top, directions, lane_chains) if top else lane_chains

    # Trace the chains of the reference netlist
    reference = None
    if args.same_chains:
        print(f"scan_shift: reading the reference {args.same_chains}", flush=True)
        former = netlist.Module(args.same_chains, level.name)
        former.connect(directions)
        reference = trace_level(former, directions, lane_chains if top else None)

    # Hold every chain to the structural rules
    expected = len(LANES) * CHAINS_PER_LEVEL + CHAINS_PER_LEVEL if top else CHAINS_PER_LEVEL
    starts = {}
    for chain in chains:
        if chain.error:
            chain.failures.append(f"cannot trace: {chain.error}")
            continue
        starts.setdefault(chain.start, []).append(chain.output)
        if chain.start != chain.output:
            chain.failures.append(f"starts at scan_in[{chain.start}]")
        if chain.length > MAX_LENGTH:
            chain.failures.append(f"over {MAX_LENGTH} flip-flops")
        if chain.length == 0:
            chain.failures.append("holds no flip-flop")
        if top:
            lane_number = chain.output // CHAINS_PER_LEVEL
            wanted = [LANES[lane_number]] if lane_number < len(LANES) else []
            if chain.lanes != wanted:
                chain.failures.append(f"passes through {' '.join(chain.lanes) or 'no lane'} "
                                      f"instead of {' '.join(wanted) or 'no lane'}")
    shared = {start: outputs for start, outputs in starts.items() if len(outputs) > 1}
    for start, outputs in shared.items():
        for output in outputs:
            chains[output].failures.append(f"shares scan_in[{start}] with scan_out{outputs}")
    owned = set()
    for chain in chains:
        owned.update(chain.flops)
    off_chain = sorted(scan_flops(level, directions) - owned)

    for chain in chains:
        route = " ".join(chain.lanes) if chain.lanes else level.name
        lockups = f", {len(chain.lockups)} lockup latches" if chain.lockups else ""
        inverted = f", {chain.inversions} inversions" if chain.inversions else ""
        start = "?" if chain.start is None else chain.start
        print(f"chain {chain.output:2d}  scan_in[{start}] -> {route} -> scan_out[{chain.output}]  "
              f"length {chain.length}{lockups}{inverted}", flush=True)

    # Shift a pattern longer than the longest chain through all of them
    traced = [chain for chain in chains if not chain.error]
    longest = max([chain.length for chain in traced] + [1])
    cycles = 2 * longest + 64
    files = models + [BENCH_PACKAGE, SRAM_MODEL, lane_path]
    if top:
        files.append(top_path)
    bench = "top_shift_tb" if top else "lane_shift_tb"
    files.append(Path(__file__).resolve().parent / f"{bench}.sv")
    records, problem, elapsed = run_simulation(args.simulator, args.out, files, bench, cycles, args.seed, args.timeout)
    compared = {}
    if records is not None:
        for chain in traced:
            if chain.length:
                compared[chain.output] = compare(chain, records)

    # Summarize
    print(f"summary of {level.name} scan shift:")
    failed = False
    for chain in chains:
        status = "FAIL" if chain.failures or records is None else "PASS"
        failed |= status == "FAIL"
        detail = f", {compared[chain.output]} bits compared" if chain.output in compared else ""
        reasons = f": {'; '.join(chain.failures)}" if chain.failures else ""
        print(f"{status} chain {chain.output} length {chain.length}{detail}{reasons}")
    groups = [(level.name, [])]
    if top:
        groups = [(name, [name]) for name in LANES] + [(f"{level.name} alone", [])]
    for group, route in groups:
        count = len({chain.start for chain in chains if not chain.error and chain.lanes == route})
        status = "PASS" if count == CHAINS_PER_LEVEL else "FAIL"
        failed |= status == "FAIL"
        print(f"{status} chains of {group} {count} of {CHAINS_PER_LEVEL}")
    if top:
        status = "PASS" if len(starts) == expected and len(chains) == expected else "FAIL"
        failed |= status == "FAIL"
        print(f"{status} chains {len(starts)} of {expected}")
    if reference is not None:
        differences = chain_differences(chains, reference)
        status = "FAIL" if differences else "PASS"
        failed |= status == "FAIL"
        detail = "; ".join(differences[:4]) + (f"; {len(differences) - 4} more" if len(differences) > 4 else "")
        print(f"{status} chains as in {args.same_chains}: " +
              (detail if differences else f"{len(chains)} chains with the same inputs, lanes, lengths and flip-flops"))
    status = "PASS" if not off_chain else "FAIL"
    failed |= status == "FAIL"
    sample = f": {', '.join(off_chain[:3])}" if off_chain else ""
    print(f"{status} scan flip-flops off every chain {len(off_chain)}{sample}")
    if records is None:
        failed = True
        print(f"FAIL simulation {elapsed:.1f} s: {problem}")
    else:
        print(f"PASS simulation {cycles} cycles in {elapsed:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except netlist.NetlistError as problem:
        print(f"FAIL netlist: {problem}")
        sys.exit(1)
