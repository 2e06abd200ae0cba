#!/usr/bin/env python3
"""Table of hold cells by launch and capture group, and for a partition the
delay that each kind of path needed and the cells that sharing would save."""

import argparse
import collections
import csv
import statistics
import sys

CLASSES = ["sram_data", "sram_address", "sram_enable", "port_inputs", "register", "output_ports", "other"]
DETAIL_COLUMNS = ["path_class", "hold_cells", "hold_delay_ps", "required_ps", "hold_time_ps", "uncertainty_ps",
                  "capture_clock_ps", "launch_clock_ps", "launch_delay_ps", "capture_clock_pin",
                  "launch_clock_pin", "launch_net", "chain"]


def fail(message):
    sys.exit(f"hold paths: FAIL: {message}")


def read_ends(path, detail):
    with open(path) as file:
        reader = csv.DictReader(file)
        if reader.fieldnames is None or "cells" not in reader.fieldnames:
            fail(f"{path} has no table")
        missing = [c for c in DETAIL_COLUMNS if detail and c not in reader.fieldnames]
        if missing:
            fail(f"{path} lacks the columns {', '.join(missing)}")
        rows = list(reader)
    if not rows:
        fail(f"{path} holds no end")
    return rows


def read_arrivals(path):
    arrivals = {}
    with open(path) as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != ["pin", "clock", "group", "arrival_ps"]:
            fail(f"{path} has no arrival table")
        for row in reader:
            arrivals[row["pin"]] = float(row["arrival_ps"])
    if not arrivals:
        fail(f"{path} holds no sink")
    return arrivals


def spread(values):
    if not values:
        return f"{'n/a':>22}"
    return f"{statistics.mean(values):+7.1f} [{min(values):+6.1f},{max(values):+6.1f}]"


def group_table(label, rows):
    groups = collections.defaultdict(lambda: [0, 0])
    for row in rows:
        key = (row["launch_group"], row["capture_group"])
        groups[key][0] += int(row["cells"])
        groups[key][1] += 1
    total = sum(cells for cells, _ in groups.values())
    lines = [f"{label}: {total} hold cells on {sum(e for _, e in groups.values())} ends",
             f"  {'launch':14} {'capture':14} {'cells':>6} {'ends':>5}"]
    for (launch, capture), (cells, ends) in sorted(groups.items(), key=lambda item: -item[1][0]):
        lines.append(f"  {launch:14} {capture:14} {cells:6d} {ends:5d}")
    return lines


def tree_error(row, estimate, routed):
    """Routed less estimated clock arrival, capture pin against launch pin."""
    errors = []
    for column in ("capture_clock_pin", "launch_clock_pin"):
        pin = row[column]
        if not pin:
            return None
        if pin not in estimate or pin not in routed:
            fail(f"no clock arrival of {pin} in the tree's error tables")
        errors.append(routed[pin] - estimate[pin])
    return errors[0] - errors[1]


def detail_tables(label, rows, estimate, routed):
    timed = [row for row in rows if row["required_ps"]]
    if not timed:
        fail(f"{label}: no timed end")
    for row in rows:
        if row["path_class"] not in CLASSES:
            fail(f"{label}: unknown path class {row['path_class']} at {row['end']}")

    lines = [f"{label}: hold cells by path class and launch",
             f"  {'class':14} {'launch':14} {'cells':>6} {'ends':>5}"]
    by_launch = collections.defaultdict(lambda: [0, 0])
    for row in rows:
        by_launch[(row["path_class"], row["launch_group"])][0] += int(row["cells"])
        by_launch[(row["path_class"], row["launch_group"])][1] += 1
    for (kind, launch), (cells, ends) in sorted(by_launch.items(),
                                                key=lambda item: (CLASSES.index(item[0][0]), -item[1][0])):
        lines.append(f"  {kind:14} {launch:14} {cells:6d} {ends:5d}")

    # Terms of the check per class, mean [min, max] over the ends, in ps
    terms = [("required", lambda r: float(r["required_ps"])),
             ("hold time", lambda r: float(r["hold_time_ps"])),
             ("uncertainty-CRPR", lambda r: float(r["uncertainty_ps"])),
             ("capture-launch", lambda r: float(r["capture_clock_ps"]) - float(r["launch_clock_ps"])),
             ("launch delay", lambda r: float(r["launch_delay_ps"])),
             ("hold cells", lambda r: float(r["hold_delay_ps"])),
             ("slack", lambda r: float(r["slack_ps"])),
             ("tree error", lambda r: tree_error(r, estimate, routed))]
    lines.append(f"{label}: terms of the hold check per end, mean [min, max] in ps")
    for kind in CLASSES:
        members = [row for row in timed if row["path_class"] == kind]
        if not members:
            continue
        cells = sum(int(row["cells"]) for row in rows if row["path_class"] == kind)
        met = sum(1 for row in members if float(row["required_ps"]) <= 0)
        lines.append(f"  {kind}: {cells} cells, {len(members)} ends, {met} of them met without hold cells")
        for name, value in terms:
            values = [v for v in (value(row) for row in members) if v is not None]
            lines.append(f"    {name:16} {spread(values)}")

    # Launches whose net fans out to several ends, each with a chain of its
    # own: one chain ahead of the fanout as long as the shortest of them,
    # and the rest after it
    lines.append(f"{label}: launch nets that fan out to several chained ends")
    lines.append(f"  {'class':14} {'nets':>5} {'ends':>5} {'cells':>6} {'saved':>6}")
    for kind in CLASSES:
        nets = collections.defaultdict(list)
        for row in rows:
            if row["path_class"] == kind and row["chain"]:
                nets[row["launch"]].append(set(row["chain"].split()))
        shared = {net: chains for net, chains in nets.items() if len(chains) > 1}
        if not nets:
            continue
        ends = sum(len(chains) for chains in shared.values())
        cells = 0
        saved = 0
        for chains in shared.values():
            distinct = len(set().union(*chains))
            after = sum(len(c) for c in chains) - (len(chains) - 1) * min(len(c) for c in chains)
            cells += distinct
            saved += max(0, distinct - after)
        lines.append(f"  {kind:14} {len(shared):5d} {ends:5d} {cells:6d} {saved:6d}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", nargs="+", help="LABEL=CSV from hold_paths.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--detail", action="store_true", help="a partition's path classes and check terms")
    parser.add_argument("--clock-error", nargs=2, metavar=("ESTIMATE", "ROUTED"),
                        help="clock arrivals of the tree stage and the routed layout, same corner")
    args = parser.parse_args()
    if args.detail and not args.clock_error:
        fail("--detail needs --clock-error")

    lines = []
    for item in args.table:
        label, _, path = item.partition("=")
        rows = read_ends(path, args.detail)
        lines += group_table(label, rows)
        if args.detail:
            lines += detail_tables(label, rows, read_arrivals(args.clock_error[0]), read_arrivals(args.clock_error[1]))
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
