#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import collections
import csv
import fnmatch
import hashlib
import json
import math
import os
import re
import sys
import tomllib


class BreakdownError(Exception):
    pass


def fail(path, message, line=None):
    where = f"{path}:{line}" if line is not None else str(path)
    raise BreakdownError(f"{where}: {message}")


def need_file(path):
    if not os.path.isfile(path):
        fail(path, "missing")
    return path


def progress(text):
    print(f"breakdown: {text}", flush=True)


# Report figures

REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "macro_power_mw", "workload_ns"]


def read_report(path):
    need_file(path)
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(path, f"not JSON ({error.msg})", error.lineno)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(path, "no figures")
    for name in REPORT_FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            fail(path, f"no figure {name}")
    for key in ("name", "top"):
        if not isinstance(report.get(key), str):
            fail(path, f"no {key}")
    return report


# Instance power table

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
Instance = collections.namedtuple("Instance", "name cell internal switching leakage total")


def read_instances(path):
    need_file(path)
    instances = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != INSTANCE_COLUMNS:
                    fail(path, f"header is not {' '.join(INSTANCE_COLUMNS)}", number)
                continue
            if len(fields) != len(INSTANCE_COLUMNS):
                fail(path, f"expected {len(INSTANCE_COLUMNS)} tab-separated columns, found {len(fields)}", number)
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                fail(path, f"a power column is not a number: {line.strip()!r}", number)
            if not all(math.isfinite(value) for value in watts):
                fail(path, "a power column is not finite", number)
            if fields[0] in instances:
                fail(path, f"instance {fields[0]} listed twice", number)
            # Convert to mW
            instances[fields[0]] = Instance(fields[0], fields[1], *(value * 1e3 for value in watts))
    if not instances:
        fail(path, "no instances")
    return instances


# SRAM access counts

ACCESS_COLUMNS = ["macro", "enabled_cycles", "reads", "writes", "held_writes", "unused_reads", "bypassed_reads",
                  "unconsumed_reads", "unmatched_consumes", "bist_cycles", "candidate0_writes", "candidate0_held_writes"]


def read_accesses(path):
    need_file(path)
    accesses = {}
    with open(path, newline="") as handle:
        for number, fields in enumerate(csv.reader(handle), 1):
            if number == 1:
                if fields != ACCESS_COLUMNS:
                    fail(path, f"header is not {','.join(ACCESS_COLUMNS)}", number)
                continue
            if len(fields) != len(ACCESS_COLUMNS):
                fail(path, f"expected {len(ACCESS_COLUMNS)} columns, found {len(fields)}", number)
            try:
                counts = [int(value) for value in fields[1:]]
            except ValueError:
                fail(path, f"a count is not an integer: {','.join(fields)!r}", number)
            accesses[fields[0]] = dict(zip(ACCESS_COLUMNS[1:], counts))
    if not accesses:
        fail(path, "no macros")
    return accesses


# Pin activity

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TRAILER = "foreach {objects setter}"


def read_activity(path):
    need_file(path)
    activity = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    trailer = None
    for number, line in enumerate(lines, 1):
        if trailer is not None:
            break
        if not line.strip():
            continue
        match = ACTIVITY_LINE.match(line)
        if match:
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(path, f"rate or duty is not a number: {line!r}", number)
            # Drop the Tcl escapes of brackets and dollar signs
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
        elif line.startswith(ACTIVITY_TRAILER) and activity:
            trailer = number
        else:
            fail(path, f"not an activity line: {line[:80]!r}", number)
    if trailer is None:
        fail(path, "no annotation loop after the activity lines")
    return activity


# Netlist connections

NETLIST_SKIP = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
NETLIST_NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NETLIST_HEAD = re.compile(rf"^\s*({NETLIST_NAME})\s+({NETLIST_NAME})\s*\((.*)\)\s*$", re.S)
NETLIST_NET = rf"{NETLIST_NAME}(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+"
NETLIST_PIN = re.compile(rf"\.(\w+)\s*\(\s*((?:{NETLIST_NET})|\{{(?:\s*(?:{NETLIST_NET})\s*,?)*\}})?\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    need_file(path)
    with open(path) as handle:
        text = handle.read()
    cells = {}
    line = 1
    for statement in text.split(";"):
        start = line
        line += statement.count("\n")
        body = statement.strip()
        if not body or body.startswith("//"):
            continue
        keyword = body.split(None, 1)[0]
        if keyword in NETLIST_SKIP or body.startswith("endmodule"):
            continue
        start += statement[:len(statement) - len(statement.lstrip())].count("\n")
        match = NETLIST_HEAD.match(body)
        if not match:
            fail(path, f"statement not understood: {body[:80]!r}", start)
        connections = NETLIST_PIN.findall(match.group(3))
        if len(connections) != len(re.findall(r"\.\w+\s*\(", match.group(3))):
            fail(path, f"a pin connection of {plain(match.group(2))} not understood", start)
        pins = {}
        for pin, net in connections:
            if net.startswith("{"):
                # Name each bit of a bus, the first net of the concatenation being the highest bit
                bits = re.findall(NETLIST_NET, net[1:-1])
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = re.sub(r"\s+", "", plain(bit.strip()))
            elif net:
                pins[pin] = re.sub(r"\s+", "", plain(net.strip()))
        cells[plain(match.group(2))] = (match.group(1), pins)
    if not cells:
        fail(path, "no cell instances")
    return cells


# Liberty cells

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-!*&|\'\[\]:]+|[(){};,]', text)


