# Routed netlist reader

import os
import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
DIRECTION = re.compile(r"\b(input|output|inout)\b")
TYPE_WORDS = {"logic", "wire", "reg", "signed", "unsigned", "bit", "int", "string", "var"}

BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTER_PREFIXES = ("sg13g2_inv_",)
LOCKUP_CELLS = ("sg13g2_dllrq_1",)


class NetlistError(Exception):
    pass


def read_directions(paths):
    """Map each module of the given Verilog files to its pins and their directions."""
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            body = match.group(2)
            pieces = DIRECTION.split(body)
            for index in range(1, len(pieces) - 1, 2):
                direction = pieces[index]
                declaration = re.split(r"[;)]", pieces[index + 1], maxsplit=1)[0]
                declaration = re.sub(r"\[[^\]]*\]", " ", declaration)
                for name in re.findall(r"[A-Za-z_]\w*", declaration):
                    if name not in TYPE_WORDS:
                        pins.setdefault(name, direction)
            modules[match.group(1)] = pins
    return modules


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}

    def net(self, pin):
        return self.pins.get(pin)


class Module:
    """One flat module: ports, instances and, for each net bit, its driver and loads."""

    def __init__(self, path, module_name=None):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.name = None
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.vectors = set()
        self.instances = {}
        try:
            self.parse(module_name)
        except IndexError:
            raise NetlistError(f"{self.path}: the text ends inside a statement") from None

    def parse(self, wanted):
        tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(self.text)]
        position = 0
        while position < len(tokens):
            if tokens[position][0] == "module" and (wanted is None or tokens[position + 1][0] == wanted):
                break
            position += 1
        if position == len(tokens):
            raise NetlistError(f"{self.path}: no module {wanted or ''}")
        self.name = tokens[position + 1][0]
        position += 2
        while tokens[position][0] != ";":
            position += 1
        position += 1

        while position < len(tokens):
            word = tokens[position][0]
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                position = self.parse_declaration(tokens, position)
            else:
                position = self.parse_instance(tokens, position)
        raise NetlistError(f"{self.path}: no endmodule")

    def parse_declaration(self, tokens, position):
        kind = tokens[position][0]
        position += 1
        width = 1
        low = 0
        ranged = tokens[position][0] == "["
        if ranged:
            high = int(tokens[position + 1][0])
            low = int(tokens[position + 3][0])
            width = abs(high - low) + 1
            low = min(high, low)
            position += 5
        while tokens[position][0] != ";":
            name = tokens[position][0]
            if name != ",":
                if kind != "wire":
                    self.ports[name] = kind
                    self.port_order.append(name)
                self.widths[name] = (width, low)
                if ranged:
                    self.vectors.add(name)
            position += 1
        return position + 1

    def parse_instance(self, tokens, position):
        cell = tokens[position][0]
        name = tokens[position + 1][0]
        if tokens[position + 2][0] != "(":
            raise NetlistError(f"{self.path}: cannot read the statement at {cell} {name}")
        instance = Instance(cell, name)
        position += 3
        while tokens[position][0] != ")":
            if tokens[position][0] == ",":
                position += 1
                continue
            if tokens[position][0] != ".":
                raise NetlistError(f"{self.path}: {name}: only named connections are read")
            pin = tokens[position + 1][0]
            position += 3
            start = tokens[position][1]
            depth = 1
            expression = []
            while True:
                word = tokens[position][0]
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(word)
                position += 1
            instance.spans[pin] = (start, tokens[position][1])
            instance.pins[pin] = self.expand(expression)
            position += 1
        if tokens[position + 1][0] != ";":
            raise NetlistError(f"{self.path}: {name}: no semicolon")
        self.instances[name] = instance
        return position + 2

    def expand(self, expression):
        """Turn a connection into its net bits, most significant first."""
        if not expression:
            return []
        items = []
        if expression[0] == "{":
            expression = expression[1:-1]
        current = []
        for word in expression + [","]:
            if word == ",":
                if current:
                    items.append(current)
                current = []
            else:
                current.append(word)
        bits = []
        for item in items:
            if len(item) == 4 and item[1] == "[":
                bits.append(f"{item[0]}[{item[2]}]")
            elif len(item) == 1 and "'" in item[0]:
                bits.extend(constant_bits(item[0]))
            elif len(item) == 1 and item[0] in self.vectors:
                width, low = self.widths[item[0]]
                bits.extend(f"{item[0]}[{low + bit}]" for bit in reversed(range(width)))
            elif len(item) == 1:
                bits.append(item[0])
            else:
                raise NetlistError(f"{self.path}: cannot read the connection {' '.join(item)}")
        return bits

    def port_bits(self, port):
        if port not in self.vectors:
            return [port]
        width, low = self.widths[port]
        return [f"{port}[{low + bit}]" for bit in range(width)]

    def connect(self, directions):
        """Find the driver and the loads of every net bit."""
        self.drivers = {}
        self.loads = {}
        for port, kind in self.ports.items():
            if kind == "input":
                for bit in self.port_bits(port):
                    self.drivers[bit] = ("port", port)
        for instance in self.instances.values():
            pins = directions.get(instance.cell)
            if pins is None:
                raise NetlistError(f"{self.path}: no model for cell {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise NetlistError(f"{self.path}: {instance.cell} has no pin {pin}")
                count = len(bits)
                for index, bit in enumerate(bits):
                    pin_bit = pin if count == 1 else f"{pin}[{count - 1 - index}]"
                    if pins[pin] == "output":
                        if bit in self.drivers:
                            raise NetlistError(f"{self.path}: net {bit} has two drivers")
                        self.drivers[bit] = (instance.name, pin_bit)
                    else:
                        self.loads.setdefault(bit, []).append((instance.name, pin_bit))

    def pin_net(self, instance, pin_bit):
        """The net bit on one pin bit of an instance."""
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_bit)
        if match and match.group(1) in instance.pins:
            bits = instance.pins[match.group(1)]
            return bits[len(bits) - 1 - int(match.group(2))]
        bits = instance.pins.get(pin_bit)
        if not bits:
            return None
        return bits[0]

    def substitute(self, changes):
        """Return the text with some pin connections replaced: {(instance, pin): text}."""
        edits = []
        for (name, pin), replacement in changes.items():
            edits.append((*self.instances[name].spans[pin], replacement))
        text = self.text
        for start, end, replacement in sorted(edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        return text


def constant_bits(literal):
    width, value = literal.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits.zfill(int(width))
    else:
        bits = format(int(digits, {"h": 16, "d": 10}[base]), "b").zfill(int(width))
    return [f"1'b{bit}" for bit in bits[-int(width):]]


def kit_models():
    """The kit's cell Verilog models."""
    root = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    cells = root / "sg13g2_stdcell.v"
    primitives = root / "sg13g2_udp.v"
    for path in (cells, primitives):
        if not path.is_file():
            raise NetlistError(f"no kit model {path}")
    return [primitives, cells]


def is_buffer(cell):
    return cell.startswith(BUFFER_PREFIXES)


def is_inverter(cell):
    return cell.startswith(INVERTER_PREFIXES)
