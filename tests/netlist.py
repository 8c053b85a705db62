"""Flat gate netlists as the layout tools write them"""

import re

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def plain(name):
    """An escaped identifier without its backslash, so that it compares with a bit-select."""
    return name[1:] if name.startswith("\\") else name


class Module:

    def __init__(self, name):
        self.name = name
        self.ports = {}          # port name: (direction, width)
        self.instances = []      # (cell, instance, {pin: [bit nets, MSB first]})
        self.assigns = []        # (left bit, right bit)

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width == 1:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


class Reader:

    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise NetlistError("the netlist ends in the middle of a statement")
        item = self.items[self.at]
        if expected is not None and item != expected:
            raise NetlistError(f"expected '{expected}', found '{item}' at token {self.at}")
        self.at += 1
        return item

    def skip_to(self, stop):
        while self.take() != stop:
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, wires):
        """Bits of a connection, MSB first: a net, a bit, a part, a constant or a concatenation."""
        item = self.take()
        if item == "{":
            bits = []
            while True:
                bits += self.expression(wires)
                if self.take() == "}":
                    return bits
        if "'" in item:
            width, value = item.split("'")
            base = {"b": 2, "d": 10, "h": 16}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        name = plain(item)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in wires and wires[name] is not None:
            high, low = wires[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def read(path):
    """Modules of a netlist file, by name."""
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = {}
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(plain(reader.take()))
        reader.skip_to(";")
        wires = {}
        while True:
            item = reader.take()
            if item == "endmodule":
                break
            if item in ("input", "output", "inout", "wire"):
                bounds = reader.range() if reader.peek() == "[" else None
                while True:
                    name = plain(reader.take())
                    wires[name] = bounds
                    if item != "wire":
                        width = 1 if bounds is None else abs(bounds[0] - bounds[1]) + 1
                        module.ports[name] = (item, width)
                    if reader.take() == ";":
                        break
            elif item == "assign":
                left = reader.expression(wires)
                reader.take("=")
                right = reader.expression(wires)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: an assignment of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                cell = item
                instance = plain(reader.take())
                pins = {}
                reader.take("(")
                while reader.peek() != ")":
                    reader.take(".")
                    pin = plain(reader.take())
                    reader.take("(")
                    pins[pin] = reader.expression(wires) if reader.peek() != ")" else []
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append((cell, instance, pins))
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules
