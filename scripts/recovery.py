#!/usr/bin/env python3
"""Cells of a partition with setup slack to spare, and what they could give back in power."""

import argparse
import collections
import csv
import gzip
import json
import os
import re
import sys
import tomllib


class RecoveryError(Exception):
    pass


# Groups that are counted, from the power split's parts
GROUPS = [
    ("logic", "Logic", {"combinational"}),
    ("repeater", "Repeaters", {"repeater"}),
    ("hold", "Hold cells", {"hold"}),
    ("port_buffer", "Port buffers", {"port_buffer"}),
    ("register", "Registers", {"register"}),
]
GROUP_OF = {part: key for key, _, parts in GROUPS for part in parts}

MASTER = re.compile(r"(?P<function>\w+?)(?P<drive>x(?:p\d+|\d+(?:p\d+)?)[A-Za-z]*)_ASAP7_75t_(?P<vt>L|SL|R)")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def need(path):
    if not os.path.isfile(path):
        raise RecoveryError(f"missing file {path}")
    return path


def drive_value(drive):
    number = re.match(r"x(p?\d+(?:p\d+)?)", drive)[1]
    return float(number.replace("p", "0.", 1) if number.startswith("p") else number.replace("p", "."))


def read_liberty(paths):
    """Cell name to (area, leakage) from the typical corner's libraries."""
    views = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        group = None
        with opener(need(path), "rt") as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
                if match:
                    name = match[1]
                    views[name] = {"area": None, "leakage": []}
                elif name is None:
                    continue
                elif text.startswith("leakage_power ()"):
                    group = {"when": False, "value": None}
                elif group is not None:
                    # The leakage without a state condition is the cell's average
                    if text.startswith("when :"):
                        group["when"] = True
                    elif text.startswith("value :"):
                        group["value"] = float(text.split(":")[1].strip(" ;"))
                    elif text.startswith("}"):
                        if not group["when"] and group["value"] is not None:
                            views[name]["leakage"].append(group["value"])
                        group = None
                elif text.startswith("area :"):
                    views[name]["area"] = float(text.split(":")[1].strip(" ;"))
    if not views:
        raise RecoveryError("no cells in the libraries")
    for name, view in views.items():
        if view["area"] is None or not view["leakage"]:
            raise RecoveryError(f"no area or leakage of {name} in the libraries")
    return {name: (view["area"], max(view["leakage"])) for name, view in views.items()}


