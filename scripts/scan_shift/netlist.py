"""Structural Verilog as the layout writes it, read into a flat connectivity."""

import os
import re

TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)"
    r"|(//[^\n]*|/\*.*?\*/)"
    r"|(\S)",
    re.S,
)

DIRECTION_WORDS = {"input", "output", "inout"}
TYPE_WORDS = {"wire", "reg", "logic", "signed", "unsigned"}


class NetlistError(Exception):
    pass


class Token:
    __slots__ = ("kind", "text", "line")

    def __init__(self, kind, text, line):
        self.kind = kind
        self.text = text
        self.line = line


def tokens(text):
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        escaped, word, constant, number, comment, other = match.groups()
        if comment is not None:
            continue
        if escaped is not None:
            yield Token("name", escaped, line)
        elif word is not None:
            yield Token("name", word, line)
        elif constant is not None:
            yield Token("const", constant, line)
        elif number is not None:
            yield Token("number", number, line)
        else:
            yield Token("punct", other, line)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


class Instance:
    __slots__ = ("cell", "name", "pins", "line")

    def __init__(self, cell, name, pins, line):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.line = line


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.stream = list(tokens(handle.read()))
        self.at = 0

    def fail(self, message):
        line = self.stream[min(self.at, len(self.stream) - 1)].line if self.stream else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.at >= len(self.stream):
            self.fail("unexpected end of file")
        return self.stream[self.at]

    def at_end(self):
        return self.at >= len(self.stream)

    def take(self, text=None):
        token = self.peek()
        if text is not None and token.text != text:
            self.fail(f"expected '{text}', found '{token.text}'")
        self.at += 1
        return token

    def name(self):
        token = self.take()
        if token.kind != "name":
            self.fail(f"expected a name, found '{token.text}'")
        return token.text

    def number(self):
        token = self.take()
        if token.kind != "number":
            self.fail(f"expected a number, found '{token.text}'")
        return int(token.text)

    def modules(self):
        found = []
        while not self.at_end():
            token = self.take()
            if token.text == "module":
                found.append(self.module())
            elif token.text in ("`timescale", "`celldefine", "`endcelldefine"):
                self.fail("compiler directives are not expected in a netlist")
            else:
                self.fail(f"unexpected '{token.text}' outside a module")
        return found

    def module(self):
        module = Module(self.name())
        if self.peek().text == "(":
            self.take("(")
            while self.peek().text != ")":
                module.ports.append(self.name())
                if self.peek().text == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token.text == "endmodule":
                self.take()
                return module
            if token.text in DIRECTION_WORDS or token.text == "wire":
                self.declaration(module)
            elif token.text == "assign":
                self.assign(module)
            elif token.kind == "name":
                self.instance(module)
            else:
                self.fail(f"unexpected '{token.text}' in module {module.name}")

    def declaration(self, module):
        word = self.take().text
        while self.peek().text in TYPE_WORDS:
            self.take()
        bus = None
        if self.peek().text == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.name()
            if bus is not None:
                module.ranges[name] = bus
            if word != "wire":
                module.directions[name] = word
            token = self.take()
            if token.text == ";":
                return
            if token.text != ",":
                self.fail(f"unexpected '{token.text}' in a declaration")

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail("assignment of unequal widths")
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        line = self.peek().line
        cell = self.name()
        if self.peek().text == "#":
            self.fail(f"parameters on instance of {cell} are not expected in a netlist")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek().text != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            if self.peek().text == ")":
                pins[pin] = []
            else:
                pins[pin] = self.expression(module)
            self.take(")")
            if self.peek().text == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins, line))

    def expression(self, module):
        token = self.peek()
        if token.text == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()
                if separator.text == "}":
                    return bits
                if separator.text != ",":
                    self.fail(f"unexpected '{separator.text}' in a concatenation")
        if token.kind == "const":
            self.take()
            return constant_bits(token.text, self)
        name = self.name()
        if not self.at_end() and self.peek().text == "[":
            self.take("[")
            msb = self.number()
            if self.peek().text == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [(name, msb)]
        return module.port_bits(name)


