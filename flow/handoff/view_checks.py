#!/usr/bin/env python3
# Checks of a level's abstract and timing views

import argparse
import functools
import os
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")

# Supply and temperature of the kit's cell Liberty that each corner's view must be written on
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SETUP_TYPES = ("setup_rising", "recovery_rising")
HOLD_TYPES = ("hold_rising", "removal_rising")
OUTPUT_TYPES = ("rising_edge",)
CLOCK_TYPES = {"minimum_period": "minimum period", "min_clock_tree_path": "shortest clock path",
               "max_clock_tree_path": "longest clock path"}
TOLERANCE_UM = 0.001


class CheckError(Exception):
    pass


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def reader(function):
    """Fail the check on a file that cannot be read, rather than stop the script."""
    @functools.wraps(function)
    def read(path, *args):
        try:
            return function(path, *args)
        except (ValueError, IndexError) as problem:
            raise CheckError(f"{path}: cannot be read ({problem})") from problem
    return read


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"\\]+|[(){}:;,]')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


@reader
def read_liberty(path):
    """The library group as nested dictionaries: type, args, attributes, complex attributes, groups."""
    if not Path(path).is_file():
        raise CheckError(f"no file {path}")
    tokens = liberty_tokens(Path(path).read_text(errors="replace"))
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise CheckError(f"{path}: '{token}' expected at token {position}, found {found}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        expect(")")
        return values

    def group(kind, args):
        nonlocal position
        node = {"type": kind, "args": args, "attributes": {}, "complex": {}, "groups": []}
        expect("{")
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    value.append(tokens[position].strip('"'))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                node["attributes"][name] = " ".join(value)
            elif position < len(tokens) and tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    node["groups"].append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["complex"].setdefault(name, []).append(values)
            else:
                raise CheckError(f"{path}: unparsed statement at '{name}'")
        expect("}")
        return node

    if not tokens or tokens[0] != "library":
        raise CheckError(f"{path}: no library group")
    position = 1
    library = group("library", arguments())
    if position != len(tokens):
        raise CheckError(f"{path}: text after the library group")
    return library


def liberty_pins(cell):
    """Every pin of a cell, bus members included, by name."""
    pins = {}
    for node in cell["groups"]:
        if node["type"] == "pin":
            for name in node["args"]:
                pins[name] = node
        elif node["type"] == "bus":
            for member in node["groups"]:
                if member["type"] == "pin":
                    for name in member["args"]:
                        pins[name] = member
    return pins


def first_value(table):
    values = table["complex"].get("values")
    if not values or not values[0]:
        return None
    return float(values[0][0].split(",")[0])


@reader
def read_timing_view(path, level):
    """Conditions, pins, arcs and clock-to-output times of a level's Liberty view."""
    library = read_liberty(path)
    cells = [node for node in library["groups"] if node["type"] == "cell"]
    if [cell["args"] for cell in cells] != [[level]]:
        raise CheckError(f"{path}: cells {[cell['args'] for cell in cells]}, not {level} alone")
    cell = cells[0]
    view = {"library": library["args"][0] if library["args"] else "",
            "voltage": float(library["attributes"].get("nom_voltage", "nan")),
            "temperature": float(library["attributes"].get("nom_temperature", "nan")),
            "area": float(cell["attributes"].get("area", "0")),
            "pins": {}, "arcs": {}, "clock_to_output": {}, "clock": {}}
    for name, pin in liberty_pins(cell).items():
        view["pins"][name] = pin["attributes"].get("direction", "")
        if pin["attributes"].get("clock") == "true":
            view.setdefault("clocks", []).append(name)
        arcs = set()
        times = []
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type", "combinational")
            arcs.add((timing["attributes"].get("related_pin", ""), kind))
            for table in timing["groups"]:
                value = first_value(table)
                if value is None:
                    continue
                if kind in OUTPUT_TYPES and table["type"] in ("cell_rise", "cell_fall"):
                    times.append(value)
                elif kind in CLOCK_TYPES and table["type"] in ("rise_constraint", "cell_rise"):
                    view["clock"][CLOCK_TYPES[kind]] = value
        view["arcs"][name] = arcs
        if times:
            view["clock_to_output"][name] = (min(times), max(times))
    return view


# LEF, DEF, netlist and constraints