def read_slack(path):
    slack = {}
    worst = None
    with open(need(path), newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != ["instance", "master", "slack_ps"]:
            raise RecoveryError(f"{path}:1: columns {header}, expected instance, master, slack_ps")
        for number, row in enumerate(reader, 2):
            if len(row) != 3:
                raise RecoveryError(f"{path}:{number}: {len(row)} fields, expected 3: {','.join(row)[:80]}")
            try:
                value = None if row[2] == "untimed" else float(row[2])
            except ValueError:
                raise RecoveryError(f"{path}:{number}: unreadable slack: {','.join(row)[:80]}") from None
            if row[0] == "#worst":
                worst = value
                continue
            slack[row[0]] = (row[1], value)
    if worst is None or not slack:
        raise RecoveryError(f"{path}: no worst slack or no cells")
    return worst, slack


def read_instances(path):
    rows = []
    columns = ["instance", "master", "part", "internal_w", "switching_w", "leakage_w", "total_w"]
    with open(need(path), newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != columns:
            raise RecoveryError(f"{path}:1: columns {header}, expected {columns}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise RecoveryError(f"{path}:{number}: {len(row)} fields, expected {len(columns)}")
            try:
                rows.append((row[0], row[1], row[2], *(float(value) * 1e3 for value in row[3:])))
            except ValueError:
                raise RecoveryError(f"{path}:{number}: unreadable power: {','.join(row)[:80]}") from None
    if not rows:
        raise RecoveryError(f"{path}: no instances")
    return rows


def setup_goal(path):
    with open(need(path), "rb") as stream:
        goals = tomllib.load(stream).get("goal", [])
    for goal in goals:
        if goal.get("figure") == "setup_slack_func_SS_ns" and isinstance(goal.get("min"), (int, float)):
            return goal["min"] * 1e3
    raise RecoveryError(f"{path}: no setup_slack_func_SS_ns goal")


SMALLER = {}


def smaller(master, views):
    """The next smaller drive of the same function and threshold voltage."""
    if master in SMALLER:
        return SMALLER[master]
    match = MASTER.fullmatch(master)
    value = drive_value(match["drive"])
    best = None
    for name in views:
        other = MASTER.fullmatch(name)
        if not other or other["function"] != match["function"] or other["vt"] != match["vt"]:
            continue
        other_value = drive_value(other["drive"])
        if other_value < value and (best is None or other_value > best[0]):
            best = (other_value, name)
    SMALLER[master] = best[1] if best else None
    return SMALLER[master]


def analyse(arguments):
    report_path = os.path.join(arguments.run, "report.json")
    with open(need(report_path)) as stream:
        figures = json.load(stream).get("figures", {})
    for figure in ("power_mw", "setup_slack_func_SS_ns"):
        if not isinstance(figures.get(figure), (int, float)):
            raise RecoveryError(f"{report_path}: no figure {figure}")
    power = figures["power_mw"]
    target = power * arguments.target_pct / 100
    margin = setup_goal(arguments.goals)
    worst, slack = read_slack(arguments.slack)
    instances = read_instances(arguments.instances)
    views = read_liberty(arguments.liberty)

    # Every counted cell must have its slack and its views
    cells = []
    for name, master, part, internal, switching, leakage, total in instances:
        if part not in GROUP_OF:
            continue
        if name not in slack:
            raise RecoveryError(f"no slack for {name} ({master})")
        if slack[name][0] != master:
            raise RecoveryError(f"{name} is {master} in the power table, {slack[name][0]} in the timing session")
        match = MASTER.fullmatch(master)
        if not match or master not in views:
            raise RecoveryError(f"no drive, threshold voltage or typical view of {master}")
        cells.append({"name": name, "master": master, "group": GROUP_OF[part], "vt": VT_NAMES[match["vt"]],
                      "drive": match["drive"], "slack": slack[name][1], "internal": internal,
                      "leakage": leakage, "total": total})

    # Estimates: a smaller drive scales the cell's own internal power by
    # area and its leakage by the typical view; a swap to LVT scales
    # leakage alone. The output net's switching power stays, and the
    # smaller input pin's share of the driver's net is left out.
    for cell in cells:
        area, leakage = views[cell["master"]]
        down = smaller(cell["master"], views)
        cell["downsize"] = None
        if down:
            down_area, down_leakage = views[down]
            cell["downsize"] = (cell["internal"] * (1 - down_area / area)
                                + (cell["leakage"] * (1 - down_leakage / leakage) if leakage else 0.0))
        cell["swap"] = None
        if cell["vt"] == "SLVT":
            twin = cell["master"][:-len("_SL")] + "_L"
            if twin not in views:
                raise RecoveryError(f"no LVT twin of {cell['master']}")
            cell["swap"] = cell["leakage"] * (1 - views[twin][1] / leakage) if leakage else 0.0

    rows = []
    lines = [f"{arguments.name}: power_mw {power:.3f}, {arguments.target_pct:g}% of it {target:.3f} mW",
             f"Setup at SS: this session {worst:.1f} ps, sign-off {figures['setup_slack_func_SS_ns'] * 1e3:.1f} ps, "
             f"goal {margin:.1f} ps", ""]
    for step in arguments.steps:
        floor = margin + step
        lines.append(f"Slack through the cell at least {floor:.1f} ps ({step:g} ps above the goal)")
        lines.append(f"{'Group':<13} {'cells':>6} {'power':>7} {'cand.':>6} {'LVT':>5} {'SLVT':>5} "
                     f"{'cand. mW':>8} {'downsize':>8} {'to LVT':>7}  drives")
        for key, label, _ in GROUPS:
            group = [cell for cell in cells if cell["group"] == key]
            candidates = [cell for cell in group if cell["slack"] is not None and cell["slack"] >= floor]
            by_vt = collections.Counter(cell["vt"] for cell in candidates)
            by_drive = collections.Counter(cell["drive"] for cell in candidates)
            total = sum(cell["total"] for cell in candidates)
            downsize = sum(cell["downsize"] or 0.0 for cell in candidates)
            swap = sum(cell["swap"] or 0.0 for cell in candidates)
            drives = ", ".join(f"{drive} {count}" for drive, count in
                               sorted(by_drive.items(), key=lambda item: drive_value(item[0])))
            lines.append(f"{label:<13} {len(group):>6} {sum(cell['total'] for cell in group):>7.3f} "
                         f"{len(candidates):>6} {by_vt['LVT']:>5} {by_vt['SLVT']:>5} {total:>8.3f} {downsize:>8.4f} "
                         f"{swap:>7.4f}  {drives}")
            for vt in ("LVT", "SLVT"):
                for drive in sorted({cell["drive"] for cell in candidates}, key=drive_value):
                    chosen = [cell for cell in candidates if cell["vt"] == vt and cell["drive"] == drive]
                    if chosen:
                        rows.append([step, floor, key, vt, drive, len(chosen),
                                     f"{sum(cell['total'] for cell in chosen):.5f}",
                                     f"{sum(cell['downsize'] or 0.0 for cell in chosen):.5f}",
                                     f"{sum(cell['swap'] or 0.0 for cell in chosen):.5f}"])
        lines.append("")
    untimed = collections.Counter(cell["group"] for cell in cells if cell["slack"] is None)
    lines.append("Untimed cells, left out: " + (", ".join(f"{key} {count}" for key, count in sorted(untimed.items()))
                                                 or "none"))
    everything = sum(cell["total"] for cell in cells)
    lines.append(f"All counted groups together draw {everything:.3f} mW, "
                 f"{100 * everything / power:.2f}% of power_mw, against the {target:.3f} mW asked for")

    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out + ".new", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["step_ps", "slack_floor_ps", "group", "vt", "drive", "cells", "power_mw",
                         "downsize_saving_mw", "lvt_saving_mw"])
        writer.writerows(rows)
    text = "\n".join(lines) + "\n"
    with open(arguments.out[:-len(".csv")] + ".txt" if arguments.out.endswith(".csv") else arguments.out + ".txt", "w") as stream:
        stream.write(text)
    os.replace(arguments.out + ".new", arguments.out)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="Count cells with setup slack to spare and estimate their power.")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--instances", required=True, help="per-instance table of the power split")
    parser.add_argument("--slack", required=True, help="slack through each cell from the timing session")
    parser.add_argument("--goals", required=True, help="the level's sign-off goals with its setup slack goal")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical corner libraries")
    parser.add_argument("--steps", nargs="+", type=float, default=[30.0, 60.0], help="ps above the goal")
    parser.add_argument("--target-pct", type=float, default=3.0)
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True, help="CSV of counts and estimates")
    arguments = parser.parse_args()
    try:
        analyse(arguments)
    except (RecoveryError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"recovery: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
