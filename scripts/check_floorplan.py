#!/usr/bin/env python3
"""Holds a placed level to the floorplan and scan targets of the specification.

Reads the placed or routed DEF, the level's flow settings, the kit's and the
partitions' LEF views and the synthesized netlist, and in the north revision
the base revision's DEF, prints every check with its figures, and exits with 1
if one of them misses.
"""

import argparse
import fnmatch
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
SRAM_LEFS = ["fakeram_256x128.lef", "fakeram7_256x34.lef"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PARTITIONS = ["lpm_lane", "lpm_leaf"]

# Targets
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
NORTH_UTILIZATION = 0.56
CHANNEL = 14.0
NORTH_CHANNEL = 10.0
NORTH_SHARE = 0.08
SLVT_SHARE = 0.25
NOC_SHARE = 1.0 / 3.0
TOP_PORTS_NORTH = ("s_axi_", "clk", "axi_clk", "rst_n", "axi_rst_n", "scan_")


class Results:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed += 1


# Settings
def read_settings(path):
    settings = {}
    with open(path) as file:
        text = file.read()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2).strip("{}").strip()
        settings[match.group(1)] = value
    return settings


def number(settings, name):
    return float(settings[name])


# LEF
def read_lef(path, masters):
    name = None
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "rects": []}
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                masters[name]["pins"][pin]["rects"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


# DEF
# Pin shapes are turned by the pin's orientation, as OpenDB does
PIN_TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def pin_boxes(entry):
    boxes = []
    for port in entry.split("+ PORT"):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if place is None:
            continue
        x, y = int(place.group(1)), int(place.group(2))
        a, b, c, d = PIN_TURNS[place.group(3)]
        for layer, *rect in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            x1, y1, x2, y2 = (int(v) for v in rect)
            corners = [(a * px + b * py, c * px + d * py) for px, py in ((x1, y1), (x2, y2))]
            xs = sorted(px for px, _ in corners)
            ys = sorted(py for _, py in corners)
            boxes.append((layer, x + xs[0], y + ys[0], x + xs[1], y + ys[1]))
    return boxes


def read_def(path, full=True):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special": [], "rows": 0}
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if units is None or die is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA line")
    design["units"] = float(units.group(1))
    scale = design["units"]
    design["die_dbu"] = tuple(int(v) for v in die.groups())
    design["die"] = tuple(v / scale for v in design["die_dbu"])
    design["rows"] = len(re.findall(r"^ROW ", text, re.M))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for entry in section("PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else "",
            "special": "+ SPECIAL" in entry,
            "layers": [layer[0] for layer in layers],
            "place": (int(places[0][0]) / scale, int(places[0][1]) / scale) if places else None,
            "boxes": pin_boxes(entry),
        }
    if not full:
        return design

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "x": int(x) / scale, "y": int(y) / scale,
                                          "orient": orient}
    for entry in section("NETS").split(";"):
        match = re.search(r"- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        terminals = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        design["nets"][match.group(1)] = terminals
    for entry in section("BLOCKAGES").split(";"):
        match = re.search(r"- LAYER (\w+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            design["blockages"].append((match.group(1),) + tuple(int(v) / scale for v in match.groups()[1:]))
    special = section("SPECIALNETS")
    design["special"] = re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?", special)
    return design


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# Fill and decap cells of the routed DEF count neither as placed area nor
# as cells of a threshold voltage
def is_filler(component, masters):
    return masters[component["master"]]["class"] == "CORE SPACER"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Netlist cells and their masters
def netlist_cells(path):
    cells = []
    with open(path) as file:
        for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", file.read(), re.M):
            if match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                cells.append(match.group(1))
    return cells


def scan_twin(master):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


# Checks
def check_utilization(results, level, north, design, masters, core, netlist):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = 0.0
    missing = set()
    for master in netlist_cells(netlist):
        twin = scan_twin(master)
        if twin not in masters:
            missing.add(master)
            continue
        width, height = masters[twin]["size"]
        start += width * height
    placed = 0.0
    for component in design["components"].values():
        if is_filler(component, masters):
            continue
        width, height = masters[component["master"]]["size"]
        placed += width * height
    start_share = start / core_area
    placed_share = placed / core_area
    results.check("netlist", not missing, f"every cell has a view ({len(missing)} without: {sorted(missing)[:5]})")
    if north:
        results.check("utilization", start_share <= NORTH_UTILIZATION + 1e-4,
                      f"{100 * start_share:.1f}% at the start, at most {100 * NORTH_UTILIZATION:.0f}%"
                      f" (placed {100 * placed_share:.1f}%, taps and repair included)")
    else:
        results.check("utilization", abs(start_share - UTILIZATION) <= UTILIZATION_TOLERANCE,
                      f"{100 * start_share:.1f}% at the start, {100 * UTILIZATION:.0f} +/- "
                      f"{100 * UTILIZATION_TOLERANCE:.0f}% (placed {100 * placed_share:.1f}%, taps and repair included)")


def check_keepouts(results, design, masters, halo_x, halo_y):
    macros = []
    cells = []
    for name, component in design["components"].items():
        box = box_of(component, masters)
        if masters[component["master"]]["class"].startswith("BLOCK"):
            macros.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
        else:
            cells.append((name, box))
    intruders = []
    for macro, keepout in macros:
        for name, box in cells:
            if overlaps(box, keepout):
                intruders.append(f"{name} in {macro}")
    results.check("keep-outs", not intruders,
                  f"{len(cells)} cells clear of {len(macros)} macros by {halo_x} x {halo_y} um"
                  + (f"; {len(intruders)} inside, such as {intruders[:3]}" if intruders else ""))
    macro_boxes = [(name, box_of(design["components"][name], masters)) for name, _ in macros]
    overlap = [(a, b) for i, (a, box_a) in enumerate(macro_boxes) for b, box_b in macro_boxes[i + 1:]
               if overlaps(box_a, box_b)]
    results.check("macro overlap", not overlap, f"{len(macro_boxes)} macros, {len(overlap)} overlapping")
    return macro_boxes


def pin_edge(place, die):
    x, y = place
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def signal_pins(design):
    return {name: pin for name, pin in design["pins"].items() if not pin["special"]}


def check_pin_sides(results, level, design, settings, outline):
    die = design["die"]
    pins = signal_pins(design)
    wrong = []
    unplaced = [name for name, pin in pins.items() if pin["place"] is None]
    for name, pin in pins.items():
        if pin["place"] is None:
            continue
        edge = pin_edge(pin["place"], die)
        base = re.sub(r"\[\d+\]$", "", name)
        if level == "lpm_lane":
            want = "west" if pin["direction"] == "INPUT" else "east"
        elif level == "lpm_leaf":
            west = [p for p in settings["leaf_west_ports"].split()[::2]]
            east = [p for p in settings["leaf_east_ports"].split()[::2]]
            want = "west" if base in west else "east" if base in east else "north"
        else:
            if name.startswith("key"):
                want = "west"
            elif name.startswith("res"):
                want = "east"
            else:
                want = "north"
        if edge != want:
            wrong.append(f"{name} on {edge}, not {want}")
    results.check("pin sides", not wrong and not unplaced,
                  f"{len(pins)} signal pins, {len(wrong)} on a wrong edge, {len(unplaced)} unplaced"
                  + (f", such as {wrong[:4]}" if wrong else ""))
    south = [name for name, pin in pins.items() if pin["place"] and pin_edge(pin["place"], die) == "south"]
    results.check("south edge", not south, f"{len(south)} signal pins on the south edge")

    if level == "sabzevar_lpm" and "north_die_height" in outline:
        limit = min((1.0 - NORTH_SHARE) * (die[3] - die[1]), float(outline["north_die_height"]))
        high = [name for name, pin in pins.items() if pin["place"] and pin_edge(pin["place"], die) in ("west", "east")
                and pin["place"][1] > limit]
        results.check("north cut", not high,
                      f"west and east pins below {limit:.2f} um, the north revision's top; {len(high)} above")


def check_top_lanes(results, design, masters, outline):
    pins = signal_pins(design)
    lanes = {}
    for lane in range(4):
        component = design["components"].get(f"u_lane{lane}")
        if component is None:
            results.check("lanes", False, f"u_lane{lane} is missing")
            return
        lanes[lane] = box_of(component, masters)
    order = [lanes[lane][1] for lane in range(4)]
    results.check("lane order", order == sorted(order, reverse=True),
                  "lanes 0 to 3 stacked from north to south")
    astray = []
    for name, pin in pins.items():
        match = re.match(r"(key|res)(\d)_", name)
        if match and pin["place"]:
            box = lanes[int(match.group(2))]
            if not box[1] <= pin["place"][1] <= box[3]:
                astray.append(name)
    results.check("pins face their lane", not astray,
                  f"key and result pins within their lane's rows; {len(astray)} astray"
                  + (f", such as {astray[:4]}" if astray else ""))


def check_channels(results, level, north, design, masters, core, macro_boxes, settings):
    limit = NORTH_CHANNEL if north else CHANNEL
    if level == "lpm_lane":
        boxes = sorted(box for _, box in macro_boxes)
        gaps = []
        west = core[0]
        for box in boxes:
            gaps.append(box[0] - west)
            west = box[2]
        limit = float(settings.get("max_macro_channel", CHANNEL))
        widest = max(gaps)
        results.check("macro channels", all(0.0 < gap <= limit + 1e-6 for gap in gaps),
                      f"{len(gaps)} channels at the macros' pin edges, {min(gaps):.2f} to {widest:.2f} um, "
                      f"at most {limit:.0f} um")
    elif level == "lpm_leaf":
        centre = (design["die"][0] + design["die"][2]) / 2
        west = max(box[2] for _, box in macro_boxes if box[2] <= centre)
        east = min(box[0] for _, box in macro_boxes if box[0] >= centre)
        results.check("centre channel", east - west >= float(settings["min_centre_channel"]),
                      f"{east - west:.2f} um between the bank columns, at least {settings['min_centre_channel']} um")
    elif level == "sabzevar_lpm":
        boxes = {name: box for name, box in macro_boxes}
        gaps = []
        for lane in range(3):
            upper = boxes[f"u_lane{lane}"]
            lower = boxes[f"u_lane{lane + 1}"]
            gaps.append(("lanes", upper[1] - lower[3]))
        for lane in range(4):
            gaps.append(("lane to leaf", boxes["u_leaf"][0] - boxes[f"u_lane{lane}"][2]))
        results.check("partition channels", all(0.0 < gap <= limit + 1e-6 for _, gap in gaps),
                      ", ".join(f"{kind} {gap:.2f}" for kind, gap in gaps) + f" um, at most {limit:.0f} um")


def check_orientation(results, level, design, masters, macro_boxes):
    die = design["die"]
    centre = (die[0] + die[2]) / 2
    wrong = []
    for name, box in macro_boxes:
        component = design["components"][name]
        master = masters[component["master"]]
        if not component["master"].startswith("fakeram"):
            continue
        # The kit's SRAMs have every signal pin on their west edge; MY turns
        # them to the east
        pins_east = component["orient"] in ("FN", "S")
        if level == "lpm_lane":
            facing_logic = not pins_east
        else:
            macro_centre = (box[0] + box[2]) / 2
            facing_logic = pins_east if macro_centre < centre else not pins_east
        if component["orient"] not in ("N", "FN") or not facing_logic:
            wrong.append(f"{name} {component['orient']}")
    results.check("macro orientation", not wrong,
                  f"{len(macro_boxes)} macros with their pin edges facing their logic"
                  + (f"; wrong: {wrong[:4]}" if wrong else ""))


# North revision against the base
def plain_name(name):
    return name.replace("\\", "")


def compare_top_pins(base, north):
    base_pins = signal_pins(base)
    north_pins = signal_pins(north)
    top = north["die_dbu"][3]
    found = {"missing": sorted(set(base_pins) - set(north_pins)),
             "extra": sorted(set(north_pins) - set(base_pins)),
             "unplaced": [], "sides": [], "moved": [], "in_strip": [], "north": [],
             "shifted": [], "off_edge": [], "side_shift": 0, "north_shift": 0}
    for name in sorted(set(base_pins) & set(north_pins)):
        before = base_pins[name]
        after = north_pins[name]
        if not before["boxes"] or not after["boxes"] or before["place"] is None:
            found["unplaced"].append(name)
            continue
        edge = pin_edge(before["place"], base["die"])
        if edge in ("west", "east"):
            found["sides"].append(name)
            if sorted(before["boxes"]) != sorted(after["boxes"]):
                found["moved"].append(name)
                found["side_shift"] = max(found["side_shift"], box_shift(before["boxes"], after["boxes"]))
            if max(box[4] for box in after["boxes"]) > top:
                found["in_strip"].append(name)
        elif edge == "north":
            found["north"].append(name)
            shape = sorted((box[0], box[1], box[3], box[4] - box[2]) for box in before["boxes"])
            if shape != sorted((box[0], box[1], box[3], box[4] - box[2]) for box in after["boxes"]):
                found["shifted"].append(name)
                shift = box_shift(before["boxes"], after["boxes"], x_only=True)
                found["north_shift"] = max(found["north_shift"], shift)
            if max(box[4] for box in after["boxes"]) != top:
                found["off_edge"].append(name)
    found["base_order"] = sorted(found["north"], key=lambda name: (pin_x(base_pins[name]), name))
    found["north_order"] = sorted(found["north"], key=lambda name: (pin_x(north_pins[name]), name))
    found["highest_side"] = max((box[4] for name in found["sides"] for box in north_pins[name]["boxes"]), default=0)
    return found


def pin_x(pin):
    return min(box[1] + box[3] for box in pin["boxes"]) / 2


def box_shift(before, after, x_only=False):
    if len(before) != len(after):
        return float("inf")
    shift = 0
    for one, other in zip(sorted(before), sorted(after)):
        pairs = zip(one[1:], other[1:])
        shift = max(shift, max(abs(a - b) for index, (a, b) in enumerate(pairs) if not x_only or index % 2 == 0))
    return shift


def check_north_top(results, base, north, base_outline):
    units = north["units"]
    base_width = base["die_dbu"][2] - base["die_dbu"][0]
    width = north["die_dbu"][2] - north["die_dbu"][0]
    results.check("die width", width == base_width and base["units"] == units,
                  f"{width / units:.3f} um, the base's {base_width / units:.3f} um")

    height = (north["die_dbu"][3] - north["die_dbu"][1]) / units
    if "core" not in base_outline:
        results.check("die height", False, "the base revision's outline gives no core")
    else:
        core_top = float(base_outline["core"].split()[3])
        limit = (1.0 - NORTH_SHARE) * core_top
        results.check("die height", height <= limit + 1e-6,
                      f"{height:.3f} um, {100 * height / core_top:.2f}% of the base's core top of {core_top:.3f} um, "
                      f"at most {100 * (1.0 - NORTH_SHARE):.0f}% ({limit:.3f} um)")

    found = compare_top_pins(base, north)
    results.check("pins of both revisions",
                  not found["missing"] and not found["extra"] and not found["unplaced"],
                  f"{len(signal_pins(north))} signal pins, {len(found['missing'])} missing and "
                  f"{len(found['extra'])} added against the base, {len(found['unplaced'])} without a shape"
                  + (f", such as {(found['missing'] + found['extra'] + found['unplaced'])[:4]}"
                     if found["missing"] or found["extra"] or found["unplaced"] else ""))
    results.check("west and east pins kept", found["sides"] and not found["moved"],
                  f"{len(found['sides'])} pins, {len(found['moved'])} with another layer or box than in the base"
                  + (f" (up to {found['side_shift'] / units:.3f} um), such as {found['moved'][:4]}"
                     if found["moved"] else ""))
    top = north["die_dbu"][3] / units
    results.check("west and east pins below the strip", found["sides"] and not found["in_strip"],
                  f"highest pin top {found['highest_side'] / units:.3f} um, {len(found['in_strip'])} pins in the "
                  f"strip from {top:.3f} to {base['die'][3]:.3f} um"
                  + (f", such as {found['in_strip'][:4]}" if found["in_strip"] else ""))
    pairs = enumerate(zip(found["base_order"], found["north_order"]))
    first = next((index for index, (a, b) in pairs if a != b), None)
    results.check("north pin order", found["north"] and first is None,
                  f"{len(found['north'])} north pins from west to east"
                  + (" in the base's order" if first is None else
                     f", first out of order at place {first + 1}: {found['north_order'][first]} "
                     f"where the base has {found['base_order'][first]}"))
    results.check("north pin x", found["north"] and not found["shifted"],
                  f"{len(found['north'])} pins, {len(found['shifted'])} with another x, width or layer than in "
                  f"the base" + (f" (up to {found['north_shift'] / units:.3f} um), such as {found['shifted'][:4]}"
                                 if found["shifted"] else ""))
    results.check("north pins on the north edge", found["north"] and not found["off_edge"],
                  f"{len(found['north']) - len(found['off_edge'])} of {len(found['north'])} pins with their top "
                  f"on the die's north edge at {top:.3f} um"
                  + (f"; off it: {found['off_edge'][:4]}" if found["off_edge"] else ""))


def lane_macro_order(design, masters, settings):
    macros = [(component["x"], plain_name(name)) for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")]
    order = [name for _, name in sorted(macros)]
    patterns = settings["lane_macro_order"].split()
    in_pipeline = len(order) == len(patterns) and all(
        fnmatch.fnmatchcase(name, pattern) for name, pattern in zip(order, patterns))
    return order, in_pipeline


def check_north_lane(results, base, north, masters, settings):
    base_order, _ = lane_macro_order(base, masters, settings)
    order, in_pipeline = lane_macro_order(north, masters, settings)
    results.check("lane macro order", order == base_order and in_pipeline,
                  f"{len(order)} macros west to east: {', '.join(name.split('.u_macro')[0] for name in order)}"
                  + ("; the base's order" if order == base_order else
                     f"; the base has {', '.join(name.split('.u_macro')[0] for name in base_order)}")
                  + ("" if in_pipeline else "; not the pipeline order of the settings"))


def leaf_columns(design, masters):
    banks = {}
    for name, component in design["components"].items():
        match = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        if match and masters[component["master"]]["class"].startswith("BLOCK"):
            banks[int(match.group(1))] = component
    columns = {}
    for bank, component in banks.items():
        columns.setdefault(component["x"], []).append((-component["y"], bank, component["orient"]))
    return [[(bank, orient) for _, bank, orient in sorted(column)] for _, column in sorted(columns.items())]


def check_north_leaf(results, base, north, masters):
    base_columns = leaf_columns(base, masters)
    columns = leaf_columns(north, masters)

    def text(columns):
        return "; ".join(f"column {index + 1} banks " + " ".join(f"{bank} {orient}" for bank, orient in column)
                         for index, column in enumerate(columns))

    shape = len(columns) == 2 and all(len(column) == 4 for column in columns)
    results.check("leaf bank columns", shape and columns == base_columns,
                  f"{len(columns)} columns from west to east, banks north to south: {text(columns)}"
                  + ("; as in the base" if columns == base_columns else f"; the base has {text(base_columns)}"))


def check_layers(results, level, design, settings):
    top_signal = settings["max_routing_layer"]
    limit = "M7" if level == "sabzevar_lpm" else "M6"
    results.check("routing layers", top_signal == limit, f"signal routing up to {top_signal}, limit {limit}")
    pins = signal_pins(design)
    high = [name for name, pin in pins.items() if any(LAYERS.index(layer) > LAYERS.index(limit) for layer in pin["layers"])]
    results.check("pin layers", not high, f"signal pins at or below {limit}; {len(high)} above")
    supply = {layer for name, pin in design["pins"].items() if pin["special"] for layer in pin["layers"]}
    supply_limit = "M9" if level == "sabzevar_lpm" else "M6"
    results.check("supply pins", supply == {supply_limit}, f"supply pins on {sorted(supply)}, wanted {supply_limit}")
    wires = {shape[0] for shape in design["special"] if shape[0] in LAYERS}
    top_wire = max(wires, key=LAYERS.index) if wires else "none"
    results.check("supply wires", wires and LAYERS.index(top_wire) <= LAYERS.index(supply_limit),
                  f"supply wires up to {top_wire}")


def check_noc_bands(results, design):
    die = design["die"]
    bands = sorted(b for b in design["blockages"] if b[0] == "M7")
    if not bands:
        results.check("NoC bands", False, "no M7 obstruction")
        return
    widths = {round(b[3] - b[1], 3) for b in bands}
    pitches = {round(b2[1] - b1[1], 3) for b1, b2 in zip(bands, bands[1:])}
    full_height = all(b[2] <= die[1] and b[4] >= die[3] for b in bands)
    covered = sum(b[3] - b[1] for b in bands) / (die[2] - die[0])
    even = len(pitches) <= 1 and len(widths - {round(bands[-1][3] - bands[-1][1], 3)}) <= 1
    results.check("NoC bands", full_height and even and abs(covered - NOC_SHARE) < 0.03,
                  f"{len(bands)} M7 bands of {sorted(widths)} um every {sorted(pitches)} um over the full height, "
                  f"{100 * covered:.1f}% of the width")
    # Supply via stacks on M7 outside the bands
    units = design["units"]
    inside = 0
    for layer, width, x, y, _, _ in design["special"]:
        if layer != "M7":
            continue
        px = int(x) / units
        if any(b[1] < px < b[3] for b in bands):
            inside += 1
    results.check("M7 supply outside bands", inside == 0, f"{inside} M7 supply shapes inside a band")


def check_slvt(results, design, masters):
    cells = [c for c in design["components"].values()
             if not masters[c["master"]]["class"].startswith("BLOCK") and not is_filler(c, masters)]
    slvt = sum(1 for c in cells if c["master"].endswith("_SL"))
    share = slvt / len(cells) if cells else 0.0
    results.check("SLVT share", share <= SLVT_SHARE, f"{slvt} of {len(cells)} cells, {100 * share:.1f}%, at most 25%")


def check_scan(results, level, design, masters, settings):
    components = design["components"]
    pins_of = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            pins_of.setdefault(instance, {})[pin] = net

    def driver(net):
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return (instance, pin)
        return None

    # Source of a net through buffers and inverters, and through clock gates
    # on clock nets
    def source(net, through_gates=False):
        for _ in range(32):
            found = driver(net) if net else None
            if found is None or found[0] == "PIN":
                return found
            master = components[found[0]]["master"]
            if re.match(r"(BUF|HB|INV|CKINV)", master):
                net = pins_of[found[0]].get("A")
            elif through_gates and master.startswith("ICG"):
                net = pins_of[found[0]].get("CLK")
            else:
                return found
        return None

    flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    following = {}
    for flop in flops:
        found = source(pins_of.get(flop, {}).get("SI"))
        if found is not None:
            following.setdefault(found, []).append(flop)
    forks = [key for key, value in following.items() if len(value) > 1]
    results.check("scan forks", not forks, f"{len(forks)} scan outputs that feed more than one scan input")

    chains = settings["scan_chains"].split()
    on_chain = set()
    for index, clock in zip(chains[::2], chains[1::2]):
        members = []
        key = ("PIN", f"scan_in[{index}]")
        while key in following and len(members) <= len(flops):
            flop = following[key][0]
            members.append(flop)
            key = (flop, "QN")
        out_net = next((net for net, terminals in design["nets"].items()
                        if ("PIN", f"scan_out[{index}]") in terminals), None)
        end = source(out_net)
        reaches_port = bool(members) and end == (members[-1], "QN")
        clocks = {str((source(pins_of[flop].get("CLK"), True) or ("", "none"))[1]) for flop in members}
        last_d = pins_of.get(members[-1], {}).get("D") if members else None
        ends_on_sync = last_d is not None and source(last_d) is not None and source(last_d)[0] == "PIN"
        results.check(f"scan chain {index}",
                      bool(members) and reaches_port and clocks == {clock} and not ends_on_sync,
                      f"{len(members)} flops from scan_in[{index}]"
                      f"{' to scan_out[' + index + ']' if reaches_port else ', not reaching scan_out'}"
                      f", clocks {sorted(clocks)}"
                      f"{', ends on a synchronizer first stage' if ends_on_sync else ''}")
        on_chain |= set(members)
    results.check("scan coverage", flops == on_chain, f"{len(on_chain)} of {len(flops)} scan flops on a chain")
    plain = [n for n, c in components.items() if re.match(r"DFF|DHL|DLL", c["master"])]
    results.check("scan flops", not plain, f"{len(plain)} flops without scan")


def check_north(results, args, design, masters, settings):
    base_def = args.base_def or os.path.join(args.build, args.level, os.path.basename(args.def_file))
    print(f"against the base revision: {base_def}")
    if not os.path.exists(base_def):
        results.check("base revision", False, f"{base_def} is missing")
        return
    if args.level == "sabzevar_lpm":
        base_outline_path = args.base_outline or os.path.join(os.path.dirname(base_def), "outline.tcl")
        if not os.path.exists(base_outline_path):
            results.check("base revision", False, f"{base_outline_path} is missing")
            return
        base_outline = {key.replace("outline_", "", 1): value
                        for key, value in read_settings(base_outline_path).items()}
        check_north_top(results, read_def(base_def, full=False), design, base_outline)
    elif args.level == "lpm_lane":
        check_north_lane(results, read_def(base_def), design, masters, settings)
    else:
        check_north_leaf(results, read_def(base_def), design, masters)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True, choices=["lpm_lane", "lpm_leaf", "sabzevar_lpm"])
    parser.add_argument("--north", default="0")
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlist")
    parser.add_argument("--base-def", help="the base revision's DEF, by default that of the same stage")
    parser.add_argument("--base-outline", help="the base revision's outline.tcl, by default beside its DEF")
    args = parser.parse_args()
    north = args.north == "1"
    suffix = "-north" if north else ""

    settings = read_settings(os.path.join("flow", "common.tcl"))
    settings.update(read_settings(os.path.join("flow", f"{args.level}.tcl")))
    outline = {}
    outline_path = os.path.join(args.build, args.level + suffix, "outline.tcl")
    if os.path.exists(outline_path):
        for key, value in read_settings(outline_path).items():
            outline[key.replace("outline_", "", 1)] = value

    masters = {}
    for lef in CELL_LEFS + SRAM_LEFS:
        read_lef(os.path.join(PLATFORM, "lef", lef), masters)
    if args.level == "sabzevar_lpm":
        for partition in PARTITIONS:
            read_lef(os.path.join(args.build, partition + suffix, partition + ".lef"), masters)

    design = read_def(args.def_file)
    core = tuple(float(v) for v in outline["core"].split()) if "core" in outline else design["die"]
    netlist = args.netlist or os.path.join(args.build, args.level, "synth.v")
    print(f"{args.level}{' (north)' if north else ''}: {args.def_file}, die {design['die'][2]:.2f} x "
          f"{design['die'][3]:.2f} um, {len(design['components'])} components")

    results = Results()
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    results.check("views", not unknown, f"every master has a LEF view ({unknown[:5]} missing)")
    if unknown:
        return 1
    if args.level != "sabzevar_lpm":
        check_utilization(results, args.level, north, design, masters, core, netlist)
    macro_boxes = check_keepouts(results, design, masters, number(settings, "macro_halo_x"),
                                 number(settings, "macro_halo_y"))
    check_channels(results, args.level, north, design, masters, core, macro_boxes, settings)
    check_orientation(results, args.level, design, masters, macro_boxes)
    check_pin_sides(results, args.level, design, settings, outline)
    if args.level == "sabzevar_lpm":
        check_top_lanes(results, design, masters, outline)
        check_noc_bands(results, design)
    check_layers(results, args.level, design, settings)
    check_slvt(results, design, masters)
    check_scan(results, args.level, design, masters, settings)
    if north:
        check_north(results, args, design, masters, settings)
    print(f"{args.level}: {results.failed} checks failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