def liberty_groups(path):
    """Parse a Liberty file into nested (kind, arguments, attributes, children) tuples."""
    with open(need_file(path)) as handle:
        tokens = liberty_tokens(handle.read())
    position = 0
    stack = [("root", [], {}, [])]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            group = stack.pop()
            stack[-1][3].append(group)
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            # A simple attribute holds one value, and its semicolon may be left out
            stack[-1][2][token] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following == "(":
            close = tokens.index(")", position)
            arguments = [value.strip('"') for value in tokens[position + 2:close] if value != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                stack.append((token, arguments, {}, []))
                position += 1
            else:
                stack[-1][2].setdefault(token, arguments)
            continue
        fail(path, f"unexpected Liberty token {token!r}")
    if len(stack) != 1:
        fail(path, "unbalanced braces")
    return stack[0][3]


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", " ".join(text) if isinstance(text, list) else text)
            if value]


class Library:
    """Cells' pin directions and clock pins, sequential and gating cells, and the clock pin energy."""

    def __init__(self):
        self.directions = {}
        self.clock_pins = {}
        self.sequential = set()
        self.gating = set()
        self.clock_energy = {}

    def read(self, path, with_energy):
        for library in liberty_groups(path):
            for cell in library[3]:
                if cell[0] != "cell":
                    continue
                name = cell[1][0]
                self.directions[name] = {}
                self.clock_pins[name] = set()
                if cell[2].get("clock_gating_integrated_cell"):
                    self.gating.add(name)
                for group in cell[3]:
                    if group[0] in ("ff", "latch"):
                        self.sequential.add(name)
                    if group[0] == "bus":
                        self.directions[name][group[1][0]] = group[2].get("direction")
                    if group[0] != "pin":
                        continue
                    pin = group[1][0]
                    self.directions[name][pin] = group[2].get("direction")
                    if group[2].get("clock") == "true":
                        self.clock_pins[name].add(pin)
                        if with_energy:
                            self.clock_energy[(name, pin)] = [power for power in group[3]
                                                              if power[0] == "internal_power"]

    def direction(self, cell, pin):
        pins = self.directions.get(cell, {})
        return pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))

    def clock_states(self, cell, pin, slew_ns):
        """Each internal power group of a clock pin as (when, mean of rise and fall energy in pJ)."""
        states = []
        for power in self.clock_energy.get((cell, pin), []):
            energies = []
            for table in power[3]:
                if table[0] not in ("rise_power", "fall_power"):
                    continue
                values = numbers(table[2].get("values", ["0"]))
                index = numbers(table[2]["index_1"]) if "index_1" in table[2] else [slew_ns]
                energies.append(interpolate(index, values, slew_ns))
            if energies:
                states.append((power[2].get("when"), sum(energies) / len(energies)))
        return states


def interpolate(index, values, point):
    if len(index) == 1 or len(values) == 1:
        return values[0]
    point = min(max(point, index[0]), index[-1])
    for left in range(len(index) - 1):
        if index[left] <= point <= index[left + 1]:
            share = (point - index[left]) / (index[left + 1] - index[left])
            return values[left] + share * (values[left + 1] - values[left])
    return values[-1]


def when_probability(when, duty):
    """Probability of a when condition from the pins' duties, taken as independent (AND multiplies, OR adds less
    the overlap)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&|+()']", when)
    position = 0

    def expression():
        nonlocal position
        value = term()
        while position < len(tokens) and tokens[position] in "+|":
            position += 1
            other = term()
            value = value + other - value * other
        return value

    def term():
        nonlocal position
        value = factor()
        while position < len(tokens) and (tokens[position] in "*&" or tokens[position] not in "+|)"):
            if tokens[position] in "*&":
                position += 1
            value *= factor()
        return value

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = 1 - factor()
        elif token == "(":
            value = expression()
            position += 1
        else:
            value = duty(token)
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = 1 - value
        return value

    return expression()


# Flow logs

REPAIRS = [
    # kind, instance prefixes, log messages that insert them
    ("setup repair", ["rebuffer", "split", "clone"], [r"RSZ-0040\] Inserted (\d+) buffers"]),
    ("placement design repair", [], [r"GPL-0107\] Timing-driven: repair_design delta area: ()"]),
    ("hold repair", ["hold"], [r"RSZ-0032\] Inserted (\d+) hold buffers"]),
    ("design repair", ["fanout", "wire", "load_slew", "load", "max_cap", "max_length"],
     [r"RSZ-0038\] Inserted (\d+) buffers in \d+ nets"]),
    ("port buffers", ["input", "output"], [r"RSZ-0027\] Inserted (\d+) \S+ input buffers",
                                           r"RSZ-0028\] Inserted (\d+) \S+ output buffers"]),
    ("SRAM input buffers", ["sram_input_buffer"], [r"^sram input buffer: ()"]),
]
REPAIR_OF_PREFIX = {prefix: kind for kind, prefixes, _ in REPAIRS for prefix in prefixes}
REPAIR_NAME = re.compile(r"^([a-z_]+?)_?(\d+)$")
STAGES = ["3_1_gplace", "3_place", "4_cts", "6_final"]


def read_repair_logs(folder):
    """Find each repair's insertions in the flow logs: kind -> list of (file, line, count, text)."""
    found = collections.defaultdict(list)
    if not os.path.isdir(folder):
        fail(folder, "missing")
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".log"):
            continue
        path = os.path.join(folder, name)
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                for kind, _, patterns in REPAIRS:
                    for pattern in patterns:
                        match = re.search(pattern, line)
                        if match:
                            count = int(match.group(1)) if match.group(1).isdigit() else None
                            found[kind].append((path, number, count, line.strip()))
    return found


