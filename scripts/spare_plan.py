#!/usr/bin/env python3
"""Spare-cell plan of a routed level: clusters on a grid, their cells, ties and clocks."""

import argparse
import collections
import json
import math
import re
import sys

from layout_read import ReadError, netlist_instances, read_def, read_lefs

# Spare kinds
# Each kind stands for a group of the netlist's cell functions, which sets
# its share of a cluster. Columns: kind, spare master, least count in a
# cluster, master pattern of the functions it stands for.
KINDS = [
    ("flop", "SDFHx1_ASAP7_75t_L", 2, r"(SDF|DFF|DHL|DLL|ASYNC)\w*"),
    ("inv", "INVx2_ASAP7_75t_L", 1, r"INV\w*"),
    ("nand", "NAND2xp5_ASAP7_75t_L", 1, r"N?AND\d\w*"),
    ("nor", "NOR2xp33_ASAP7_75t_L", 1, r"N?OR\d\w*"),
    ("aoi", "AOI22xp5_ASAP7_75t_L", 1, r"(AO|OA|AOI|OAI)\d+\w*|A2O1A1\w*|O2A1O1\w*|MAJ\w*"),
    ("xor", "XOR2xp5_ASAP7_75t_L", 1, r"X(N)?OR\d\w*|FA\w*|HA\w*"),
    ("buf", "BUFx8_ASAP7_75t_L", 1, r"BUF\w*"),
    ("hold", "HB2xp67_ASAP7_75t_L", 1, r"HB\d\w*"),
]
CLOCK_GATE = ("icg", "ICGx2_ASAP7_75t_L", r"ICG\w*")

# Repeaters of release 1.5
# Every cluster gets a BUFx6f repeater besides its mix. At a level that
# holds partitions, sites of two more stand on the centre line of every
# strip and channel, so that no point of a line is more than 30 um from a
# site. Runs of rows narrower than 30 um are vertical strips, wider ones
# channels across the level.
REPEATER = ("rep", "BUFx6f_ASAP7_75t_L", 1, None)
RULES = {
    "1.3": {"kinds": KINDS, "site_repeaters": 0},
    "1.5": {"kinds": KINDS + [REPEATER], "site_repeaters": 2, "site_cover": 30.0,
            "strip_width": 30.0},
}
TIE_MASTER = "TIELOx1_ASAP7_75t_L"
TIE_FANOUT = 8

PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)\w*")
FILL = re.compile(r"(FILLER|DECAP)\w*")
SPARE_NAME = re.compile(r"spare_c(\d+)_(\w+?)_(\d+)")
# Buffers that hold repair added count as delay cells, whatever their master
ODB_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
HOLD_NAME = re.compile(r"(\w+_)?hold_?\d+")


def spare_name(cluster, kind, index):
    return f"spare_c{cluster:02d}_{kind}_{index}"


def kind_of(master):
    for kind, _, _, pattern in KINDS:
        if re.fullmatch(pattern, master):
            return kind
    if re.fullmatch(CLOCK_GATE[2], master):
        return "icg"
    if master.startswith("TIE"):
        return "tie"
    return "other"


