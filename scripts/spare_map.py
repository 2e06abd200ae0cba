#!/usr/bin/env python3
"""Spare clusters of a final layout: the reach and area rules, and the map."""

import argparse
import collections
import csv
import re
import sys

from layout_read import ReadError, netlist_instances, read_def, read_lefs
from spare_plan import (CLOCK_GATE, PHYSICAL, REPEATER, RULES, SPARE_NAME, holds_partitions, kind_of,
                        line_spacing, strips, worst_site_distance)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, whose cells the reach rule covers")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=50.0)
    parser.add_argument("--least-share", type=float, default=0.02)
    parser.add_argument("--most-share", type=float, default=0.04)
    parser.add_argument("--base-area", type=float, help="the level's cell area without spares, um2 (default: measured)")
    parser.add_argument("--used", action="store_true", help="a layout after an ECO: report what is used, judge nothing")
    parser.add_argument("--map", required=True, help="CSV of every cluster")
    parser.add_argument("--rule", choices=sorted(RULES), default="1.3",
                        help="release whose spare rule is measured: 1.5 adds the repeaters")
    arguments = parser.parse_args()
    rule = RULES[arguments.rule]
    least_counts = {kind: least for kind, _, least, _ in rule["kinds"]}

    try:
        masters = read_lefs(arguments.lef)
        layout = read_def(arguments.def_file, nets=True)
        synthesized = netlist_instances(arguments.netlist)
    except (ReadError, OSError) as error:
        print(f"spare map: {error}", file=sys.stderr)
        return 1
    units = layout.units

    # Cells by cluster
    clusters = collections.defaultdict(list)
    logic = []
    for component in layout.components:
        master = masters.get(component.master)
        if master is None or not master.is_core or PHYSICAL.fullmatch(component.master):
            continue
        match = SPARE_NAME.fullmatch(component.name)
        if match:
            clusters[int(match.group(1))].append(component)
        elif component.name.startswith("spare_"):
            print(f"spare map: {component.name} does not follow the naming rule", file=sys.stderr)
            return 1
        else:
            logic.append(component)

    def centre(component):
        master = masters[component.master]
        return (component.x / units + master.width / 2, component.y / units + master.height / 2)

    # Connections: drivers of every net, and what each spare pin is on
    pin_net = {}
    drivers = {}
    loads = collections.Counter()
    by_name = {component.name: component for component in layout.components}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            pin_net[instance, pin] = net
            component = by_name.get(instance)
            if component is None or component.master not in masters:
                continue
            direction = masters[component.master].pins.get(pin, ("INPUT", ""))[0]
            if direction == "OUTPUT":
                drivers[net] = component
            else:
                loads[net] += 1

    flop_points = [centre(c) for c in logic if c.name in synthesized and kind_of(c.master) == "flop"]
    failures = []
    rows = []
    complete = {}
    sites = []
    for index in sorted(clusters):
        cells = clusters[index]
        counts = collections.Counter()
        free = collections.Counter()
        for component in cells:
            kind = kind_of(component.master)
            if rule["site_repeaters"]:
                kind = SPARE_NAME.fullmatch(component.name).group(2)
            counts[kind] += 1
            tied = True
            master = masters[component.master]
            for pin, (direction, use) in master.pins.items():
                if use not in ("SIGNAL", "CLOCK"):
                    continue
                net = pin_net.get((component.name, pin))
                if direction == "OUTPUT":
                    if kind != "tie" and net is not None and loads[net] > 0:
                        tied = False
                elif pin == "CLK" and kind == "flop":
                    if net is None or not net.startswith("clknet_"):
                        tied = False
                        if not arguments.used:
                            failures.append(f"{component.name}/CLK is on {net}, not on a clock leaf")
                else:
                    driver = drivers.get(net)
                    if driver is None or kind_of(driver.master) != "tie" or not SPARE_NAME.fullmatch(driver.name):
                        tied = False
                        if not arguments.used:
                            failures.append(f"{component.name}/{pin} is not tied by a spare tie cell")
            if tied and kind != "tie":
                free[kind] += 1
        points = [centre(component) for component in cells]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        # A cluster with no register within 25 um holds no flops. A repeater
        # site holds repeaters and their tie alone.
        near_flop = any(abs(fx - x) + abs(fy - y) <= 25 for fx, fy in flop_points)
        site = rule["site_repeaters"] > 0 and set(counts) <= {REPEATER[0], "tie"}
        missing = [kind for kind, least in least_counts.items()
                   if free[kind] < least and (kind != "flop" or near_flop) and not site]
        complete[index] = not missing and not site
        if missing and not arguments.used:
            failures.append(f"cluster {index} lacks " + ", ".join(missing))
        if site and free[REPEATER[0]] < rule["site_repeaters"] and not arguments.used:
            failures.append(f"repeater site {index} holds {free[REPEATER[0]]} free repeaters, "
                            f"not {rule['site_repeaters']}")
        area = sum(masters[c.master].area for c in cells if kind_of(c.master) != "tie")
        row = {"cluster": index, "x_um": round(x, 2), "y_um": round(y, 2), "area_um2": round(area, 3)}
        if rule["site_repeaters"]:
            row["site"] = int(site)
            repeaters = [centre(c) for c in cells if SPARE_NAME.fullmatch(c.name).group(2) == REPEATER[0]]
            if free[REPEATER[0]] >= rule["site_repeaters"]:
                sites.append((sum(p[0] for p in repeaters) / len(repeaters),
                              sum(p[1] for p in repeaters) / len(repeaters)))
        for kind in list(least_counts) + ["icg", "tie"]:
            row[kind] = counts[kind]
            if kind != "tie":
                row[f"{kind}_free"] = free[kind]
        rows.append(row)

    if not clusters:
        failures.append("no spare cluster")

    # Reach of every synthesized cell
    spread = {index: [centre(component) for component in clusters[index]] for index in clusters if complete[index]}
    worst = 0.0
    worst_cell = None
    sole = collections.Counter()
    for component in logic:
        if component.name not in synthesized:
            continue
        x, y = centre(component)
        distances = {index: max(abs(x - cx) + abs(y - cy) for cx, cy in points) for index, points in spread.items()}
        nearest = min(distances.values(), default=float("inf"))
        if nearest > worst:
            worst, worst_cell = nearest, component.name
        within = [index for index, distance in distances.items() if distance <= arguments.reach]
        if len(within) == 1:
            sole[within[0]] += 1
    for row in rows:
        row["sole_reach"] = sole[row["cluster"]]
    if worst > arguments.reach and not arguments.used:
        failures.append(f"{worst_cell} lies {worst:.1f} um from the nearest complete cluster")

    # Area against the level's cells
    base_area = arguments.base_area or sum(masters[c.master].area for c in logic)
    spare_area = sum(row["area_um2"] for row in rows)
    tie_area = sum(masters[c.master].area for cells in clusters.values() for c in cells if kind_of(c.master) == "tie")
    share = spare_area / base_area
    if not arguments.least_share <= share <= arguments.most_share and not arguments.used:
        failures.append(f"spares take {share * 100:.2f}% of the cell area")
    gates = sum(row["icg"] for row in rows)
    if gates < 1 and not arguments.used:
        failures.append("no spare clock gate")

    # Repeater sites along the strips and channels of a level with partitions
    lines = strips(layout, masters, rule["strip_width"]) if rule["site_repeaters"] else []
    spacing = []
    if rule["site_repeaters"] and holds_partitions(layout, masters) and not lines:
        failures.append("the level holds partitions, but no strip or channel was found in its rows")
    if lines:
        farthest, point = worst_site_distance(lines, sites)
        if farthest > rule["site_cover"] and not arguments.used:
            failures.append(f"strip point {point} lies {farthest:.1f} um from the nearest site of "
                            f"{rule['site_repeaters']} free repeaters")
        for line in lines:
            along, gap = line_spacing(line, sites, rule["strip_width"])
            spacing.append(f"{line[0]} {line[1]:.1f} from {line[2]:.1f} to {line[3]:.1f} um: "
                           f"{len(along)} sites, largest gap {gap:.1f} um")

    with open(arguments.map, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]) if rows else ["cluster"])
        writer.writeheader()
        writer.writerows(rows)

    used = sum(row[kind] - row[f"{kind}_free"] for row in rows for kind in list(least_counts) + ["icg"])
    print(f"spare map: {layout.design}, {len(clusters)} clusters, {spare_area:.2f} um2 of spares "
          f"({share * 100:.2f}% of {base_area:.1f}) and {tie_area:.2f} um2 of ties, {gates} clock gates, "
          f"worst reach {worst:.1f} um ({worst_cell}), {used} spares in use")
    if lines:
        print(f"spare map: {len(sites)} sites of {rule['site_repeaters']} free repeaters, every point of "
              f"{len(lines)} strips and channels within {farthest:.1f} um of one")
        for text in spacing:
            print(f"spare map: strip {text}")
    for failure in failures[:20]:
        print(f"spare map: FAIL {failure}")
    if failures:
        print(f"spare map: FAIL, {len(failures)} findings")
        return 1
    print("spare map: PASS" if not arguments.used else "spare map: written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