@reader
def read_lef(path):
    """Macros of a LEF file: class, size, foreign, pins with direction, use and shapes, obstructions."""
    if not Path(path).is_file():
        raise CheckError(f"no file {path}")
    macros = {}
    macro = pin = None
    layer = None
    in_obstruction = False
    in_properties = False
    for raw in Path(path).read_text(errors="replace").splitlines():
        fields = raw.split("#", 1)[0].replace(";", " ").split()
        if not fields:
            continue
        keyword = fields[0]
        if in_properties or keyword == "PROPERTYDEFINITIONS":
            in_properties = fields != ["END", "PROPERTYDEFINITIONS"]
            continue
        if macro is None:
            if keyword == "MACRO" and len(fields) > 1:
                macro = {"name": fields[1], "class": "", "size": None, "foreign": None, "pins": {}, "obstructions": []}
                macros[fields[1]] = macro
            continue
        if keyword == "END" and len(fields) > 1 and fields[1] == macro["name"] and pin is None:
            macro = None
            continue
        if pin is not None:
            if keyword == "END" and len(fields) > 1 and fields[1] == pin["name"]:
                pin = None
            elif keyword == "DIRECTION":
                pin["direction"] = fields[1]
            elif keyword == "USE":
                pin["use"] = fields[1]
            elif keyword == "LAYER":
                layer = fields[1]
            elif keyword == "RECT":
                pin["rects"].append((layer, *map(float, fields[-4:])))
            continue
        if in_obstruction:
            if keyword == "END":
                in_obstruction = False
            elif keyword == "LAYER":
                layer = fields[1]
            elif keyword == "RECT":
                macro["obstructions"].append((layer, *map(float, fields[-4:])))
            continue
        if keyword == "CLASS":
            macro["class"] = " ".join(fields[1:])
        elif keyword == "SIZE" and len(fields) >= 4:
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif keyword == "FOREIGN":
            macro["foreign"] = fields[1:]
        elif keyword == "PIN" and len(fields) > 1:
            pin = {"name": fields[1], "direction": "", "use": "SIGNAL", "rects": []}
            macro["pins"][fields[1]] = pin
        elif keyword == "OBS":
            in_obstruction = True
    return macros


@reader
def read_die(path):
    """Width and height of a DEF's die area in microns."""
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    area = re.search(r"^\s*DIEAREA\s+(.*?);", text, flags=re.M | re.S)
    if not units or not area:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) < 2:
        raise CheckError(f"{path}: DIEAREA without two corners")
    scale = int(units.group(1))
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (max(xs) - min(xs)) / scale, (max(ys) - min(ys)) / scale


VERILOG_TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,:;=]")


def expand(tokens, ranges):
    """The nets of a connection, most significant bit first."""
    nets = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if re.match(r"\d+'", token):
            width = int(re.match(r"(\d+)'", token).group(1))
            nets += ["constant"] * width
            position += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
            nets.append(f"{name}[{tokens[position + 2]}]")
            position += 4
        elif position + 5 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == ":":
            high, low = int(tokens[position + 2]), int(tokens[position + 4])
            step = -1 if high >= low else 1
            nets += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            position += 6
        elif name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            nets += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            position += 1
        else:
            nets.append(name)
            position += 1
    return nets


