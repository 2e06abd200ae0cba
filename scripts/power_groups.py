#!/usr/bin/env python3
"""Power of a partition's sign-off run split by cell group."""

import argparse
import collections
import csv
import glob
import hashlib
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_classes  # noqa: E402


class PowerError(Exception):
    pass


# Parts of the split, in the order printed
PARTS = [
    ("macro_clock", "SRAM macros, clock pin (Liberty)"),
    ("macro_pins", "SRAM macros, other pins and leakage (Liberty)"),
    ("macro_estimate", "SRAM macros, per-macro estimate"),
    ("clock_tree", "Clock-tree buffers"),
    ("clock_gate", "Clock gates"),
    ("clock_sram", "SRAM clock buffers"),
    ("clock_delay", "Clock delay buffers"),
    ("register", "Registers"),
    ("combinational", "Combinational logic"),
    ("hold", "Hold cells"),
    ("port_buffer", "Port buffers"),
    ("repeater", "Repeaters"),
    ("spare", "Spare cells"),
    ("tie", "Tie cells"),
    ("physical", "Taps and fillers"),
    ("partition", "Partitions"),
]
LABELS = dict(PARTS)

# Part of each class of the cell count; logic goes by master
CLASS_PART = {
    "partition": "partition",
    "sram": "macro",
    "logic": None,
    "eco1_gate": "combinational",
    "eco1_register": "register",
    "tap": "physical",
    "filler": "physical",
    "port_buffer": "port_buffer",
    "spare": "spare",
    "tie": "tie",
    "load_slew": "repeater",
    "max_length": "repeater",
    "rebuffer": "repeater",
    "wire_repeater": "repeater",
    "clock_tree": "clock_tree",
    "clock_sram": "clock_sram",
    "clock_root_delay": "clock_delay",
    "clock_follow": "clock_delay",
    "clock_leaf_delay": "clock_delay",
    "hold": "hold",
    "port_hold": "hold",
    "eco_port_hold": "hold",
    "eco_net_hold": "hold",
    "eco_func_hold": "hold",
    "eco_shift_hold": "hold",
    "eco1_func_hold": "hold",
    "eco1_shift_hold": "hold",
}

REGISTER = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)\w*")
CLOCK_GATE = re.compile(r"ICG\w*")

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Sums agree with the run's figures to within a microwatt
TOLERANCE_MW = 0.001


def need(path):
    if not os.path.isfile(path):
        raise PowerError(f"missing file {path}")
    return path


