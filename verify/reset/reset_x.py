#!/usr/bin/env python3
# Four-state reset check

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "verify/scan"))

import netlist  # noqa: E402

RTL = ROOT / "rtl"
SRAM_MODEL = ROOT / "tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"
CLOCK_GATE_MODEL = ROOT / "tb/sg13g2_slgcp_1.sv"
BENCH_PACKAGE = ROOT / "tb/trace_tb_pkg.sv"
LANE_MODULE = "trace_lane"
TOP_MODULE = "trace_compressor"

# Outputs held to reset, with the reason and the value that the interface gives
CONTROL = {
    "lane": {
        "lane_idle": ("status, read by the top as STATUS[3:0] and the BIST start condition", "1"),
        "drop_strobe": ("strobe, counted by the top's DROP registers", "0"),
        "rec_valid": ("handshake of the record port", "0"),
        "bist_fail": ("sticky status flags, read as BIST_STATUS fail flags", "000"),
    },
    "top": {
        "hreadyout": ("AHB-Lite handshake", "1"),
        "hresp": ("AHB-Lite response", "0"),
        "irq": ("interrupt", "0"),
    },
}
for lane in range(4):
    for name, (reason, value) in CONTROL["lane"].items():
        CONTROL["top"][f"u_lane{lane}.{name}"] = (f"the lane's {name}, seen inside the top", value)

# Registers that the top's bench reads after reset, with the reason and the value that the interface gives. A bit of
# them can sit unknown behind a gate of irq while the other input of that gate is 0, so only a read shows it.
REGISTERS = {
    "lane": {},
    "top": {
        "IRQ_ENABLE": ("interrupt enables, cleared by reset", "0" * 32),
        "IRQ_STATUS": ("interrupt status, cleared by reset, threshold off", "0" * 32),
    },
}

# Outputs that carry data, with the signal that qualifies them
DATA = {
    "lane": {
        "rec_data": "record payload, qualified by rec_valid",
        "rec_len": "record length, qualified by rec_valid",
        "rec_delta": "record gap, qualified by rec_valid",
        "scan_out": "scan data, defined only in scan shift",
    },
    "top": {
        "hrdata": "AHB-Lite read data, qualified by hreadyout in a read data phase",
        "scan_out": "scan data, defined only in scan shift",
    },
}


def driving_flop(module, directions, port):
    """The flip-flop behind an output bit, through buffers and inverters."""
    net = port
    while True:
        driver = module.drivers.get(net)
        if driver is None or driver[0] == "port":
            raise SystemExit(f"reset_x: {port} is not driven by a flip-flop")
        instance = module.instances[driver[0]]
        if netlist.is_buffer(instance.cell) or netlist.is_inverter(instance.cell):
            net = instance.net("A")[0]
        elif "RESET_B" in directions[instance.cell]:
            return instance.name
        else:
            raise SystemExit(f"reset_x: {port} is driven by {instance.cell} {instance.name}, not a flip-flop")