@reader
def read_netlist(path, module):
    """Ports of a module, bit by bit with their directions, and its instances with the nets on each pin bit."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(errors="replace"), flags=re.S)
    match = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, flags=re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no module {module}")
    statements = []
    current = []
    for token in VERILOG_TOKEN.findall(match.group(1)):
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    ports = {}
    ranges = {}
    instances = []
    for statement in statements[1:]:
        if not statement:
            continue
        kind = statement[0]
        if kind in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            span = None
            if rest[:1] == ["["]:
                span = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (token[1:] if token.startswith("\\") else token for token in rest if token != ","):
                if span:
                    ranges[name] = span
                if kind != "wire":
                    if span:
                        step = -1 if span[0] >= span[1] else 1
                        for bit in range(span[0], span[1] + step, step):
                            ports[f"{name}[{bit}]"] = kind
                    else:
                        ports[name] = kind
        elif kind == "assign":
            raise CheckError(f"{path}: assign statements are not read")
        elif len(statement) > 2 and statement[2] == "(":
            instances.append((statement[0], statement[1].lstrip("\\"), statement[3:-1]))
    parsed = []
    for master, name, tokens in instances:
        pins = {}
        position = 0
        while position < len(tokens):
            if tokens[position] == "." and position + 2 < len(tokens) and tokens[position + 2] == "(":
                pin = tokens[position + 1]
                depth = 0
                end = position + 2
                while end < len(tokens):
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = expand(tokens[position + 3:end], ranges)
                position = end + 1
            else:
                position += 1
        parsed.append((master, name, pins))
    return ports, parsed


def case_analysis_ports(sdc):
    """Ports that a mode's constraints hold constant."""
    held = set()
    for line in Path(sdc).read_text(errors="replace").splitlines():
        match = re.match(r"^\s*set_case_analysis\s+[01]\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
        if match:
            held.update(match.group(1).split())
    return held


# Reach of the inputs

def signal_directions(lef_macros, cell_libraries):
    """Direction of each signal pin of every master, from its abstract or else from the cells' Liberty."""
    from_liberty = {}
    for path in cell_libraries:
        for cell in read_liberty(path)["groups"]:
            if cell["type"] == "cell":
                from_liberty[cell["args"][0]] = {pin: node["attributes"].get("direction", "").upper()
                                                 for pin, node in liberty_pins(cell).items()}
    directions = {}
    for name, macro in lef_macros.items():
        pins = {}
        for pin, value in macro["pins"].items():
            if value["use"] in ("POWER", "GROUND"):
                continue
            direction = value["direction"] or from_liberty.get(name, {}).get(pin, "")
            if not direction:
                raise CheckError(f"no direction of {name} pin {pin} in its abstract or Liberty")
            pins[pin] = direction
        directions[name] = pins
    return directions


def bus_pin(master_pins, pin, index, width):
    """Name of the bit of a pin that stands at an index of a connection, most significant first."""
    if width == 1 and pin in master_pins:
        return pin
    bits = sorted((int(name[len(pin) + 1:-1]) for name in master_pins
                   if name.startswith(pin + "[") and name[len(pin) + 1:-1].isdigit()), reverse=True)
    if len(bits) != width:
        return None
    return f"{pin}[{bits[index]}]"


def unread_inputs(ports, instances, directions, block_arcs):
    """Inputs whose signal reaches no timing check: no pin, an antenna diode, or a block pin without a check,
    through buffers and inverters."""
    loads = {}
    drivers = {}
    for master, name, pins in instances:
        if master not in directions:
            raise CheckError(f"no abstract of {master} ({name})")
        for pin, nets in pins.items():
            for index, net in enumerate(nets):
                bit = bus_pin(directions[master], pin, index, len(nets))
                if bit is None or bit not in directions[master]:
                    raise CheckError(f"{name}: {master} has no pin {pin} of {len(nets)} bits")
                if directions[master][bit] == "OUTPUT":
                    drivers.setdefault(net, []).append((master, name, bit))
                else:
                    loads.setdefault(net, []).append((master, name, bit))
    outputs_of = {}
    for master, name, pins in instances:
        outputs_of[name] = [net for pin, nets in pins.items() for index, net in enumerate(nets)
                            if directions[master].get(bus_pin(directions[master], pin, index, len(nets))) == "OUTPUT"]

    def reaches(net, seen):
        if net in seen:
            return False
        seen.add(net)
        for master, name, bit in loads.get(net, []):
            inputs = [pin for pin, direction in directions[master].items() if direction != "OUTPUT"]
            outputs = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
            if master in block_arcs:
                if any(kind in SETUP_TYPES + HOLD_TYPES for _, kind in block_arcs[master].get(bit, ())):
                    return True
            elif not outputs and len(inputs) == 1:
                continue
            elif len(inputs) == 1 and len(outputs) == 1:
                if any(reaches(out, seen) for out in outputs_of[name]):
                    return True
            else:
                return True
        return False

    unread = {port for port, direction in ports.items() if direction == "input" and not reaches(port, set())}
    tied = set()
    for port, direction in ports.items():
        found = drivers.get(port, [])
        if direction == "output" and found and all(
                all(kind == "OUTPUT" for kind in directions[master].values()) for master, _, _ in found):
            tied.add(port)
    return unread, tied


# Checks

def inside(rect, width, height):
    _, x0, y0, x1, y1 = rect
    return (x0 >= -TOLERANCE_UM and y0 >= -TOLERANCE_UM and x1 <= width + TOLERANCE_UM
            and y1 <= height + TOLERANCE_UM)


def on_edge(rect, width, height):
    _, x0, y0, x1, y1 = rect
    return (x0 <= TOLERANCE_UM or y0 <= TOLERANCE_UM or x1 >= width - TOLERANCE_UM
            or y1 >= height - TOLERANCE_UM)


def check_abstract(path, level, ports, die):
    """Problems of the abstract against the netlist's ports and the DEF's die, and its figures."""
    macros = read_lef(path)
    if list(macros) != [level]:
        return [f"macros {list(macros)}, not {level} alone"], ""
    macro = macros[level]
    problems = []
    if macro["class"] != "BLOCK":
        problems.append(f"class {macro['class'] or 'none'}, not BLOCK")
    if macro["foreign"] and macro["foreign"][1:3] not in (["0", "0"], []):
        problems.append(f"foreign origin {' '.join(macro['foreign'][1:3])}, not 0 0")
    if macro["size"] is None:
        return problems + ["no SIZE"], ""
    width, height = macro["size"]
    if abs(width - die[0]) > TOLERANCE_UM or abs(height - die[1]) > TOLERANCE_UM:
        problems.append(f"size {width} x {height} um, the routed die is {die[0]} x {die[1]} um")

    # Compare the signal pins with the netlist's ports
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    if missing:
        problems.append(f"{plural(len(missing), 'port')} of the netlist without a pin, first {missing[0]}")
    if extra:
        problems.append(f"{plural(len(extra), 'pin')} that the netlist has no port for, first {extra[0]}")
    turned = sorted(name for name in set(ports) & set(signal) if signal[name]["direction"] != ports[name].upper())
    if turned:
        problems.append(f"{plural(len(turned), 'pin')} of another direction than the port, first {turned[0]}")
    shapeless = sorted(name for name, pin in macro["pins"].items() if not pin["rects"])
    if shapeless:
        problems.append(f"{plural(len(shapeless), 'pin')} without a shape, first {shapeless[0]}")
    outside = sorted(name for name, pin in macro["pins"].items()
                     if any(not inside(rect, width, height) for rect in pin["rects"]))
    if outside:
        problems.append(f"{plural(len(outside), 'pin')} with a shape outside the outline, first {outside[0]}")
    inner = sorted(name for name, pin in signal.items()
                   if pin["rects"] and not any(on_edge(rect, width, height) for rect in pin["rects"]))
    if inner:
        problems.append(f"{plural(len(inner), 'signal pin')} off the outline's edge, first {inner[0]}")

    # Check the supplies and the obstructions
    for supply, use in SUPPLIES.items():
        if supply not in macro["pins"]:
            problems.append(f"no supply pin {supply}")
        elif macro["pins"][supply]["use"] != use:
            problems.append(f"{supply} is USE {macro['pins'][supply]['use']}, not {use}")
    layers = sorted({rect[0] for rect in macro["obstructions"]})
    if not layers:
        problems.append("no obstructions")
    if any(not inside(rect, width, height) for rect in macro["obstructions"]):
        problems.append("an obstruction outside the outline")

    inputs = sum(1 for pin in signal.values() if pin["direction"] == "INPUT")
    outputs = sum(1 for pin in signal.values() if pin["direction"] == "OUTPUT")
    supply_layers = sorted({rect[0] for name in SUPPLIES for rect in macro["pins"].get(name, {"rects": []})["rects"]})
    figures = (f"{width:,.2f} x {height:,.2f} um as the routed die, {len(signal)} signal pins as the netlist "
               f"({inputs} in, {outputs} out) on the outline's edge, VDD and VSS on {', '.join(supply_layers)}, "
               f"obstructions on {len(layers)} layers")
    return problems, figures


def check_timing_view(view, corner, level, ports, unread, tied, held, width, height):
    """Problems of one corner's timing view against the netlist's ports, and its figures."""
    problems = []
    if view["library"] != f"{level}_{corner}":
        problems.append(f"library {view['library']}, not {level}_{corner}")
    voltage, temperature = CORNER_CONDITIONS[corner]
    if abs(view["voltage"] - voltage) > 1e-6 or abs(view["temperature"] - temperature) > 1e-6:
        problems.append(f"written at {view['voltage']} V and {view['temperature']} C, "
                        f"not the {corner} corner's {voltage} V and {temperature} C")
    if not 0 < view["area"] <= width * height:
        problems.append(f"area {view['area']} um2, not within the outline's {width * height:.0f} um2")

    # Compare the pins with the netlist's ports
    missing = sorted(set(ports) - set(view["pins"]))
    extra = sorted(set(view["pins"]) - set(ports))
    if missing:
        problems.append(f"{plural(len(missing), 'port')} of the netlist without a pin, first {missing[0]}")
    if extra:
        problems.append(f"{plural(len(extra), 'pin')} that the netlist has no port for, first {extra[0]}")
    turned = sorted(name for name in set(ports) & set(view["pins"]) if view["pins"][name] != ports[name])
    if turned:
        problems.append(f"{plural(len(turned), 'pin')} of another direction than the port, first {turned[0]}")

    # Find the clock and the arcs that every port must carry
    clocks = view.get("clocks", [])
    if len(clocks) != 1:
        return problems + [f"clock pins {clocks}, one expected"], ""
    clock = clocks[0]
    if not {kind for _, kind in view["arcs"].get(clock, ())} >= {"minimum_period", "min_pulse_width"}:
        problems.append(f"no minimum period or pulse width on {clock}")
    unchecked = []
    for name, direction in sorted(ports.items()):
        if name == clock or name not in view["pins"]:
            continue
        kinds = {kind for related, kind in view["arcs"][name] if related == clock}
        if direction == "input":
            setup, hold = bool(kinds & set(SETUP_TYPES)), bool(kinds & set(HOLD_TYPES))
            if setup and hold:
                continue
            if setup or hold:
                problems.append(f"{name} has {'setup' if setup else 'hold'} to {clock} without "
                                f"{'hold' if setup else 'setup'}")
            elif name in held or name in unread:
                unchecked.append(name)
            else:
                problems.append(f"{name} reaches logic in the netlist but has no setup or hold to {clock}")
        elif direction == "output" and not kinds & set(OUTPUT_TYPES) and name not in tied:
            problems.append(f"{name} has no clock-to-output arc from {clock}")

    inputs = [name for name, direction in ports.items() if direction == "input" and name != clock]
    outputs = [name for name, direction in ports.items() if direction == "output"]
    times = view["clock_to_output"].values()
    held_count = sum(1 for name in unchecked if name in held)
    span = (f"clock to output {min(t[0] for t in times):.3f} to {max(t[1] for t in times):.3f} ns"
            if times else "no clock to output")
    figures = (f"{view['voltage']:.2f} V {view['temperature']:.0f} C, {len(view['pins'])} pins as the netlist, "
               f"setup and hold on {len(inputs) - len(unchecked)} of {len(inputs)} inputs "
               f"({held_count} held by the mode, {len(unchecked) - held_count} reaching no check), "
               f"{len(view['clock_to_output'])} of {len(outputs)} outputs timed from {clock}, {span}")
    return problems, figures


def compare_corners(views):
    """Problems of each corner against the next slower one read: the same arcs, and every clock time faster."""
    problems = {corner: [] for corner in views}
    present = [corner for corner in CORNERS if corner in views]
    for slower, faster in zip(present, present[1:]):
        first, second = views[faster], views[slower]
        differing = sorted(name for name in first["arcs"] if first["arcs"][name] != second["arcs"].get(name))
        if differing:
            problems[faster].append(f"{plural(len(differing), 'pin')} with other arcs than the {slower} view, "
                                    f"first {differing[0]}")
        for figure, value in first["clock"].items():
            if figure in second["clock"] and value >= second["clock"][figure]:
                problems[faster].append(f"{figure} {value:.3f} ns, not below the {slower} view's "
                                        f"{second['clock'][figure]:.3f} ns")
        for side, label in ((0, "early"), (1, "late")):
            slow_ones = sorted(name for name, times in first["clock_to_output"].items()
                               if name in second["clock_to_output"]
                               and times[side] >= second["clock_to_output"][name][side])
            if slow_ones:
                name = slow_ones[0]
                problems[faster].append(
                    f"{label} clock to output of {plural(len(slow_ones), 'output')} not below the {slower} view's, first "
                    f"{name} at {first['clock_to_output'][name][side]:.3f} ns against "
                    f"{second['clock_to_output'][name][side]:.3f} ns")
    return problems


def corner_figures(views):
    lines = []
    for corner, view in views.items():
        times = list(view["clock_to_output"].values())
        line = f"{corner}"
        if "minimum period" in view["clock"]:
            line += f" minimum period {view['clock']['minimum period']:.3f} ns,"
        if times:
            line += (f" clock to output early {min(t[0] for t in times):.3f} to {max(t[0] for t in times):.3f} ns,"
                     f" late {min(t[1] for t in times):.3f} to {max(t[1] for t in times):.3f} ns")
        lines.append(line.rstrip(","))
    return "; ".join(lines)


def check_level(level, views, results, sdc, kit, blocks):
    """Check a level's abstract and its timing view at each corner.

    Returns one (file name, problems, figures) for each view, and a line that sets the corners side by side.
    blocks maps a hardened block's name to its abstract and its timing view of each corner."""
    verdicts = []
    netlist = results / "6_final.v"
    layout = results / "6_final.def"
    for source in (netlist, layout, sdc):
        if not source.is_file():
            raise CheckError(f"no {source} to check the views against")
    ports, instances = read_netlist(netlist, level)
    die = read_die(layout)
    held = case_analysis_ports(sdc)

    # Learn the pins of every master, and the checks on the pins of each block at each corner
    cell_lefs, cell_libraries = kit
    macros = {}
    for lef in cell_lefs:
        if not Path(lef).is_file():
            raise CheckError(f"no abstract {lef}")
        macros.update(read_lef(lef))
    block_arcs = {corner: {} for corner in CORNERS}
    for block, (block_lef, block_libs) in blocks.items():
        macros.update(read_lef(block_lef))
        for corner in CORNERS:
            block_arcs[corner][block] = read_timing_view(block_libs[corner], block)["arcs"]
    directions = signal_directions(macros, cell_libraries)

    lef = views / f"{level}.lef"
    if lef.is_file():
        try:
            problems, figures = check_abstract(lef, level, ports, die)
        except CheckError as problem:
            problems, figures = [str(problem)], ""
    else:
        problems, figures = [f"no view {lef}"], ""
    verdicts.append((lef.name, problems, figures))

    timing = {}
    results_by_corner = {}
    for corner in CORNERS:
        path = views / f"{level}_{corner}.lib"
        if not path.is_file():
            results_by_corner[corner] = ([f"no view {path}"], "")
            continue
        try:
            view = read_timing_view(path, level)
            unread, tied = unread_inputs(ports, instances, directions, block_arcs[corner])
        except CheckError as problem:
            results_by_corner[corner] = ([str(problem)], "")
            continue
        timing[corner] = view
        results_by_corner[corner] = check_timing_view(view, corner, level, ports, unread, tied, held, *die)
    ordering = compare_corners(timing)
    for corner in CORNERS:
        problems, figures = results_by_corner[corner]
        verdicts.append((f"{level}_{corner}.lib", problems + ordering.get(corner, []), figures))
    return verdicts, corner_figures(timing)


def kit_views():
    """The abstracts of the kit's cells and SRAM, and the cells' Liberty for the pin directions that they lack."""
    if not os.environ.get("FLOW_HOME"):
        raise CheckError("FLOW_HOME is not set, so the kit's cells cannot be read")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    lefs = [platform / "lef/sg13g2_stdcell.lef", platform / "lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"]
    return lefs, [platform / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"]


def main():
    parser = argparse.ArgumentParser(description="Check a level's abstract and timing views.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, type=Path, help="folder with LEVEL.lef and LEVEL_CORNER.lib")
    parser.add_argument("--results", required=True, type=Path, help="folder with the level's 6_final.v and .def")
    parser.add_argument("--sdc", required=True, type=Path, help="the mode's constraints that the views were written in")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "FOLDER"),
                        help="a hardened block and the folder with its NAME.lef and NAME_CORNER.lib")
    args = parser.parse_args()

    blocks = {name: (Path(folder) / f"{name}.lef", {corner: Path(folder) / f"{name}_{corner}.lib" for corner in CORNERS})
              for name, folder in args.block}
    try:
        verdicts, corners = check_level(args.level, args.views, args.results, args.sdc, kit_views(), blocks)
    except CheckError as problem:
        print(f"FAIL {args.level} views: {problem}")
        return 1
    failed = 0
    for name, problems, figures in verdicts:
        if problems:
            failed += 1
            print(f"FAIL {args.level}/{name}: {'; '.join(problems)}")
        else:
            print(f"PASS {args.level}/{name}: {figures}")
    print(f"corners of {args.level}, at the smallest slew and load: {corners}")
    print(f"views of {args.level}: {len(verdicts) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