def read_stage_names(folder):
    """Instance names of each stage's netlist, to find the stage that made a buffer."""
    names = {}
    for stage in STAGES:
        path = need_file(os.path.join(folder, f"{stage}.v"))
        with open(path) as handle:
            names[stage] = set(plain(name) for name in
                               re.findall(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", handle.read(), re.M))
    return names


def repair_kind(name, first_stage=None):
    match = REPAIR_NAME.match(name)
    if not match:
        return None, None
    kind = REPAIR_OF_PREFIX.get(match.group(1))
    # The timing-driven placement keeps the buffers of its design repair under the rebuffer names
    if kind == "setup repair" and first_stage == STAGES[0]:
        kind = "placement design repair"
    return kind, match.group(1)


# Spare cells

def spare_patterns(folder):
    """Turn the instance names that the spare insertion creates into glob patterns."""
    patterns = set()
    if not os.path.isdir(folder):
        fail(folder, "missing")
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".tcl"):
            continue
        with open(os.path.join(folder, name)) as handle:
            for match in re.finditer(r"dbInst_create\s+\S+\s+\S+\s+(spare_[\w${}]*)", handle.read()):
                patterns.add(re.sub(r"\$\{?\w+\}?", "*", match.group(1)))
    if not patterns:
        fail(folder, "no spare cell names found in the spare insertion")
    return sorted(patterns)


# Classification

FILL_KINDS = [("decap", r"decap"), ("fill", r"fill"), ("tie", r"tie(hi|lo)"), ("antenna diode", r"antenna")]


class Breakdown:
    def __init__(self, name, folder, args):
        self.name = name
        self.folder = folder
        self.args = args
        self.notes = []

    def load(self):
        folder = self.folder
        progress(f"{self.name}: reading {folder}")
        self.report = read_report(os.path.join(folder, "report.json"))
        self.figures = self.report["figures"]
        self.instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
        self.accesses = None
        if self.args.accesses != "none":
            path = self.args.accesses or os.path.join(self.args.out, "accesses.csv")
            if self.args.accesses or os.path.exists(path):
                self.accesses = read_accesses(path)
                self.accesses_path = path
        self.period_ns = self.read_period()
        self.activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        self.netlist = read_netlist(os.path.join(folder, "layout", "final.v"))
        self.library = Library()
        self.library.read(self.args.liberty, True)
        for name in sorted(os.listdir(os.path.join(folder, "power"))):
            if re.fullmatch(r"macro\d+\.lib", name):
                self.library.read(os.path.join(folder, "power", name), True)
        top = self.report["top"]
        self.logs = self.args.logs or os.path.join(self.args.flow, top, "logs")
        self.repair_lines = read_repair_logs(self.logs)
        self.stages = self.args.stages or os.path.join(self.args.flow, top)
        self.stage_names = read_stage_names(self.stages)
        self.spares = spare_patterns(os.path.join(self.args.repo, "flow", "common"))
        self.lane_instances = [item for item in self.instances.values() if item.cell == "trace_lane"]
        self.lane = self.read_lane() if self.lane_instances else None
        self.sampled_lane = self.read_sampled_lane()

    def read_lane(self):
        if self.args.lane_report:
            path = self.args.lane_report
        else:
            settings = os.path.join(self.args.repo, "signoff", self.report["name"] + ".toml")
            with open(need_file(settings), "rb") as handle:
                try:
                    macros = tomllib.load(handle).get("macro", [])
                except tomllib.TOMLDecodeError as error:
                    fail(settings, f"not TOML ({error})")
            reports = [macro["report"] for macro in macros if macro.get("name") == "trace_lane" and "report" in macro]
            if len(reports) != 1:
                fail(settings, "no single [[macro]] trace_lane with a report")
            path = os.path.join(self.args.repo, reports[0])
            recorded = self.report.get("inputs", {}).get(reports[0])
            with open(need_file(path), "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
            if recorded and recorded != digest:
                fail(path, f"differs from the lane report that the top run used (sha256 {recorded[:12]}, "
                           f"now {digest[:12]}); give that report with --lane-report")
            self.notes.append(f"lane report {path}: sha256 {digest[:12]}, "
                              + ("as the top run recorded" if recorded else "the top run recorded none"))
        lane = read_report(path)
        lane["path"] = path
        return lane

    def read_period(self):
        """The clock period of the workload run, from the report or else from the run's log, as a run of the
        power check alone records no timing figures."""
        if isinstance(self.figures.get("period_ns"), (int, float)):
            return self.figures["period_ns"]
        path = need_file(os.path.join(self.folder, "activity", "run.log"))
        with open(path, errors="replace") as handle:
            match = re.search(r"^SIGNOFF clock clk (\S+)", handle.read(), re.M)
        if not match:
            fail(path, "no figure period_ns in the report and no SIGNOFF clock line")
        return float(match.group(1))

    def read_sampled_lane(self):
        """The lane instance of the testbench whose activity a lane run took."""
        path = os.path.join(self.folder, "activity", "run.log")
        if os.path.exists(path):
            with open(path, errors="replace") as handle:
                match = re.search(r"^SIGNOFF place \S+?\.dut\.(u_lane\d+)\.", handle.read(), re.M)
            if match:
                return match.group(1)
        return "u_lane0"

    # Net connections
    def connect(self):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        unknown = set()
        for instance, (cell, pins) in self.netlist.items():
            if cell not in self.library.directions:
                unknown.add(cell)
                continue
            for pin, net in pins.items():
                direction = self.library.direction(cell, pin)
                if direction == "output":
                    self.drivers[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
        if unknown:
            fail(self.args.liberty, f"no Liberty cell for {', '.join(sorted(unknown)[:5])}")

    def trace_clock(self):
        """Mark every cell that drives a clock pin, back through buffers and inverters."""
        traced = {}
        queue = []
        for instance, (cell, pins) in self.netlist.items():
            for pin in self.library.clock_pins.get(cell, ()):
                if pin in pins:
                    queue.append(pins[pin])
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen or net not in self.drivers:
                continue
            seen.add(net)
            instance, _ = self.drivers[net]
            cell, pins = self.netlist[instance]
            if cell in self.library.sequential or cell in self.library.gating:
                if cell in self.library.gating:
                    queue.extend(pins[pin] for pin in self.library.clock_pins[cell] if pin in pins)
                continue
            traced[instance] = cell
            inputs = [pin for pin in pins if self.library.direction(cell, pin) == "input"]
            if len(inputs) == 1:
                queue.append(pins[inputs[0]])
        return traced

    def gated_registers(self):
        """Count the registers whose clock pin a clock gate drives, back through buffers and inverters."""
        gated = 0
        total = 0
        for instance, (cell, pins) in self.netlist.items():
            if cell not in self.library.sequential:
                continue
            clocks = [pins[pin] for pin in self.library.clock_pins.get(cell, ()) if pin in pins]
            if not clocks:
                continue
            total += 1
            net = clocks[0]
            seen = set()
            while net in self.drivers and net not in seen:
                seen.add(net)
                driver, _ = self.drivers[net]
                driver_cell, driver_pins = self.netlist[driver]
                if driver_cell in self.library.gating:
                    gated += 1
                    break
                if driver_cell in self.library.sequential:
                    break
                inputs = [pin for pin in driver_pins if self.library.direction(driver_cell, pin) == "input"]
                if len(inputs) != 1:
                    break
                net = driver_pins[inputs[0]]
        return gated, total

    def classify(self):
        self.connect()
        traced = self.trace_clock()
        named_clock = re.compile(r"^(clkbuf|clkload|clkinv|clknet)_?")
        self.kind = {}
        self.repair = {}
        self.clock_method = collections.Counter()
        for item in self.instances.values():
            cell = item.cell
            kind = None
            if cell == "trace_lane":
                kind = "hardened lanes"
            elif cell.startswith("RM_"):
                kind = "SRAM macros"
            elif any(fnmatch.fnmatchcase(item.name, pattern) for pattern in self.spares):
                kind = "spare cells"
            else:
                for label, pattern in FILL_KINDS:
                    if re.search(pattern, cell):
                        kind = f"{label} cells"
                        break
            if kind is None:
                if cell in self.library.gating:
                    kind = "clock gates"
                elif cell in self.library.sequential:
                    kind = "registers"
                elif named_clock.match(item.name) or item.name in traced:
                    kind = "clock tree"
                    self.clock_method["named" if named_clock.match(item.name) else "traced"] += 1
                    if item.name in traced and named_clock.match(item.name):
                        self.clock_method["named and traced"] += 1
                else:
                    repair, _ = repair_kind(item.name, self.first_stage(item.name))
                    if repair:
                        kind = "repair buffers"
                        self.repair[item.name] = repair
                    else:
                        kind = "combinational logic"
            self.kind[item.name] = kind

    def first_stage(self, name):
        return next((stage for stage in STAGES if name in self.stage_names[stage]), None)

    # Clock pin share of each register
    def split_registers(self):
        slew_ps = self.args.clock_slew_ps or self.figures.get("clock_slew_ps")
        self.slew_ns = slew_ps / 1000 if isinstance(slew_ps, (int, float)) else None
        self.energies = {}
        self.registers = {}
        capped = 0
        missing = []
        for item in self.instances.values():
            if self.kind[item.name] != "registers":
                continue
            clock_pins = sorted(self.library.clock_pins.get(item.cell, ()))
            if not clock_pins:
                fail(self.args.liberty, f"register cell {item.cell} has no clock pin")
            pin = clock_pins[0]
            if item.cell not in self.energies:
                point = self.slew_ns if self.slew_ns is not None else self.table_index(item.cell, pin)[0]
                states = self.library.clock_states(item.cell, pin, point)
                if not states:
                    fail(self.args.liberty, f"no internal power on {item.cell}/{pin}")
                self.energies[item.cell] = (pin, states, point)
            pin, states, _ = self.energies[item.cell]

            # Weigh each when state by its probability, as the power analysis does, and a group without one by 1
            duty = lambda name: self.pin_duty(item.name, name, missing)
            energy = sum(value * (when_probability(when, duty) if when else 1.0) for when, value in states)
            clock_rate = self.pin_rate(item.name, pin, missing)
            output = "Q" if "Q" in self.library.directions[item.cell] else next(
                name for name, direction in self.library.directions[item.cell].items() if direction == "output")
            output_rate = self.pin_rate(item.name, output, missing)

            # Take pJ per transition times transitions per second, in mW
            clock_mw = energy * clock_rate * 1e-9
            if clock_mw > item.internal:
                capped += 1
                clock_mw = item.internal
            self.registers[item.name] = (clock_mw, clock_rate, output_rate)
        if missing:
            fail(os.path.join(self.folder, "activity", "activity.tcl"),
                 f"no activity for {len(missing)} register pins, such as {missing[0]}")
        self.capped = capped

    def pin_duty(self, instance, pin, missing):
        key = f"{instance}.{pin}"
        if key not in self.activity:
            missing.append(key)
            return 0.0
        return self.activity[key][1]

    def table_index(self, cell, pin):
        for power in self.library.clock_energy.get((cell, pin), []):
            for table in power[3]:
                if "index_1" in table[2]:
                    return numbers(table[2]["index_1"])
        return [0.0]

    def pin_rate(self, instance, pin, missing):
        key = f"{instance}.{pin}"
        if key not in self.activity:
            missing.append(key)
            return 0.0
        return self.activity[key][0]

    # Unit of each cell
    def assign_units(self):
        self.unit = {}
        self.unit_method = collections.Counter()
        unnamed = []
        for item in self.instances.values():
            kind = self.kind[item.name]
            if kind == "hardened lanes":
                self.unit[item.name] = item.name
            elif kind in ("clock tree", "repair buffers", "spare cells") or kind.endswith(" cells") and "." not in item.name:
                self.unit[item.name] = f"({kind})"
            elif "." in item.name:
                self.unit[item.name] = item.name.split(".", 1)[0]
                self.unit_method["named"] += 1
            elif kind == "clock gates":
                self.unit[item.name] = "(clock gates)"
            else:
                unnamed.append(item.name)

        # Name cells by their output net where it carries a unit
        remaining = []
        for name in unnamed:
            cell, pins = self.netlist.get(name, (None, {}))
            nets = [net for pin, net in pins.items()
                    if cell and self.library.direction(cell, pin) == "output" and "." in net]
            if nets:
                self.unit[name] = nets[0].split(".", 1)[0]
                self.unit_method["output net"] += 1
            else:
                remaining.append(name)

        # Give the rest the unit that most of their loads belong to, then the one most of their drivers do
        for direction in ("loads", "drivers"):
            changed = True
            while changed and remaining:
                changed = False
                left = []
                for name in remaining:
                    votes = collections.Counter(unit for unit in self.neighbour_units(name, direction) if unit)
                    if votes:
                        self.unit[name] = votes.most_common(1)[0][0]
                        self.unit_method[f"by {direction}"] += 1
                        changed = True
                    else:
                        left.append(name)
                remaining = left
        for name in remaining:
            self.unit[name] = "(logic without a unit)"
            self.unit_method["none"] += 1

    def neighbour_units(self, name, direction):
        cell, pins = self.netlist.get(name, (None, {}))
        if cell is None:
            return []
        units = []
        for pin, net in pins.items():
            if direction == "loads" and self.library.direction(cell, pin) == "output":
                neighbours = [instance for instance, _ in self.loads.get(net, [])]
            elif direction == "drivers" and self.library.direction(cell, pin) == "input" and net in self.drivers:
                neighbours = [self.drivers[net][0]]
            else:
                continue
            for neighbour in neighbours:
                unit = self.unit.get(neighbour)
                if unit and not unit.startswith("(") and self.kind.get(neighbour) != "hardened lanes":
                    units.append(unit)
        return units

    # Tables
    def build(self):
        def new_row():
            return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0}

        def add(row, item, internal=None):
            row["cells"] += 1
            if internal is None:
                row["internal"] += item.internal
                row["switching"] += item.switching
                row["leakage"] += item.leakage
            else:
                row["internal"] += internal

        kinds = collections.defaultdict(new_row)
        units = collections.defaultdict(new_row)
        repairs = collections.defaultdict(new_row)
        groups = collections.defaultdict(lambda: {"flops": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                                  "clock": 0.0, "edges": 0.0, "changes": 0.0, "held": [],
                                                  "held_mw": 0.0})
        window_s = self.figures["workload_ns"] * 1e-9
        for item in self.instances.values():
            kind = self.kind[item.name]
            if kind == "hardened lanes":
                continue
            if kind == "registers":
                clock_mw, clock_rate, output_rate = self.registers[item.name]
                add(kinds["register clock pins"], item, internal=clock_mw)
                data = Instance(item.name, item.cell, item.internal - clock_mw, item.switching, item.leakage, 0.0)
                add(kinds["register data side"], data)
                group = groups[register_group(item.name)]
                group["flops"] += 1
                group["internal"] += item.internal
                group["switching"] += item.switching
                group["leakage"] += item.leakage
                group["clock"] += clock_mw
                edges = clock_rate * window_s / 2
                changes = output_rate * window_s
                group["edges"] += edges
                group["changes"] += changes
                if edges > 0:
                    held = max(0.0, 1 - changes / edges)
                    group["held"].append(held)
                    group["held_mw"] += clock_mw * held
            else:
                add(kinds[kind], item)
            add(units[self.unit[item.name]], item)
            if kind == "repair buffers":
                add(repairs[self.repair[item.name]], item)

        # Value the lanes by their own run
        if self.lane_instances:
            figures = self.lane["figures"]
            for item in self.lane_instances:
                lane = Instance(item.name, item.cell, figures["internal_power_mw"], figures["switching_power_mw"],
                                figures["leakage_power_mw"], figures["power_mw"])
                add(kinds["hardened lanes"], lane)
                add(units[item.name], lane)
        self.kinds, self.units, self.repairs, self.groups = kinds, units, repairs, groups

    def check_sum(self):
        total = sum(total_of(row) for row in self.kinds.values())
        reported = self.figures["power_mw"]
        self.sum_difference = total - reported
        self.sum_total = total
        if abs(self.sum_difference) > self.args.tolerance * reported:
            raise BreakdownError(f"{self.folder}/report.json: the parts add up to {total:.4f} mW, "
                                 f"but power_mw is {reported:.4f} mW")

    # Output
    def write(self):
        os.makedirs(self.args.out, exist_ok=True)
        text_path = os.path.join(self.args.out, f"{self.name}.txt")
        csv_path = os.path.join(self.args.out, f"{self.name}.csv")
        lines = self.text()
        with open(text_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(csv_path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(CSV_COLUMNS)
            for row in self.csv_rows():
                writer.writerow([row.get(column, "") for column in CSV_COLUMNS])
        return text_path, csv_path

    def kind_rows(self):
        order = ["SRAM macros", "hardened lanes", "clock tree", "clock gates", "register clock pins",
                 "register data side", "combinational logic", "repair buffers", "spare cells", "decap cells",
                 "fill cells", "tie cells", "antenna diode cells"]
        names = [name for name in order if name in self.kinds] + sorted(set(self.kinds) - set(order))
        return [(name, self.kinds[name]) for name in names]

    def group_rows(self):
        rows = []
        for name, group in self.groups.items():
            held = sum(group["held"]) / len(group["held"]) if group["held"] else None
            rows.append((name, group, held))
        rows.sort(key=lambda row: -row[1]["held_mw"])
        return rows

    def macro_rows(self):
        rows = []
        for item in sorted(self.instances.values(), key=lambda item: item.name):
            if self.kind[item.name] != "SRAM macros":
                continue
            rows.append((item, self.access_of(item.name)))
        return rows

    def operation_energy(self, cell):
        """Energy in pJ of one clock cycle of a macro at A_CLK for each operation, from its Liberty when states."""
        states = self.library.clock_states(cell, "A_CLK", 0.0)
        energies = {}
        for operation, pins in (("read", {"A_MEN": 1, "A_WEN": 0, "A_REN": 1}),
                                ("write", {"A_MEN": 1, "A_WEN": 1, "A_REN": 0}),
                                ("write-through", {"A_MEN": 1, "A_WEN": 1, "A_REN": 1}),
                                ("enabled idle", {"A_MEN": 1, "A_WEN": 0, "A_REN": 0})):
            # Two transitions a cycle, each with the mean of the rise and fall energy
            energies[operation] = sum(2 * value * (when_probability(when, lambda name: pins.get(name, 0))
                                                   if when else 1.0) for when, value in states)
        return energies

    def counted_clock_mw(self, item, counts):
        energies = self.operation_energy(item.cell)
        both = max(0, counts["reads"] + counts["writes"] - counts["enabled_cycles"])
        idle = max(0, counts["enabled_cycles"] - counts["reads"] - counts["writes"])
        energy = ((counts["reads"] - both) * energies["read"] + (counts["writes"] - both) * energies["write"]
                  + both * energies["write-through"] + idle * energies["enabled idle"])
        return energy / self.figures["workload_ns"]

    def access_of(self, instance):
        if not self.accesses:
            return None
        macro = instance[:-len(".u_macro")] if instance.endswith(".u_macro") else instance
        if not self.lane_instances and not macro.startswith("u_buffer"):
            macro = f"{self.sampled_lane}.{macro}"
        return self.accesses.get(macro)

    def text(self):
        figures = self.figures
        lines = [f"Power breakdown of {self.name}", "",
                 f"Run folder {self.folder}, top {self.report['top']}, test workload over "
                 f"{figures['workload_ns']:.1f} ns, period {self.period_ns} ns, typical corner. All power is in mW "
                 f"at that period.", ""]
        lines += ["Power by kind", ""]
        rows = [[name, row["cells"], *mw_columns(row)] for name, row in self.kind_rows()]
        total = {key: sum(row[key] for _, row in self.kind_rows()) for key in ("internal", "switching", "leakage")}
        rows.append(["total", sum(row["cells"] for _, row in self.kind_rows()), *mw_columns(total)])
        lines += table(["kind", "cells", "internal", "switching", "leakage", "total"], rows)
        leakage = total["leakage"]
        lines += ["", f"Leakage in total: {leakage:.4f} mW ({100 * leakage / self.sum_total:.3f} % of the power)."]
        gated, registers = self.gated_registers()
        lines += ["", f"Registers behind a clock gate: {gated} of {registers} "
                      f"({100 * gated / registers if registers else 0:.1f} %)."]
        lines += ["", self.sum_text()]
        lines += self.figure_text()
        if self.lane:
            lane = self.lane["figures"]
            lines += [f"Each of the {len(self.lane_instances)} lanes counts with {lane['power_mw']:.4f} mW from "
                      f"{self.lane['path']} (internal {lane['internal_power_mw']:.4f}, switching "
                      f"{lane['switching_power_mw']:.4f}, leakage {lane['leakage_power_mw']:.5f}), and the SRAM "
                      f"macros and lanes together give {self.kinds['SRAM macros']['internal'] + self.kinds['SRAM macros']['switching'] + self.kinds['SRAM macros']['leakage'] + total_of(self.kinds['hardened lanes']):.4f} mW "
                      f"against macro_power_mw {figures['macro_power_mw']:.4f}."]
        lines += [""] + self.method_text()

        lines += ["", "Power by unit", ""]
        rows = sorted(self.units.items(), key=lambda entry: -total_of(entry[1]))
        lines += table(["unit", "cells", "internal", "switching", "leakage", "total"],
                       [[name, row["cells"], *mw_columns(row)] for name, row in rows])
        methods = ", ".join(f"{count} {method}" for method, count in sorted(self.unit_method.items()))
        lines += ["", f"Cells with a unit in their name keep it. Cells without one take the unit of their output "
                      f"net's name, else of most of their loads, else of most of their drivers ({methods})."]

        lines += ["", "SRAM macros", ""]
        rows = []
        for item, counts in self.macro_rows():
            row = [item.name, f"{item.internal:.4f}", f"{item.switching:.4f}", f"{item.leakage:.5f}",
                   f"{item.total:.4f}"]
            if counts:
                energy = item.total * figures["workload_ns"] / counts["enabled_cycles"] if counts["enabled_cycles"] else 0
                row += [counts["enabled_cycles"], counts["reads"], counts["writes"], counts["held_writes"],
                        counts["unused_reads"], counts["bypassed_reads"], f"{energy:.2f}",
                        f"{self.counted_clock_mw(item, counts):.4f}"]
            else:
                row += ["-"] * 8
            rows.append(row)
        lines += table(["macro", "internal", "switching", "leakage", "total", "enabled", "reads", "writes",
                        "held writes", "unused reads", "of them bypassed", "pJ/enabled", "A_CLK mW by count"], rows)
        if self.accesses:
            lines += ["", f"Access counts from {self.accesses_path}, of the RTL workload run"
                      + ("" if self.lane_instances else f", lane {self.sampled_lane} as the run sampled")
                      + ". pJ/enabled is the macro's energy over the workload divided by its enabled cycles."]
            cells = sorted(set(item.cell for item, counts in self.macro_rows() if counts))
            for cell in cells:
                energies = self.operation_energy(cell)
                lines += [f"A_CLK mW by count takes the A_CLK internal energy of {cell} for each counted "
                          f"operation (read {energies['read']:.2f} pJ, write {energies['write']:.2f} pJ, "
                          f"write-through {energies['write-through']:.2f} pJ) over the workload. The power "
                          f"analysis weighs the same when states by the product of the pins' duties, as if "
                          f"A_MEN, A_WEN and A_REN were independent, although A_MEN is high exactly when one of "
                          f"the others is."]
            if self.lane_instances:
                lines += ["", "Lane SRAM accesses (their power is in the lane's own run)", ""]
                lines += table(["macro", "enabled", "reads", "writes", "held writes", "unused reads",
                                "of them bypassed", "candidate 0 writes", "of them held"],
                               [[name, counts["enabled_cycles"], counts["reads"], counts["writes"],
                                 counts["held_writes"], counts["unused_reads"], counts["bypassed_reads"],
                                 counts["candidate0_writes"], counts["candidate0_held_writes"]]
                                for name, counts in sorted(self.accesses.items()) if name.startswith("u_lane")])
        else:
            lines += ["", "No access counts were given."]

        lines += ["", "Register groups by the power of their clock pins on edges that held the value", ""]
        rows = []
        for name, group, held in self.group_rows():
            total_mw = group["internal"] + group["switching"] + group["leakage"]
            rows.append([name, group["flops"], f"{total_mw:.4f}", f"{group['clock']:.4f}",
                         f"{group['edges'] / group['flops']:.0f}", f"{group['changes'] / group['flops']:.0f}",
                         "-" if held is None else f"{held:.3f}", f"{group['held_mw']:.4f}"])
        lines += table(["register", "flops", "mW", "clock pin mW", "edges/flop", "Q changes/flop", "held share",
                        "held mW"], rows)
        lines += ["", "Edges are the clock pin's toggles over the workload halved, Q changes its output's toggles. "
                      "The held share is 1 - changes/edges per flop, averaged over the group, and held mW is the "
                      "clock pin power times that share."]

        lines += ["", "Repair buffers", ""]
        rows = [[name, row["cells"], *mw_columns(row)]
                for name, row in sorted(self.repairs.items(), key=lambda entry: -total_of(entry[1]))]
        lines += table(["repair", "cells", "internal", "switching", "leakage", "total"], rows)
        lines += [""] + self.repair_text()
        if self.notes:
            lines += [""] + self.notes
        return lines

    def figure_text(self):
        """Compare groups of kinds with the power analysis's own groups, where the report has them."""
        groups = [("clock_power_mw", ["clock tree", "clock gates"]),
                  ("sequential_power_mw", ["register clock pins", "register data side"]),
                  ("combinational_power_mw", ["combinational logic", "repair buffers", "spare cells", "decap cells",
                                              "fill cells", "tie cells", "antenna diode cells"])]
        lines = []
        for figure, kinds in groups:
            if not isinstance(self.figures.get(figure), (int, float)):
                continue
            total = sum(total_of(self.kinds[kind]) for kind in kinds if kind in self.kinds)
            named = ", ".join(kinds[:-1]) + " and " + kinds[-1]
            lines.append(f"The {named} give {total:.4f} mW against {figure} "
                         f"{self.figures[figure]:.4f} mW.")
        return lines

    def sum_text(self):
        figures = self.figures
        return (f"The parts add up to {self.sum_total:.4f} mW against power_mw {figures['power_mw']:.4f} mW, "
                f"a difference of {self.sum_difference:+.6f} mW ({100 * self.sum_difference / figures['power_mw']:+.4f} %).")

    def method_text(self):
        lines = ["The clock tree is every cell named clkbuf_* or clkload_*, and every cell whose output drives a "
                 "clock pin, traced back through buffers and inverters and through clock gates "
                 f"({', '.join(f'{count} {method}' for method, count in sorted(self.clock_method.items()))}).",
                 "A register's internal power is split between its clock pin and its data side. The clock pin takes "
                 "the Liberty internal energy of its clock pin per transition times the pin's toggle rate, and the "
                 "data side takes the rest with all of the switching and leakage power."]
        for cell, (pin, states, point) in sorted(self.energies.items()):
            default = [value for when, value in states if not when]
            conditional = [value for when, value in states if when]
            source = ("the slew given" if self.args.clock_slew_ps else "the run's clock_slew_ps") \
                if self.slew_ns is not None else "the table's first point, as the report has no clock_slew_ps"
            lines.append(f"  {cell}/{pin}: at an input transition of {point:.4f} ns ({source}), "
                         + (f"{default[0] * 1000:.3f} fJ per transition in the group without a when condition, plus "
                            if default else "")
                         + f"{len(conditional)} when states of {min(conditional, default=0) * 1000:.3f} to "
                         f"{max(conditional, default=0) * 1000:.3f} fJ, each weighted by its probability from the "
                         f"pins' duty in the activity as the power analysis weighs it. Each state's energy is the mean "
                         f"of its rise and fall tables.")
        lines.append(f"  The tables are those of {self.args.liberty}.")
        if self.capped:
            lines.append(f"For {self.capped} registers the clock pin power exceeded the internal power and was "
                         f"held to it.")
        lines.append(f"Spare cells match {', '.join(self.spares)}, the names that the spare insertion gives.")
        return lines

    def repair_text(self):
        lines = [f"Repair buffers are told apart by the name that the repair gives them and by the first stage "
                 f"netlist in {self.stages} that holds them. A rebuffer* that global placement's netlist already "
                 f"holds comes from the design repair of timing-driven placement, which keeps those buffers. Each "
                 f"repair's insertions are read from the logs in {self.logs}:"]
        counts = collections.Counter()
        for name, kind in self.repair.items():
            counts[(kind, repair_kind(name)[1], self.first_stage(name) or "no stage netlist")] += 1
        for kind, _, _ in REPAIRS:
            present = ", ".join(f"{prefix}* {count} from {stage}" for (row, prefix, stage), count
                                in sorted(counts.items(), key=lambda entry: (entry[0][1], entry[0][2]))
                                if row == kind)
            inserted = self.repair_lines.get(kind, [])
            if inserted:
                total = sum(count or 0 for _, _, count, _ in inserted)
                quoted = "; ".join(f"{os.path.basename(path)}:{number} '{text[:100]}'"
                                   for path, number, _, text in inserted[:4])
                more = f" and {len(inserted) - 4} more" if len(inserted) > 4 else ""
                source = (f"{total} inserted by " if total else "") + f"{quoted}{more}"
            else:
                source = "no log line"
            lines.append(f"  {kind}: {present or 'none in the netlist'}. Log: {source}")
        absent = [name for name in self.instances if name not in self.stage_names[STAGES[-1]]]
        if absent:
            lines.append(f"Note that {len(absent)} instances of the run's netlist, such as {absent[0]}, are not in "
                         f"{STAGES[-1]}.v of {self.stages}, so that folder may hold another layout.")
        return lines

    def csv_rows(self):
        for name, row in self.kind_rows():
            yield {"table": "kind", "row": name, "cells": row["cells"], **mw_dict(row)}
        for name, row in sorted(self.units.items(), key=lambda entry: -total_of(entry[1])):
            yield {"table": "unit", "row": name, "cells": row["cells"], **mw_dict(row)}
        for name, group, held in self.group_rows():
            yield {"table": "register", "row": name, "cells": group["flops"], **mw_dict(group),
                   "clock_pin_mw": f"{group['clock']:.6f}", "edges_per_flop": f"{group['edges'] / group['flops']:.1f}",
                   "q_changes_per_flop": f"{group['changes'] / group['flops']:.1f}",
                   "held_share": "" if held is None else f"{held:.4f}", "held_mw": f"{group['held_mw']:.6f}"}
        for name, row in sorted(self.repairs.items()):
            yield {"table": "repair", "row": name, "cells": row["cells"], **mw_dict(row)}
        for item, counts in self.macro_rows():
            row = {"table": "macro", "row": item.name, "cells": 1,
                   **mw_dict({"internal": item.internal, "switching": item.switching, "leakage": item.leakage})}
            if counts:
                row.update({key: counts[key] for key in ("enabled_cycles", "reads", "writes", "held_writes",
                                                         "unused_reads", "bypassed_reads")})
                row["counted_clock_mw"] = f"{self.counted_clock_mw(item, counts):.6f}"
            yield row
        yield {"table": "check", "row": "parts minus power_mw", "total_mw": f"{self.sum_difference:.6f}"}


CSV_COLUMNS = ["table", "row", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "clock_pin_mw",
               "edges_per_flop", "q_changes_per_flop", "held_share", "held_mw", "enabled_cycles", "reads", "writes",
               "held_writes", "unused_reads", "bypassed_reads", "counted_clock_mw"]


def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def total_of(row):
    return row["internal"] + row["switching"] + row["leakage"]


def number(value, digits):
    text = f"{value:.{digits}f}"
    return text[1:] if text.startswith("-") and float(text) == 0 else text


def mw_columns(row):
    return [number(row["internal"], 4), number(row["switching"], 4), number(row["leakage"], 5),
            number(total_of(row), 4)]


def mw_dict(row):
    return {"internal_mw": f"{row['internal']:.6f}", "switching_mw": f"{row['switching']:.6f}",
            "leakage_mw": f"{row['leakage']:.8f}", "total_mw": f"{total_of(row):.6f}"}


def table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for index, row in enumerate(cells):
        lines.append("  ".join(value.ljust(widths[column]) if column == 0 else value.rjust(widths[column])
                               for column, value in enumerate(row)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Break down the power of sign-off runs.")
    parser.add_argument("runs", nargs="*", default=["trace_lane_150", "trace_lane", "trace_compressor_150",
                                                     "trace_compressor"],
                        help="configuration names under --signoff, or run folders")
    parser.add_argument("--signoff", default="build/signoff", help="folder holding the sign-off runs")
    parser.add_argument("--out", default="build/power", help="folder for the tables")
    parser.add_argument("--repo", default=".", help="repository root, for the flow logs and sign-off settings")
    parser.add_argument("--accesses", help="access counts (default OUT/accesses.csv when present; none to skip)")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--flow", default="build", help="build folder of the layout flow")
    parser.add_argument("--logs", help="flow logs (default FLOW/TOP/logs)")
    parser.add_argument("--stages", help="folder of the flow's stage netlists (default FLOW/TOP)")
    parser.add_argument("--lane-report", help="report of the lane run that values the top's lanes")
    parser.add_argument("--clock-slew-ps", type=float, help="clock pin transition for the Liberty tables "
                                                             "(default the report's clock_slew_ps)")
    parser.add_argument("--tolerance", type=float, default=0.001, help="allowed share between parts and power_mw")
    args = parser.parse_args()

    failed = 0
    for run in args.runs:
        folder = run if os.sep in run or os.path.isdir(run) and not os.path.isdir(os.path.join(args.signoff, run)) \
            else os.path.join(args.signoff, run)
        name = os.path.basename(os.path.normpath(folder))
        try:
            if not os.path.isdir(folder):
                fail(folder, "missing")
            breakdown = Breakdown(name, folder, args)
            breakdown.load()
            breakdown.classify()
            breakdown.split_registers()
            breakdown.assign_units()
            breakdown.build()
            breakdown.check_sum()
            text_path, csv_path = breakdown.write()
        except (BreakdownError, OSError) as error:
            print(f"breakdown: ERROR {error}", file=sys.stderr, flush=True)
            failed += 1
            continue
        print(f"\n{name}")
        rows = [[kind, row["cells"], *mw_columns(row)] for kind, row in breakdown.kind_rows()]
        print("\n".join(table(["kind", "cells", "internal", "switching", "leakage", "total"], rows)))
        print(breakdown.sum_text())
        progress(f"{name}: wrote {text_path} and {csv_path}")
    if failed:
        print(f"breakdown: FAIL {failed} of {len(args.runs)} runs not broken down", file=sys.stderr)
        return 1
    progress(f"PASS {len(args.runs)} runs broken down")
    return 0


if __name__ == "__main__":
    sys.exit(main())