def read_report(path):
    with open(need(path)) as stream:
        report = json.load(stream)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise PowerError(f"{path}: no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise PowerError(f"{path}: no figure {', '.join(missing)}")
    return report


def read_instances(path):
    rows = {}
    with open(need(path), newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise PowerError(f"{path}:1: columns {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise PowerError(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}: {' '.join(row)[:80]}")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                raise PowerError(f"{path}:{number}: unreadable power: {' '.join(row)[:80]}") from None
            if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * abs(total):
                raise PowerError(f"{path}:{number}: parts do not add up to the total: {' '.join(row)[:80]}")
            if row[0] in rows:
                raise PowerError(f"{path}:{number}: instance {row[0]} listed twice")
            rows[row[0]] = (row[1], internal, switching, leakage, total)
    if not rows:
        raise PowerError(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    """Pin name to (transitions per second, fraction of time high)."""
    activity = {}
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.fullmatch(line.rstrip("\n"))
            if not match:
                raise PowerError(f"{path}:{number}: unreadable activity: {line.strip()[:80]}")
            try:
                activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
            except ValueError:
                raise PowerError(f"{path}:{number}: unreadable activity: {line.strip()[:80]}") from None
    if not activity:
        raise PowerError(f"{path}: no pin activity")
    return activity


def clock_energy(path):
    """Macro name and its clock pin's energy per rise and fall, in joules."""
    with open(need(path)) as stream:
        text = stream.read()
    library = re.search(r"^library\s*\(\s*(\w+)\s*\)", text, re.M)
    voltage = re.search(r'voltage_unit\s*:\s*"1(m?)V"', text)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)", text)
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not (library and voltage and capacitance and pin):
        raise PowerError(f"{path}: no library name, units or clk pin")
    unit = {"pf": 1e-12, "ff": 1e-15}[capacitance[1]] * (1e-3 if voltage[1] else 1.0) ** 2
    energy = {}
    for edge in ("rise", "fall"):
        table = re.search(edge + r"_power\s*\(\s*\w+\s*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", pin[1])
        if not table:
            raise PowerError(f"{path}: no clk {edge}_power table")
        values = {float(value) for value in table[1].split(",")}
        if len(values) != 1:
            raise PowerError(f"{path}: clk {edge} energy depends on the slew ({table[1]})")
        energy[edge] = values.pop() * unit
    return library[1], energy


def macro_estimates(path):
    with open(need(path), "rb") as stream:
        limits = tomllib.load(stream)
    estimates = limits.get("power", {}).get("macro_mw")
    if not isinstance(estimates, dict) or not estimates:
        raise PowerError(f"{path}: no [power] macro_mw")
    return estimates


def layout_sum(report, def_path):
    inputs = report.get("inputs", {})
    key = os.path.normpath(def_path)
    if key not in inputs:
        raise PowerError(f"the sign-off run did not read {def_path}")
    with open(need(def_path), "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    if digest != inputs[key]:
        raise PowerError(f"{def_path} has changed since the sign-off run read it")


def part_of(key, master):
    if key not in CLASS_PART:
        raise PowerError(f"class {key} has no power group")
    part = CLASS_PART[key]
    if part is None:
        if CLOCK_GATE.fullmatch(master):
            return "clock_gate"
        if REGISTER.fullmatch(master):
            return "register"
        return "combinational"
    return part


def classify(components, netlist):
    """Part of every component, through the cell count's own classes."""
    missing = [key for key, *_ in cell_classes.CLASSES if key not in CLASS_PART]
    if missing:
        raise PowerError(f"classes without a power group: {', '.join(missing)}")
    parts = {}
    for name, master in components:
        single = {name: netlist[name]} if name in netlist else {}
        counts, _, unclassified, ambiguous, *_ = cell_classes.classify([(name, master)], single)
        if unclassified or ambiguous or len(counts) != 1:
            raise PowerError(f"instance {name} ({master}) has no single class")
        parts[name] = part_of(next(iter(counts)), master)
    return parts


def split(arguments):
    run = arguments.run
    report = read_report(os.path.join(run, "report.json"))
    figures = report["figures"]
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    estimates = macro_estimates(arguments.limits)
    views = sorted(glob.glob(os.path.join(run, "power", "macro*.lib")))
    if not views:
        raise PowerError(f"no Liberty view of a macro in {os.path.join(run, 'power')}")
    energies = dict(clock_energy(path) for path in views)
    layout_sum(report, arguments.def_file)

    design, declared, components = cell_classes.read_def(arguments.def_file)
    if design != arguments.level:
        raise PowerError(f"{arguments.def_file}: design {design}, expected {arguments.level}")
    netlist = cell_classes.read_netlist(arguments.netlist, arguments.level)
    placed = {name: master for name, master in components}
    if len(placed) != declared:
        raise PowerError(f"{arguments.def_file}: COMPONENTS gives {declared}, the section holds {len(placed)}")
    only_power = sorted(set(instances) - set(placed))
    only_layout = sorted(set(placed) - set(instances))
    if only_power or only_layout:
        raise PowerError(f"instances and layout differ: {len(only_power)} only in the power table "
                         f"({', '.join(only_power[:3])}), {len(only_layout)} only in the layout ({', '.join(only_layout[:3])})")
    changed = [name for name in placed if placed[name] != instances[name][0]]
    if changed:
        raise PowerError(f"{len(changed)} instances on another master in the power table, {changed[0]}")
    parts = classify(components, netlist)

    # Standard cells and the macros' Liberty power
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    macros = []
    for name, (master, internal, switching, leakage, total) in instances.items():
        part = parts[name]
        if part == "macro":
            macros.append((name, master, internal, switching, leakage, total))
            continue
        row = sums[part]
        row[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            row[index] += value * 1e3

    # Macros: clock pin energy at every edge that reaches the pin, the rest of
    # their Liberty power, and the specification's estimate on top
    macro_rows = []
    for name, master, internal, switching, leakage, total in sorted(macros):
        if master not in energies:
            raise PowerError(f"no Liberty view of {master} given")
        if master not in estimates:
            raise PowerError(f"no per-macro estimate for {master} in {arguments.limits}")
        for pin in ("clk", "ce_in"):
            if f"{name}.{pin}" not in activity:
                raise PowerError(f"no activity of {name}.{pin}")
        transitions, _ = activity[f"{name}.clk"]
        _, enabled = activity[f"{name}.ce_in"]
        clock_pin = transitions / 2 * (energies[master]["rise"] + energies[master]["fall"])
        if clock_pin > internal * (1 + 1e-6):
            raise PowerError(f"{name}: clock pin power {clock_pin:.6g} W above its internal power {internal:.6g} W")
        macro_rows.append({
            "instance": name, "master": master, "clock_mhz": transitions / 2e6, "enabled": enabled,
            "clock_pin_mw": clock_pin * 1e3, "pins_internal_mw": (internal - clock_pin) * 1e3,
            "switching_mw": switching * 1e3, "leakage_mw": leakage * 1e3, "liberty_mw": total * 1e3,
            "estimate_mw": float(estimates[master]),
        })
    if not macro_rows:
        raise PowerError("no SRAM macro in the power table")
    sums["macro_clock"] = [len(macro_rows), sum(row["clock_pin_mw"] for row in macro_rows), 0.0, 0.0,
                           sum(row["clock_pin_mw"] for row in macro_rows)]
    sums["macro_pins"] = [len(macro_rows)] + [sum(row[key] for row in macro_rows) for key in
                                              ("pins_internal_mw", "switching_mw", "leakage_mw")]
    sums["macro_pins"].append(sum(sums["macro_pins"][1:]))
    estimate_total = sum(row["estimate_mw"] for row in macro_rows)
    sums["macro_estimate"] = [len(macro_rows), None, None, None, estimate_total]

    # Agreement with the run's own figures
    kinds = [sum(row[index] for key, row in sums.items() if key != "macro_estimate") for index in (1, 2, 3)]
    checks = [("internal_power_mw", kinds[0]), ("switching_power_mw", kinds[1]), ("leakage_power_mw", kinds[2]),
              ("power_mw", sum(kinds) + estimate_total),
              ("macro_power_mw", sum(row["liberty_mw"] + row["estimate_mw"] for row in macro_rows))]
    for figure, value in checks:
        if abs(figures[figure] - value) > TOLERANCE_MW:
            raise PowerError(f"split gives {figure} {value:.4f}, the run {figures[figure]:.4f}")

    write_outputs(arguments, figures, sums, macro_rows, instances, parts)


def write_outputs(arguments, figures, sums, macro_rows, instances, parts):
    name = arguments.name
    power = figures["power_mw"]
    os.makedirs(arguments.out_dir, exist_ok=True)
    stem = os.path.join(arguments.out_dir, name)

    with open(stem + ".csv.new", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["part", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"])
        for key, _ in PARTS:
            if key in sums:
                cells, *values = sums[key]
                writer.writerow([key, cells] + ["" if value is None else f"{value:.5f}" for value in values]
                                + [f"{100 * values[3] / power:.3f}"])
    with open(stem + ".macros.csv.new", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(macro_rows[0]))
        writer.writeheader()
        for row in macro_rows:
            writer.writerow({key: (f"{value:.6g}" if isinstance(value, float) else value) for key, value in row.items()})
    with open(stem + ".instances.csv.new", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["instance", "master", "part", "internal_w", "switching_w", "leakage_w", "total_w"])
        for instance, (master, *values) in sorted(instances.items()):
            if parts[instance] not in ("physical", "macro"):
                writer.writerow([instance, master, parts[instance]] + [repr(value) for value in values])

    lines = [f"{name}: power_mw {power:.3f} at TT on the workload's {figures['workload_ns']:.1f} ns", ""]
    width = max(len(label) for label in LABELS.values())
    lines.append(f"{'Part':<{width}}  {'cells':>7}  {'internal':>9}  {'switching':>9}  {'leakage':>9}  {'total mW':>9}  {'share':>6}")
    for key, label in PARTS:
        if key not in sums:
            continue
        cells, *values = sums[key]
        shown = ["" if value is None else f"{value:.3f}" for value in values]
        lines.append(f"{label:<{width}}  {cells:>7,}  {shown[0]:>9}  {shown[1]:>9}  {shown[2]:>9}  {shown[3]:>9}  "
                     f"{100 * values[3] / power:>5.1f}%")
    kinds = [figures[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw")]
    lines.append(f"{'Total, equal to power_mw':<{width}}  {'':>7}  {kinds[0]:>9.3f}  {kinds[1]:>9.3f}  {kinds[2]:>9.3f}  "
                 f"{power:>9.3f}  100.0%")
    lines.append("")
    lines.append(f"Sign-off groups: clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
                 f"combinational {figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f} mW")
    clock_pin = sum(row["clock_pin_mw"] for row in macro_rows)
    idle = sum(row["clock_pin_mw"] * (1 - row["enabled"]) for row in macro_rows)
    lines.append(f"SRAM clock pins: {clock_pin:.3f} mW, of which {idle:.3f} mW at edges with the chip enable low")
    lines.append("")
    lines.append(f"{'SRAM macro':<40}  {'clock MHz':>9}  {'ce high':>7}  {'clock pin':>9}  {'other':>7}  {'Liberty':>7}  {'estimate':>8}")
    for row in macro_rows:
        other = row["pins_internal_mw"] + row["switching_mw"] + row["leakage_mw"]
        lines.append(f"{row['instance']:<40}  {row['clock_mhz']:>9.1f}  {row['enabled']:>7.3f}  {row['clock_pin_mw']:>9.3f}  "
                     f"{other:>7.3f}  {row['liberty_mw']:>7.3f}  {row['estimate_mw']:>8.3f}")
    text = "\n".join(lines) + "\n"
    with open(stem + ".txt.new", "w") as stream:
        stream.write(text)
    for suffix in (".csv", ".macros.csv", ".instances.csv", ".txt"):
        os.replace(stem + suffix + ".new", stem + suffix)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="Split a partition's sign-off power by cell group.")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that the run read")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that names the logic cells")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limits", required=True, help="sign-off limits with [power] macro_mw")
    parser.add_argument("--name", required=True)
    parser.add_argument("--out-dir", required=True)
    arguments = parser.parse_args()
    try:
        split(arguments)
    except (PowerError, cell_classes.CountError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power groups: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