def constant_bits(text, parser):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        parser.fail(f"constant {text} is not binary")
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [("'" + digit.lower(), None) for digit in digits]


def level_netlist(folder):
    """The routed netlist in a level's layout folder once the flow has written it, the placed one before."""
    routed = os.path.join(folder, "final.v")
    if os.path.isfile(routed):
        return routed, "routed"
    return os.path.join(folder, "detail_place.v"), "placed, not routed yet"


def read_modules(paths):
    modules = {}
    for path in paths:
        for module in Parser(path).modules():
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined twice ({path})")
            modules[module.name] = module
    return modules


# Port directions of the cell models, in either port style
MODEL_MODULE = re.compile(r"^\s*module\s+\\?([\w$]+)(.*?)^\s*endmodule", re.S | re.M)
MODEL_WORD = re.compile(r"\[[^\]]*\]|[\w$]+|[;,()]")


def read_cell_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in MODEL_MODULE.finditer(text):
            pins = directions.setdefault(match.group(1), {})
            direction = None
            for word in MODEL_WORD.findall(match.group(2)):
                if word in DIRECTION_WORDS:
                    direction = word
                elif word in (";", ")"):
                    direction = None
                elif direction and word not in TYPE_WORDS and word not in ("(", ",") and not word.startswith("["):
                    pins[word] = direction
    return directions


class Design:
    """Flat connectivity of a top module and every module below it."""

    def __init__(self, modules, top, cell_directions):
        if top not in modules:
            raise NetlistError(f"top module {top} is in none of the netlists")
        self.modules = modules
        self.top = modules[top]
        self.cell_directions = cell_directions
        self.parent = {}
        self.cells = []
        self.submodules = []
        self.flatten(self.top, "", {})
        for cell in self.cells:
            cell["pins"] = {pin: self.find(net) for pin, net in cell["pins"].items()}
        self.loads = {}
        self.drivers = {}
        for cell in self.cells:
            for pin, net in cell["pins"].items():
                direction = cell["directions"].get(pin)
                if direction is None:
                    raise NetlistError(f"cell {cell['cell']} ({cell['path']}) has no pin {pin} in its model")
                table = self.drivers if direction == "output" else self.loads
                table.setdefault(net, []).append((cell, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("'"):
                first, second = second, first
            self.parent[first] = second

    def flatten(self, module, prefix, boundary):
        def net(bit):
            name, index = bit
            if name.startswith("'"):
                return name
            key = name if index is None else f"{name}[{index}]"
            if key in boundary:
                return boundary[key]
            return prefix + key

        for left, right in module.assigns:
            self.join(net(left), net(right))
        for instance in module.instances:
            path = prefix + instance.name
            if instance.cell in self.modules:
                child = self.modules[instance.cell]
                self.submodules.append((path, child.name))
                inner = {}
                for pin, bits in instance.pins.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{path}: module {child.name} has no port {pin}")
                    port_bits = child.port_bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise NetlistError(f"{path}: port {pin} takes {len(port_bits)} bits, given {len(bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        name, index = port_bit
                        inner[name if index is None else f"{name}[{index}]"] = net(bit)
                self.flatten(child, path + "/", inner)
                continue
            directions = self.cell_directions.get(instance.cell)
            if directions is None:
                raise NetlistError(f"{path}: cell {instance.cell} has no model")
            pins = {}
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    pins[pin] = net(bits[0])
                else:
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = net(bit)
            bus_directions = {}
            for pin in pins:
                base = pin.split("[")[0]
                if base in directions:
                    bus_directions[pin] = directions[base]
            self.cells.append({"path": path, "cell": instance.cell, "pins": pins, "directions": bus_directions})

    def top_port(self, port):
        nets = []
        for name, index in self.top.port_bits(port):
            nets.append(self.find(name if index is None else f"{name}[{index}]"))
        return nets