class Plan:
    def __init__(self, arguments):
        self.masters = read_lefs(arguments.lef)
        self.layout = read_def(arguments.def_file, nets=True)
        self.synthesized = netlist_instances(arguments.netlist)
        self.units = self.layout.units
        self.reach = arguments.reach
        self.share = arguments.share
        self.rule = RULES[arguments.rule]
        self.kinds = self.rule["kinds"]
        self.components = {c.name: c for c in self.layout.components}
        for component in self.layout.components:
            if component.name.startswith("spare_"):
                raise ReadError(f"{arguments.def_file}: already holds spare cell {component.name}")

    # Cells of the level
    def cells(self):
        logic = []
        for component in self.layout.components:
            master = self.masters.get(component.master)
            if master is None or not master.is_core or PHYSICAL.fullmatch(component.master):
                continue
            logic.append(component)
        return logic

    def centre(self, component):
        master = self.masters[component.master]
        return (component.x / self.units + master.width / 2, component.y / self.units + master.height / 2)

    # Functions of the level's routed netlist
    def mix(self, logic):
        counts = collections.Counter()
        for component in logic:
            kind = kind_of(component.master)
            if kind == "buf" and HOLD_NAME.fullmatch(component.name):
                kind = "hold"
            counts[kind] += 1
        return counts

    # Recipe of one cluster: the netlist's shares at the largest size whose
    # area stays within the cluster's part of the budget
    def recipe(self, counts, budget):
        kinds = [kind for kind, _, _, _ in self.kinds]
        total = sum(counts[kind] for kind in kinds)
        best = None
        for size in range(0, 400):
            numbers = {}
            for kind, _, least, _ in self.kinds:
                numbers[kind] = max(least, round(counts[kind] / total * size))
            area = sum(numbers[kind] * self.masters[master].area for kind, master, _, _ in self.kinds)
            if area > budget:
                break
            best = (numbers, area)
        if best is None:
            raise ReadError(f"the least cluster does not fit a budget of {budget:.2f} um2")
        return best

    def input_count(self, master_name):
        master = self.masters[master_name]
        return sum(1 for pin, (direction, use) in master.pins.items()
                   if direction == "INPUT" and use == "SIGNAL" and pin != "CLK")

    # Free sites: the fill of each row, joined into runs
    def free_runs(self):
        by_row = collections.defaultdict(list)
        for component in self.layout.components:
            if FILL.fullmatch(component.master):
                width = round(self.masters[component.master].width * self.units)
                by_row[component.y].append((component.x, component.x + width))
        orient = {}
        for _, x, y, row_orient, _, _ in self.layout.rows:
            orient[y] = row_orient
        runs = []
        for y, spans in by_row.items():
            spans.sort()
            start, end = spans[0]
            for low, high in spans[1:]:
                if low == end:
                    end = high
                else:
                    runs.append([y, start, end])
                    start, end = low, high
            runs.append([y, start, end])
        height = round(self.masters[TIE_MASTER].height * self.units)
        kept = []
        for y, low, high in runs:
            if any(low < bx1 and high > bx0 and y < by1 and y + height > by0
                   for bx0, by0, bx1, by1 in self.layout.blockages):
                continue
            kept.append([y, low, high, orient.get(y, "N")])
        return kept

    # Clock domains: each flop's clock traced up to its port
    def clock_domains(self):
        driver = {}
        input_net = collections.defaultdict(dict)
        for net, pins in self.layout.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    continue
                component = self.components.get(instance)
                if component is None or component.master not in self.masters:
                    continue
                direction = self.masters[component.master].pins.get(pin, ("INPUT", ""))[0]
                if direction == "OUTPUT":
                    driver[net] = instance
                else:
                    input_net[instance][pin] = net
        ports = {net: port for port, net in self.layout.port_nets.items()}

        def root(net, depth=0):
            gated = False
            while net not in ports:
                instance = driver.get(net)
                if instance is None or depth > 64:
                    return None, gated
                pins = input_net[instance]
                if "CLK" in pins and "GCLK" in self.masters[self.components[instance].master].pins:
                    gated = True
                    net = pins["CLK"]
                elif "A" in pins:
                    net = pins["A"]
                else:
                    return None, gated
                depth += 1
            return ports[net], gated

        leaves = {}
        for net, pins in self.layout.nets.items():
            if not net.startswith("clknet_leaf"):
                continue
            domain, gated = root(net)
            sinks = [(i, p) for i, p in pins if p == "CLK" and i in self.components
                     and kind_of(self.components[i].master) == "flop"]
            if domain is None or not sinks:
                continue
            leaves[net] = (domain, gated, sinks)
        return leaves

    def place(self, runs, target, cells):
        """Places cells (name, master) in the free runs nearest the target."""
        tx, ty = round(target[0] * self.units), round(target[1] * self.units)
        site = 54
        placed = []
        window = 20 * self.units
        near = [run for run in runs if abs(run[0] - ty) <= window and run[1] <= tx + 2 * window and run[2] >= tx - 2 * window]
        for name, master_name in sorted(cells, key=lambda cell: -self.masters[cell[1]].width):
            width = round(self.masters[master_name].width * self.units)
            best = None
            for run in near if any(r[2] - r[1] >= width for r in near) else runs:
                y, low, high, _ = run
                if high - low < width:
                    continue
                x = min(max(tx - width // 2, low), high - width)
                x = low + ((x - low) // site) * site
                distance = abs(x + width // 2 - tx) + abs(y - ty)
                if best is None or distance < best[0]:
                    best = (distance, run, x)
            if best is None:
                raise ReadError(f"no free run holds {name}")
            _, run, x = best
            y, low, high, orient = run
            for pieces in (runs, near):
                if run in pieces:
                    pieces.remove(run)
                    if x > low:
                        pieces.append([y, low, x, orient])
                    if x + width < high:
                        pieces.append([y, x + width, high, orient])
            placed.append((name, master_name, x, y, orient))
        return placed


def grid_targets(plan, synthesized_cells, pitch, radius):
    """Fewest grid candidates that reach every synthesized cell within radius.

    The candidates are the centres of the cells in each square of the grid,
    and each round takes the one that reaches the most cells still open.
    """
    bins = collections.defaultdict(list)
    points = [plan.centre(component) for component in synthesized_cells]
    for x, y in points:
        bins[int(x // pitch), int(y // pitch)].append((x, y))
    candidates = []
    for key in sorted(bins):
        members = bins[key]
        candidates.append((sum(p[0] for p in members) / len(members), sum(p[1] for p in members) / len(members)))
    reached = [{index for index, (x, y) in enumerate(points) if abs(x - cx) + abs(y - cy) <= radius}
               for cx, cy in candidates]
    open_points = set(range(len(points)))
    targets = []
    while open_points:
        best = max(range(len(candidates)), key=lambda i: (len(reached[i] & open_points), -i))
        if not reached[best] & open_points:
            raise ReadError(f"cells out of reach of every candidate at {radius} um")
        targets.append(candidates[best])
        open_points -= reached[best]
    return sorted(targets, key=lambda target: (round(target[1] // pitch), target[0]))


def holds_partitions(layout, masters):
    """A level holds partitions when it places blocks that the cell LEFs don't describe."""
    return any(c.master not in masters and c.status in ("FIXED", "PLACED") for c in layout.components)


def strips(layout, masters, width):
    """Centre lines of the strips and channels of a level that holds partitions.

    Rows of equal runs are joined into bands. A run narrower than the width
    starts a vertical strip, which goes on through every band that covers
    its middle, and wider runs of touching bands make a channel across.
    """
    if not holds_partitions(layout, masters):
        return []
    height = round(masters[TIE_MASTER].height * layout.units)
    by_row = collections.defaultdict(list)
    for _, x, y, _, count, step in layout.rows:
        by_row[y].append((x, x + count * step))
    bands = []
    for y in sorted(by_row):
        runs = sorted(by_row[y])
        if bands and bands[-1][1] == y and bands[-1][2] == runs:
            bands[-1][1] = y + height
        else:
            bands.append([y, y + height, runs])
    narrow = width * layout.units
    lines = []

    # Vertical strips
    columns = []
    for _, _, runs in bands:
        for low, high in runs:
            if high - low > narrow:
                continue
            for column in columns:
                if low < column[1] and high > column[0]:
                    column[0], column[1] = min(column[0], low), max(column[1], high)
                    break
            else:
                columns.append([low, high])
    for low, high in sorted(columns):
        middle = (low + high) / 2
        start = end = None
        seen = False
        for y0, y1, runs in bands + [[None, None, []]]:
            covering = [run for run in runs if run[0] <= middle <= run[1]]
            if covering and start is not None and y0 == end:
                end = y1
                seen = seen or any(run[1] - run[0] <= narrow for run in covering)
                continue
            if start is not None and seen:
                lines.append(("vertical", middle / layout.units, start / layout.units, end / layout.units))
            start, end, seen = (y0, y1, any(run[1] - run[0] <= narrow for run in covering)) if covering else (None, None, False)

    # Channels across
    channels = []
    for y0, y1, runs in bands:
        for low, high in runs:
            if high - low <= narrow:
                continue
            for channel in channels:
                if channel[3] == y0 and low < channel[2] and high > channel[0]:
                    channel[0], channel[2], channel[3] = min(channel[0], low), max(channel[2], high), y1
                    break
            else:
                channels.append([low, y0, high, y1])
    for low, y0, high, y1 in sorted(channels, key=lambda c: (c[1], c[0])):
        lines.append(("across", (y0 + y1) / 2 / layout.units, low / layout.units, high / layout.units))
    return lines


def line_points(line, step=1.0):
    direction, at, low, high = line
    count = max(1, math.ceil((high - low) / step))
    for number in range(count + 1):
        along = low + (high - low) * number / count
        yield (at, along) if direction == "vertical" else (along, at)


def site_targets(lines, cover):
    """Sites on the centre lines, so that every point lies within cover of one."""
    sites = []
    for line in sorted(lines, key=lambda line: line[2] - line[3]):
        # longest first, so that the long strips set the junctions
        points = list(line_points(line))
        for index, (x, y) in enumerate(points):
            if any(abs(x - sx) + abs(y - sy) <= cover for sx, sy in sites):
                continue
            ahead = [p for p in points[index:] if abs(p[0] - x) + abs(p[1] - y) <= cover]
            sites.append(ahead[-1])
    return sites


def worst_site_distance(lines, sites):
    worst = (0.0, None)
    for line in lines:
        for x, y in line_points(line):
            distance = min((abs(x - sx) + abs(y - sy) for sx, sy in sites), default=float("inf"))
            worst = max(worst, (distance, (round(x, 1), round(y, 1))), key=lambda item: item[0])
    return worst


def line_spacing(line, sites, width):
    """Sites on a centre line, in order along it, and the largest gap between two."""
    direction, at, low, high = line
    along = []
    for x, y in sites:
        across, position = (x, y) if direction == "vertical" else (y, x)
        if abs(across - at) <= width / 2 and low - width <= position <= high + width:
            along.append(position)
    along.sort()
    gaps = [b - a for a, b in zip(along, along[1:])]
    return along, max(gaps, default=0.0)


def worst_reach(points, clusters):
    """Largest distance from a cell to the farthest cell of its nearest cluster."""
    worst = 0.0
    for x, y in points:
        nearest = min(max(abs(x - cx) + abs(y - cy) for cx, cy in cells) for cells in clusters)
        worst = max(worst, nearest)
    return worst


def build(plan, logic, targets, arguments):
    """Clusters at the targets, placed, with their ties and clocks."""
    cell_area = sum(plan.masters[c.master].area for c in logic)
    counts = plan.mix(logic)
    # Each cluster's part of the budget: the least cluster, and the rest in
    # proportion to the synthesized cells that lie nearest to it, so that
    # the spares follow the logic that a change would touch
    served = collections.Counter()
    for component in logic:
        if component.name in plan.synthesized:
            x, y = plan.centre(component)
            served[min(range(len(targets)), key=lambda i: abs(x - targets[i][0]) + abs(y - targets[i][1]))] += 1
    least = {kind: least for kind, _, least, _ in plan.kinds}
    least_area = sum(least[kind] * plan.masters[master].area for kind, master, _, _ in plan.kinds)
    total = arguments.share * cell_area - plan.masters[CLOCK_GATE[1]].area * arguments.clock_gates
    spread = total - least_area * len(targets)
    if spread < 0:
        raise ReadError(f"{len(targets)} least clusters take more than {total:.2f} um2")
    recipes = [plan.recipe(counts, least_area + spread * served[i] / sum(served.values()))[0]
               for i in range(len(targets))]

    runs = plan.free_runs()
    leaves = plan.clock_domains()
    flop_leaf = {}
    for net, (domain, gated, sinks) in leaves.items():
        for instance, _ in sinks:
            flop_leaf[instance] = net
    flops = [c for c in logic if c.name in flop_leaf and c.name in plan.synthesized]
    centres = [plan.centre(c) for c in flops]
    middle = (sum(p[0] for p in centres) / len(centres), sum(p[1] for p in centres) / len(centres))
    order = sorted(range(len(targets)), key=lambda i: abs(targets[i][0] - middle[0]) + abs(targets[i][1] - middle[1]))
    gate_clusters = set(order[:arguments.clock_gates])

    clusters = []
    for index, target in enumerate(targets):
        def distance(component):
            x, y = plan.centre(component)
            return abs(x - target[0]) + abs(y - target[1])

        # Clock domains of the 50 synthesized flops nearest the cluster:
        # each that holds a fifth of them gets two spare flops at least.
        # A domain gets no more than two for each of its leaves with a
        # register within 15 um, since a leaf that takes more, or a far
        # one, is slowed enough to move the level's slack.
        nearby = collections.Counter(leaves[flop_leaf[c.name]][0] for c in sorted(flops, key=distance)[:50])
        shares = {domain: count / 50 for domain, count in nearby.items() if count >= 10}
        # A cluster in a channel with no register within 25 um gets no
        # flops, since any clock leaf would need a long branch to reach it
        flop_domains = []
        if min(distance(c) for c in flops) > 25:
            shares = {}
        for domain, share in sorted(shares.items(), key=lambda item: -item[1]):
            close = {flop_leaf[c.name] for c in flops if distance(c) <= 15 and leaves[flop_leaf[c.name]][0] == domain}
            flop_domains += [domain] * min(max(2, round(share * recipes[index]["flop"])), max(2, 2 * len(close)))

        cells = []
        for kind, master, _, _ in plan.kinds:
            for number in range(len(flop_domains) if kind == "flop" else recipes[index][kind]):
                cells.append((spare_name(index, kind, number), master))
        if index in gate_clusters:
            cells.append((spare_name(index, "icg", 0), CLOCK_GATE[1]))
        inputs = []
        for name, master in cells:
            for pin, (direction, use) in sorted(plan.masters[master].pins.items()):
                if direction == "INPUT" and use in ("SIGNAL", "CLOCK") and not (pin == "CLK" and master == KINDS[0][1]):
                    inputs.append((name, pin))
        ties = []
        for number in range(math.ceil(len(inputs) / TIE_FANOUT)):
            ties.append((spare_name(index, "tie", number), inputs[number * TIE_FANOUT:(number + 1) * TIE_FANOUT]))
        placed = plan.place(runs, target, cells + [(name, TIE_MASTER) for name, _ in ties])

        # The 24 leaves that drive the nearest registers of each domain,
        # ungated ones where the domain has one within 15 um, with the
        # distance to the nearest, are the candidates for its spare flops.
        # The layout stage picks one by slack and distance.
        candidates = {}
        for domain in shares:
            in_domain = [c for c in flops if leaves[flop_leaf[c.name]][0] == domain]
            ungated = [c for c in in_domain if not leaves[flop_leaf[c.name]][1]]
            if not ungated or min(distance(c) for c in ungated) > 15:
                ungated = in_domain
            ranked = {}
            for component in sorted(ungated, key=distance):
                leaf = flop_leaf[component.name]
                if leaf not in ranked:
                    ranked[leaf] = round(distance(component), 1)
                if len(ranked) == 24:
                    break
            candidates[domain] = [[leaf, near] for leaf, near in ranked.items()]
        clocks = []
        for number, domain in enumerate(flop_domains):
            clocks.append([spare_name(index, "flop", number), candidates[domain]])
        clusters.append({
            "index": index,
            "serves": served[index],
            "recipe": recipes[index],
            "target": [round(target[0], 3), round(target[1], 3)],
            "domains": flop_domains,
            "clocks": clocks,
            "gated": any(leaves[leaf][1] for _, candidates in clocks for leaf, _ in candidates),
            "cells": [{"name": n, "master": m, "x": x / plan.units, "y": y / plan.units, "orient": o}
                      for n, m, x, y, o in placed],
            "ties": [{"name": n, "loads": [list(load) for load in loads]} for n, loads in ties],
        })

    # Repeater sites along the strips and channels
    lines = strips(plan.layout, plan.masters, plan.rule["strip_width"]) if plan.rule["site_repeaters"] else []
    cover = plan.rule.get("site_cover", 0.0)
    while lines:
        attempt = list(runs)
        sites = []
        for target in site_targets(lines, cover):
            index = len(clusters) + len(sites)
            cells = [(spare_name(index, REPEATER[0], number), REPEATER[1])
                     for number in range(plan.rule["site_repeaters"])]
            ties = [(spare_name(index, "tie", 0), [(name, "A") for name, _ in cells])]
            placed = plan.place(attempt, target, cells + [(ties[0][0], TIE_MASTER)])
            sites.append({
                "index": index,
                "site": True,
                "target": [round(target[0], 3), round(target[1], 3)],
                "cells": [{"name": n, "master": m, "x": x / plan.units, "y": y / plan.units, "orient": o}
                          for n, m, x, y, o in placed],
                "ties": [{"name": n, "loads": [list(load) for load in loads]} for n, loads in ties],
                "clocks": [],
            })
        centres = [site_centre(plan, site) for site in sites]
        worst, _ = worst_site_distance(lines, centres)
        print(f"spare plan: sites every {2 * cover:.0f} um, {len(sites)} sites, farthest point {worst:.1f} um",
              file=sys.stderr)
        if worst <= plan.rule["site_cover"]:
            runs[:] = attempt
            clusters += sites
            break
        cover -= 2
        if cover <= plan.rule["site_cover"] / 2:
            raise ReadError("no set of sites covers the strips")
    return recipes, counts, clusters


def site_centre(plan, cluster):
    points = cell_centres(plan, {"cells": [c for c in cluster["cells"] if c["master"] == REPEATER[1]]})
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def cell_centres(plan, cluster):
    return [(cell["x"] + plan.masters[cell["master"]].width / 2, cell["y"] + plan.masters[cell["master"]].height / 2)
            for cell in cluster["cells"]]


def write_placed(start, path, plan, clusters):
    """The start DEF with the planned cells placed, their ties connected and each
    flop on its nearest candidate leaf, as the layout stage leaves them before
    routing. Fill under the cells stays, so the DEF is for measuring the plan."""
    cells = [cell for cluster in clusters for cell in cluster["cells"]]
    ties = [tie for cluster in clusters for tie in cluster["ties"]]
    clocks = collections.defaultdict(list)
    for cluster in clusters:
        for name, candidates in cluster["clocks"]:
            clocks[candidates[0][0]].append(name)
    with open(start) as stream:
        lines = stream.read().split("\n")
    out = []
    section = None
    for line in lines:
        words = line.split()
        if words[:1] == ["COMPONENTS"] and len(words) == 3:
            line = f"COMPONENTS {int(words[1]) + len(cells)} ;"
        elif words[:1] == ["NETS"] and len(words) == 3:
            line = f"NETS {int(words[1]) + len(ties)} ;"
            section = "nets"
        elif line.startswith("END COMPONENTS"):
            for cell in cells:
                out.append(f"    - {cell['name']} {cell['master']} + FIRM ( {round(cell['x'] * plan.units)} "
                           f"{round(cell['y'] * plan.units)} ) {cell['orient']} ;")
        elif line.startswith("END NETS"):
            for tie in ties:
                loads = " ".join(f"( {name} {pin} )" for name, pin in tie["loads"])
                out.append(f"    - {tie['name']}_net ( {tie['name']} L ) {loads} + USE SIGNAL ;")
            section = None
        elif section == "nets" and words[:1] == ["-"] and words[1] in clocks:
            pins = " ".join(f"( {name} CLK )" for name in clocks.pop(words[1]))
            line = line.replace(f"- {words[1]} ", f"- {words[1]} {pins} ", 1)
        out.append(line)
    if clocks:
        raise ReadError(f"{start}: no clock leaf " + ", ".join(sorted(clocks)))
    with open(path, "w") as stream:
        stream.write("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, whose cells the reach rule covers")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=50.0)
    parser.add_argument("--share", type=float, default=0.03, help="spare area over the level's cell area")
    parser.add_argument("--pitch", type=float, default=20.0, help="grid of the cluster candidates")
    parser.add_argument("--clock-gates", type=int, default=1)
    parser.add_argument("--rule", choices=sorted(RULES), default="1.3",
                        help="release whose spare rule is planned: 1.5 adds the repeaters")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--placed-def", help="also write the start DEF with the planned cells placed and tied")
    arguments = parser.parse_args()

    # Widest cover whose placed clusters reach every synthesized cell
    try:
        plan = Plan(arguments)
        logic = plan.cells()
        synthesized_cells = [c for c in logic if c.name in plan.synthesized]
        points = [plan.centre(c) for c in synthesized_cells]
        radius = arguments.reach
        while radius > arguments.reach / 2:
            targets = grid_targets(plan, synthesized_cells, arguments.pitch, radius)
            recipes, counts, clusters = build(plan, logic, targets, arguments)
            reach = worst_reach(points, [cell_centres(plan, cluster) for cluster in clusters if "site" not in cluster])
            print(f"spare plan: cover {radius} um, {len(clusters)} clusters, reach {reach:.1f} um", file=sys.stderr)
            if reach <= arguments.reach:
                break
            radius -= 2
        else:
            raise ReadError("no cover reaches every cell")
    except ReadError as error:
        print(f"spare plan: {error}", file=sys.stderr)
        return 1
    pitch = arguments.pitch

    cell_area = sum(plan.masters[c.master].area for c in logic)
    spare_area = sum(plan.masters[cell["master"]].area for cluster in clusters for cell in cluster["cells"])
    tie_area = sum(plan.masters[TIE_MASTER].area for cluster in clusters for _ in cluster["ties"])
    summary = {
        "design": plan.layout.design,
        "pitch_um": pitch,
        "cover_um": radius,
        "reach_um": round(reach, 2),
        "cell_area_um2": round(cell_area, 3),
        "spare_area_um2": round(spare_area - tie_area, 3),
        "tie_area_um2": round(tie_area, 3),
        "share": round((spare_area - tie_area) / cell_area, 4),
        "mix": {kind: counts[kind] for kind, _, _, _ in KINDS} | {"icg": counts["icg"], "other": counts["other"]},
        "least_recipe": recipes[min(range(len(recipes)), key=lambda i: clusters[i]["serves"])],
        "clusters": clusters,
    }
    sites = [cluster for cluster in clusters if "site" in cluster]
    if arguments.rule != "1.3":
        lines = strips(plan.layout, plan.masters, plan.rule["strip_width"])
        centres = [site_centre(plan, site) for site in sites]
        site_area = sum(plan.masters[REPEATER[1]].area for site in sites for cell in site["cells"]
                        if cell["master"] == REPEATER[1])
        summary |= {
            "rule": arguments.rule,
            "grid_clusters": len(clusters) - len(sites),
            "sites": len(sites),
            "site_area_um2": round(site_area, 3),
            "site_share": round(site_area / cell_area, 4),
            "farthest_line_point_um": round(worst_site_distance(lines, centres)[0], 2) if lines else None,
            "strips": [{"line": list(line), "sites_along_um": [round(a, 1) for a in along], "largest_gap_um": round(gap, 1)}
                       for line in lines for along, gap in [line_spacing(line, centres, plan.rule["strip_width"])]],
        }
    with open(arguments.json, "w") as stream:
        json.dump(summary, stream, indent=1)

    with open(arguments.tcl, "w") as stream:
        stream.write(f"# Spare cells of {plan.layout.design}, written by scripts/spare_plan.py\n")
        stream.write("set spare_cells {\n")
        for cluster in clusters:
            for cell in cluster["cells"]:
                stream.write(f"  {{{cell['name']} {cell['master']} {round(cell['x'] * plan.units)} "
                             f"{round(cell['y'] * plan.units)} {ODB_ORIENT[cell['orient']]}}}\n")
        stream.write("}\nset spare_ties {\n")
        for cluster in clusters:
            for tie in cluster["ties"]:
                loads = " ".join(f"{name} {pin}" for name, pin in tie["loads"])
                stream.write(f"  {{{tie['name']} {{{loads}}}}}\n")
        stream.write("}\nset spare_clocks {\n")
        for cluster in clusters:
            for name, candidates in cluster["clocks"]:
                listed = " ".join(f"{leaf} {near}" for leaf, near in candidates)
                stream.write(f"  {{{name} {{{listed}}}}}\n")
        stream.write("}\n")

    if arguments.placed_def:
        try:
            write_placed(arguments.def_file, arguments.placed_def, plan, clusters)
        except ReadError as error:
            print(f"spare plan: {error}", file=sys.stderr)
            return 1

    grid = [cluster for cluster in clusters if "site" not in cluster]
    print(f"spare plan: {plan.layout.design}, cover {radius} um, {len(grid)} clusters reaching every "
          f"synthesized cell within {reach:.1f} um, {spare_area - tie_area:.2f} um2 of spares "
          f"({summary['share'] * 100:.2f}% of {cell_area:.1f}) and {tie_area:.2f} um2 of ties; clusters of "
          f"{min(len(c['cells']) for c in grid)} to {max(len(c['cells']) for c in grid)} cells")
    if sites:
        print(f"spare plan: {len(sites)} repeater sites of {plan.rule['site_repeaters']} {REPEATER[1]} on "
              f"{len(summary['strips'])} strips and channels, {summary['site_area_um2']:.2f} um2 "
              f"({summary['site_share'] * 100:.2f}%), no point of a line farther than "
              f"{summary['farthest_line_point_um']:.1f} um from one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
