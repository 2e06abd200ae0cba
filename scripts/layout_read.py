"""Readers for the cell LEFs, a placed or routed DEF and a flat netlist."""

import re


class ReadError(Exception):
    pass


class Master:
    def __init__(self, name, width, height, macro_class):
        self.name = name
        self.width = width
        self.height = height
        self.macro_class = macro_class
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_core(self):
        return self.macro_class.startswith("CORE")


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body, re.M)
            if not size or not kind:
                raise ReadError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            master = Master(match.group(1), float(size.group(1)), float(size.group(2)), kind.group(1))
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                master.pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                             use.group(1) if use else "SIGNAL")
            masters[master.name] = master
    if not masters:
        raise ReadError("no macros in " + ", ".join(paths))
    return masters


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "status")

    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.blockages = []  # hard placement blockages
        self.nets = {}
        self.port_nets = {}


def _statements(lines, start, end_keyword):
    """Yields the statements of a DEF section, each as a list of words."""
    statement = []
    for index in range(start, len(lines)):
        text = lines[index].strip()
        if text.startswith(end_keyword):
            if statement:
                raise ReadError(f"line {index + 1}: statement without ';' before {end_keyword}")
            return
        if not text:
            continue
        statement.extend(text.split())
        if statement[-1] == ";":
            yield index + 1, statement
            statement = []
    raise ReadError(f"no {end_keyword}")


def read_def(path, nets=False):
    layout = Layout()
    with open(path) as stream:
        lines = stream.read().split("\n")
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "PINS", "BLOCKAGES") and len(words) == 3:
            sections[words[0]] = index + 1
        elif words[0] == "DESIGN":
            layout.design = words[1]
        elif words[0] == "UNITS":
            layout.units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            layout.die = tuple(numbers[:4])
        elif words[0] == "ROW":
            layout.rows.append((words[1], int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
    for needed in ("COMPONENTS", "NETS", "PINS"):
        if needed not in sections:
            raise ReadError(f"{path}: no {needed} section")
    if layout.units is None or layout.die is None or not layout.rows:
        raise ReadError(f"{path}: no UNITS, DIEAREA or ROW")

    for number, words in _statements(lines, sections["COMPONENTS"], "END COMPONENTS"):
        if words[0] != "-":
            raise ReadError(f"{path}:{number}: unreadable component")
        status = None
        x = y = 0
        orient = "N"
        for place in ("PLACED", "FIXED", "FIRM", "COVER"):
            if place in words:
                at = words.index(place)
                status = place
                x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                break
        layout.components.append(Component(unescape(words[1]), words[2], x, y, orient, status))

    if "BLOCKAGES" in sections:
        for number, words in _statements(lines, sections["BLOCKAGES"], "END BLOCKAGES"):
            if "PLACEMENT" in words and "SOFT" not in words and "PARTIAL" not in words:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                layout.blockages.append(tuple(numbers[-4:]))

    if nets:
        for number, words in _statements(lines, sections["NETS"], "END NETS"):
            if words[0] != "-":
                raise ReadError(f"{path}:{number}: unreadable net")
            name = unescape(words[1])
            pins = []
            index = 2
            while index < len(words) and words[index] == "(":
                pins.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            layout.nets[name] = pins
            for instance, pin in pins:
                if instance == "PIN":
                    layout.port_nets[pin] = name
    return layout


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def netlist_instances(path):
    """Instance names of a flat structural netlist."""
    with open(path) as stream:
        text = stream.read()
    names = set()
    for master, name in INSTANCE.findall(text):
        if master not in KEYWORDS:
            names.add(name[1:] if name.startswith("\\") else name)
    if not names:
        raise ReadError(f"{path}: no instances")
    return names