def run_simulation(command, folder, files, bench, reset_cycles, cycles, timeout):
    """Run the bench through the simulator hook and return its samples."""
    list_file = folder / "files.f"
    list_file.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    log = folder / "reset.log"
    arguments = shlex.split(command) + [str(list_file), bench, str(log),
                                        f"+reset_cycles={reset_cycles}", f"+cycles={cycles}"]
    print(f"reset_x: simulating {reset_cycles} cycles in reset and {cycles} after, log {log}", flush=True)
    started = time.monotonic()
    try:
        status = subprocess.run(arguments, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return None, f"no result after {timeout} s", time.monotonic() - started
    elapsed = time.monotonic() - started
    if not log.is_file():
        return None, "the simulator wrote no log", elapsed
    samples = []
    reads = {}
    finished = False
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("RESET DONE"):
            finished = True
        elif line.startswith("RESET START"):
            continue
        elif line.startswith("READ "):
            fields = line.split()
            values = dict(field.split("=", 1) for field in fields[2:] if "=" in field)
            if len(fields) != 5 or set(values) != {"hreadyout", "hresp", "hrdata"} or fields[1] in reads:
                return None, f"unreadable line: {line}", elapsed
            reads[fields[1]] = values
        elif line.startswith("RESET "):
            fields = line.split()
            values = dict(field.split("=", 1) for field in fields[3:] if "=" in field)
            if len(fields) < 4 or fields[1] not in ("held", "after") or len(values) != len(fields) - 3:
                return None, f"unreadable line: {line}", elapsed
            samples.append((fields[1], int(fields[2]), values))
    if status != 0:
        return None, f"the simulator exited with {status}", elapsed
    if not finished or len(samples) != reset_cycles + cycles:
        return None, f"the run ended after {len(samples)} of {reset_cycles + cycles} samples", elapsed
    return (samples, reads), None, elapsed


def main():
    parser = argparse.ArgumentParser(description="Release reset from an all-X state and look for X on the outputs.")
    parser.add_argument("level", choices=("lane", "top"))
    parser.add_argument("--lane-netlist", type=Path)
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--rtl", action="store_true", help="run the RTL instead of the netlists")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--simulator", required=True, help="the hook that runs the simulator")
    parser.add_argument("--mutate", help="reset:PORT, a copy in which the flip-flop behind PORT, or behind a net of the "
                                         "netlist, has no reset")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--cycles", type=int, default=16)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    bench = f"{args.level}_reset_tb"
    level_module = TOP_MODULE if args.level == "top" else LANE_MODULE
    needed = [SRAM_MODEL, BENCH_PACKAGE]

    # Collect the design's files
    if args.rtl:
        if args.mutate:
            parser.error("--mutate works on a netlist")
        folders = ["common", "lane"] + (["top"] if args.level == "top" else [])
        design = []
        for folder in folders:
            found = sorted((RTL / folder).glob("*.sv"))
            if not found:
                print(f"FAIL input {RTL / folder} holds no RTL")
                return 1
            design += found
        design.append(CLOCK_GATE_MODEL)
        ports = None
        print(f"reset_x: {args.level} RTL from {RTL}, {len(design)} files", flush=True)
    else:
        if args.lane_netlist is None or (args.level == "top" and args.top_netlist is None):
            parser.error("a netlist level needs --lane-netlist, and the top also --top-netlist")
        design = [args.lane_netlist] + ([args.top_netlist] if args.level == "top" else [])
        needed += design
    for path in needed:
        if not path.is_file():
            print(f"FAIL input {path} is missing")
            return 1

    # Read the level's netlist for its outputs, and break one reset when asked
    if not args.rtl:
        print(f"reset_x: {args.level}, reading {design[-1]}", flush=True)
        module = netlist.Module(design[-1], level_module)
        ports = [port for port in module.port_order if module.ports[port] == "output"]
        if args.mutate:
            kind, _, port = args.mutate.partition(":")
            if kind != "reset" or not port:
                parser.error("--mutate takes reset:PORT")
            directions = netlist.read_directions(netlist.kit_models() + [SRAM_MODEL, args.lane_netlist])
            module.connect(directions)
            flop = driving_flop(module, directions, port)
            copy = args.out / f"{module.name}_reset_{re.sub(r'[^A-Za-z0-9]+', '_', port).strip('_')}.v"
            copy.write_text(module.substitute({(flop, "RESET_B"): "1'b1"}))
            print(f"reset_x: mutated copy {copy}: RESET_B of {flop}, behind {port}, tied to 1", flush=True)
            design[-1] = copy
        models = netlist.kit_models()
    else:
        models = []

    # Say how each output is treated
    control = CONTROL[args.level]
    data = DATA[args.level]
    for name, (reason, value) in control.items():
        print(f"control {name}: {reason}, {value} from reset on", flush=True)
    for name, reason in data.items():
        print(f"data    {name}: {reason}", flush=True)
    registers = REGISTERS[args.level]
    for name, (reason, value) in registers.items():
        print(f"register {name}: {reason}, read as {int(value, 2):#010x} after reset", flush=True)

    files = models + [BENCH_PACKAGE, SRAM_MODEL] + design + [Path(__file__).resolve().parent / f"{bench}.sv"]
    results, problem, elapsed = run_simulation(args.simulator, args.out, files, bench,
                                               args.reset_cycles, args.cycles, args.timeout)
    samples, reads = results if results else (None, {})

    # Summarize
    print(f"summary of {level_module}{' RTL' if args.rtl else ''} reset from X:")
    failed = False
    seen = set(samples[0][2]) if samples else set()
    unclassified = sorted(set(ports or []) - set(control) - set(data))
    unobserved = sorted((set(ports or []) | set(control) | set(data)) - seen) if samples else []
    if unclassified or unobserved:
        failed = True
        print(f"FAIL outputs unclassified {' '.join(unclassified) or 'none'}, "
              f"not printed by the bench {' '.join(unobserved) or 'none'}")
    if samples is None:
        print(f"FAIL simulation {elapsed:.1f} s: {problem}")
        return 1
    for name, (reason, value) in control.items():
        unknown = [f"{phase} {cycle}" for phase, cycle, values in samples
                   if name in values and any(bit not in "01" for bit in values[name])]
        wrong = [f"{phase} {cycle}" for phase, cycle, values in samples
                 if name in values and values[name] != value and all(bit in "01" for bit in values[name])]
        status = "FAIL" if unknown or wrong else "PASS"
        failed |= status == "FAIL"
        detail = f"X or Z in {len(unknown)} of {len(samples)} samples"
        if unknown:
            detail += f", first {unknown[0]}, last {samples[-1][2].get(name)}"
        if wrong:
            detail += f", not {value} in {len(wrong)}, first {wrong[0]}"
        print(f"{status} control {name} {detail}")
    for name in data:
        counts = [sum(bit not in "01" for bit in values.get(name, "")) for _, _, values in samples]
        after = [count for (phase, _, _), count in zip(samples, counts) if phase == "after"]
        width = len(samples[-1][2].get(name, ""))
        print(f"DATA {name} X or Z bits {after[-1]} of {width} in the last cycle, "
              f"{max(after)} at most after release")
    unexpected = sorted(set(reads) - set(registers))
    if unexpected:
        failed = True
        print(f"FAIL registers read but not listed: {' '.join(unexpected)}")
    for name, (reason, value) in registers.items():
        read = reads.get(name)
        if read is None:
            failed = True
            print(f"FAIL register {name} not read by the bench")
            continue
        word = read["hrdata"]
        unknown = [len(word) - 1 - index for index, bit in enumerate(word) if bit not in "01"]
        problems = []
        if read["hreadyout"] != "1" or read["hresp"] != "0":
            problems.append(f"hreadyout {read['hreadyout']} and hresp {read['hresp']}, not an OKAY read")
        if len(word) != len(value):
            problems.append(f"{len(word)} bits read")
        elif unknown:
            problems.append(f"X or Z in bit{'s' if len(unknown) > 1 else ''} {' '.join(map(str, sorted(unknown)))}")
        elif word != value:
            problems.append(f"not {int(value, 2):#010x}")
        status = "FAIL" if problems else "PASS"
        failed |= status == "FAIL"
        shown = f"{int(word, 2):#010x}" if not unknown and len(word) == len(value) else word
        print(f"{status} register {name} {shown}" + (f": {'; '.join(problems)}" if problems else ""))
    print(f"PASS simulation {len(samples)} samples in {elapsed:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except netlist.NetlistError as problem:
        print(f"FAIL netlist: {problem}")
        sys.exit(1)
