"""Gate-level netlist reader."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


class ParseError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    """One flat module: ports, vectors, instances and assigns, all down to single bits."""

    def __init__(self):
        self.top = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    text = COMMENT.sub(" ", text)
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "space":
            line += value.count("\n")
            continue
        if kind == "other":
            raise ParseError(f"line {line}: unexpected character {value!r}")
        yield kind, value, line


class Reader:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position >= len(self.stream):
            return None, None, None
        return self.stream[self.position]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind is None:
            raise ParseError("unexpected end of file")
        if expected is not None and value != expected:
            raise ParseError(f"line {line}: expected {expected!r}, found {value!r}")
        self.position += 1
        return kind, value, line

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise ParseError(f"line {line}: expected a name, found {value!r}")
        return value

    def integer(self):
        kind, value, line = self.take()
        if kind != "number" or not value.isdigit():
            raise ParseError(f"line {line}: expected an index, found {value!r}")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb


def constant_bits(value, line):
    size, _, digits = value.partition("'")
    base, digits = digits[0].lower(), digits[1:].replace("_", "").lower()
    if base != "b":
        if not set(digits) <= set("0123456789abcdef"):
            raise ParseError(f"line {line}: constant {value} has x or z in a non-binary base")
        digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    width = int(size)
    digits = digits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in digits]


def reference(reader, netlist):
    """One expression in a port connection or assign, as a list of bits, most significant first."""
    kind, value, line = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(reference(reader, netlist))
            if reader.peek()[1] == ",":
                reader.take(",")
                continue
            reader.take("}")
            return bits
    if kind == "number":
        reader.take()
        if "'" not in value:
            raise ParseError(f"line {line}: unsized constant {value}")
        return constant_bits(value, line)
    name = reader.identifier()
    if reader.peek()[1] == "[":
        reader.take("[")
        first = reader.integer()
        if reader.peek()[1] == ":":
            reader.take(":")
            last = reader.integer()
            reader.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        reader.take("]")
        return [f"{name}[{first}]"]
    return netlist.bits(name)


def read(path):
    """Read a flat structural netlist as OpenROAD and Yosys write it."""
    with open(path, errors="replace") as handle:
        reader = Reader(handle.read())
    netlist = Netlist()
    modules = 0
    while reader.peek()[0] is not None:
        reader.take("module")
        modules += 1
        if modules > 1:
            raise ParseError(f"{path} holds more than one module, a flat netlist is expected")
        netlist.top = reader.identifier()
        if reader.peek()[1] == "(":
            reader.take("(")
            while reader.peek()[1] != ")":
                reader.take()
            reader.take(")")
        reader.take(";")
        while True:
            kind, value, line = reader.peek()
            if value == "endmodule":
                reader.take()
                break
            if value in DECLARATIONS:
                reader.take()
                bounds = reader.range()
                while True:
                    name = reader.identifier()
                    if bounds is not None:
                        netlist.ranges[name] = bounds
                    if value in ("input", "output", "inout"):
                        netlist.ports[name] = value
                    if reader.peek()[1] == ",":
                        reader.take(",")
                        continue
                    reader.take(";")
                    break
            elif value == "assign":
                reader.take()
                left = reference(reader, netlist)
                reader.take("=")
                right = reference(reader, netlist)
                reader.take(";")
                if len(left) != len(right):
                    raise ParseError(f"line {line}: assign of {len(right)} bits to {len(left)}")
                netlist.assigns.extend(zip(left, right))
            elif kind in ("name", "escaped"):
                cell = reader.identifier()
                name = reader.identifier()
                reader.take("(")
                pins = {}
                while reader.peek()[1] != ")":
                    reader.take(".")
                    pin = reader.identifier()
                    reader.take("(")
                    pins[pin] = [] if reader.peek()[1] == ")" else reference(reader, netlist)
                    reader.take(")")
                    if reader.peek()[1] == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                netlist.instances.append(Instance(cell, name.lstrip("\\"), pins))
            else:
                raise ParseError(f"line {line}: cannot read statement starting {value!r}")
    if netlist.top is None:
        raise ParseError(f"{path} holds no module")
    return netlist


class Connectivity:
    """Drivers and loads of every bit, with assigns merged into one net."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.assigns:
            self.union(left, right)
        self.driver = {}
        self.loads = {}
        self.problems = []
        for name, direction in netlist.ports.items():
            for bit in netlist.bits(name):
                net = self.find(bit)
                if direction == "input":
                    self.drive(net, ("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for left, right in netlist.assigns:
            if right.startswith("1'b"):
                self.drive(self.find(left), ("constant", right))
        for instance in netlist.instances:
            pins = directions.get(instance.cell)
            if pins is None:
                continue
            for pin, nets in instance.pins.items():
                if pin not in pins:
                    self.problems.append(f"{instance.name}: {instance.cell} has no pin {pin}")
                    continue
                direction, width = pins[pin]
                if nets and len(nets) != width:
                    self.problems.append(f"{instance.name}: pin {pin} has {len(nets)} bits, model {width}")
                for offset, net in enumerate(nets):
                    if net.startswith("1'b"):
                        continue
                    bit = f"{pin}[{width - 1 - offset}]" if width > 1 else pin
                    net = self.find(net)
                    if direction == "output":
                        self.drive(net, (instance, bit))
                    else:
                        self.loads.setdefault(net, []).append((instance, bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        # a constant stays the representative of its net
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first.startswith("1'b"):
            first, second = second, first
        self.parent[first] = second

    def drive(self, net, source):
        if net in self.driver and self.driver[net] != source:
            self.problems.append(f"net {net} has two drivers")
        self.driver[net] = source

    def net(self, instance, pin):
        nets = instance.pins.get(pin)
        if not nets:
            return None
        return self.find(nets[0])
