#!/usr/bin/env python3
"""Holds a placed level to the floorplan and scan targets of the specification.

Reads the placed DEF, the level's flow settings, the kit's and the partitions'
LEF views and the synthesized netlist, prints every check with its figures,
and exits with 1 if one of them misses.
"""

import argparse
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
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special": [], "rows": 0}
    with open(path) as file:
        text = file.read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / scale for v in die.groups())
    design["rows"] = len(re.findall(r"^ROW ", text, re.M))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "x": int(x) / scale, "y": int(y) / scale,
                                          "orient": orient}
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
        }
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
    cells = [c for c in design["components"].values() if not masters[c["master"]]["class"].startswith("BLOCK")]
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True, choices=["lpm_lane", "lpm_leaf", "sabzevar_lpm"])
    parser.add_argument("--north", default="0")
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlist")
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
    print(f"{args.level}: {results.failed} checks failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
