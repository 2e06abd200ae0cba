#!/usr/bin/env python3
"""Cells of a level's final layout by class."""

import argparse
import collections
import csv
import re
import sys

# Classes
# A component is logic when the synthesized netlist has an instance of its
# name, whatever master it is on now. Partitions and macros go by master
# first, since the netlist names them too. Every other component must match
# exactly one row by name, and by master where a master is given.
# Columns: class, description, instance name, master.
NETLIST = "netlist"

CLASSES = [
    ("partition", "Partition instances", None, r"lpm_lane|lpm_leaf"),
    ("sram", "SRAM macros", None, r"fakeram\w*"),
    ("logic", "Logic (synthesized cells)", NETLIST, None),
    ("eco1_gate", "ECO 1 gates", r"eco1_(?!func_hold_|shift_hold_)\w+", None),
    ("eco1_register", "ECO 1 registers",
     r"u_axi_regs\.miss_write\[\d+\]\$_SDFF_PP0_|u_update_engine\.miss_nexthop\[\d+\]\$_SDFFE_PP0P_", None),
    ("tap", "Taps and end caps", r"(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_\w+", r"TAPCELL\w*"),
    ("port_buffer", "Port buffers",
     r"input\d+|output\d+|port_buffer_\d+|scan_en_port\d*|scan_out_buffer_\d+", None),
    ("spare", "Spare cells and their tie cells", r"spare_c\d+_[a-z]+_\d+", None),
    ("tie", "Tie cells split by repair", r"(?!spare_).+_\d+", r"TIE(HI|LO)\w*"),
    # ECO 1's slew repair names its repeaters as the flow's does, so they count here
    ("load_slew", "Repeaters from slew and load repair", r"load_slew\d+", None),
    ("max_length", "Repeaters from wire-length repair", r"max_length\d+", None),
    ("rebuffer", "Rebuffers from setup repair", r"rebuffer\d+", None),
    ("clock_tree", "Clock-tree buffers", r"clkbuf_\w+", None),
    ("clock_sram", "SRAM clock buffers", r"clock_sram_buffer_\d+", None),
    ("clock_root_delay", "Clock root delay buffers (axi_clk after clk)", r"clock_delay_\w+_\d+", None),
    ("clock_follow", "Clock root delay buffers added at the fast corner", r"clock_follow_\w+_\d+", None),
    # The tree stage and the hold ECO give their leaf delay buffers the same names
    ("clock_leaf_delay", "Clock-leaf delay buffers", r"clock_leaf_delay_\d+", None),
    ("hold", "Hold cells, the flow's repair", r"hold\d+", None),
    ("port_hold", "Hold cells behind input buffers, shared by the port's loads", r"port_hold_\d+", None),
    ("eco_port_hold", "Hold cells behind input buffers, hold ECO", r"eco_port_hold_\d+", None),
    ("eco_net_hold", "Hold cells at the drivers of shared nets, hold ECO", r"eco_net_hold_\d+", None),
    ("wire_repeater", "Repeaters of long wires from repair", r"wire\d+", None),
    ("eco_func_hold", "Hold cells, hold ECO in functional mode", r"eco_func_hold_\d+", None),
    ("eco_shift_hold", "Hold cells, hold ECO in scan shift", r"eco_shift_hold_\d+", None),
    ("eco1_func_hold", "Hold cells, ECO 1 in functional mode", r"eco1_func_hold_\d+", None),
    ("eco1_shift_hold", "Hold cells, ECO 1 in scan shift", r"eco1_shift_hold_\d+", None),
    ("filler", "Fillers and decaps", r"FILLER_\w+", r"(FILLER|DECAP)\w*"),
]

# Classes printed by master as well
BY_MASTER = ["load_slew", "max_length", "wire_repeater", "rebuffer", "hold", "port_hold", "eco_port_hold", "eco_net_hold",
             "eco_func_hold", "eco_shift_hold", "eco1_func_hold", "eco1_shift_hold", "clock_leaf_delay"]

LABELS = {key: label for key, label, _, _ in CLASSES}


class CountError(Exception):
    pass


def compile_rows():
    master_rows = []
    name_rows = []
    for key, _, name, master in CLASSES:
        master_pattern = re.compile(master) if master else None
        if name is None:
            master_rows.append((key, master_pattern))
        elif name != NETLIST:
            name_rows.append((key, re.compile(name), master_pattern))
    return master_rows, name_rows


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Design name, the COMPONENTS count and every (instance, master) pair."""
    design = None
    declared = None
    components = []
    statement = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if declared is None:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("COMPONENTS "):
                    fields = text.split()
                    if len(fields) != 3 or not fields[1].isdigit() or fields[2] != ";":
                        raise CountError(f"{path}:{number}: unreadable line: {text}")
                    declared = int(fields[1])
                continue
            if text.startswith("END COMPONENTS"):
                if statement:
                    raise CountError(f"{path}:{number}: component statement without ';' before END")
                return design, declared, components
            if not text:
                continue
            statement.extend(text.split())
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise CountError(f"{path}:{number}: unreadable component: {' '.join(statement)}")
            components.append((unescape(statement[1]), statement[2]))
            statement = []
    if declared is None:
        raise CountError(f"{path}: no COMPONENTS section")
    raise CountError(f"{path}: COMPONENTS section has no END")


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def read_netlist(path, level):
    """Instance name to master, from a flat structural netlist of the level."""
    with open(path) as stream:
        text = stream.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if modules != [level]:
        raise CountError(f"{path}: expected the one module {level}, found {', '.join(modules) or 'none'}")
    # Every statement must be a declaration, an assignment or an instance, so
    # that no instance goes unread
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    body = body.replace("endmodule", ";")
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if not INSTANCE.search(statement):
            raise CountError(f"{path}: statement not read: {' '.join(words)[:80]}")
    instances = {}
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        instances[name[1:] if name.startswith("\\") else name] = master
    if not instances:
        raise CountError(f"{path}: no instances")
    return instances


# The scan stage puts each plain flop on its scan twin of the same drive and Vt
def scan_twin(master):
    return re.sub(r"^DFFHQN", "SDFH", master)


def classify(components, netlist):
    master_rows, name_rows = compile_rows()

    def by_master(master):
        for key, pattern in master_rows:
            if pattern.fullmatch(master):
                return key
        return None

    counts = collections.Counter()
    masters = collections.Counter()
    unclassified = []
    ambiguous = []
    changed = collections.Counter()
    for name, master in components:
        key = by_master(master)
        if key is None and name in netlist:
            key = "logic"
            if master == scan_twin(netlist[name]):
                changed["scan"] += 1
            elif master != netlist[name]:
                changed["resized"] += 1
        if key is None:
            found = [row_key for row_key, name_pattern, master_pattern in name_rows
                     if name_pattern.fullmatch(name) and (master_pattern is None or master_pattern.fullmatch(master))]
            if len(found) > 1:
                ambiguous.append((name, master, found))
            key = found[0] if len(found) == 1 else None
        if key is None:
            unclassified.append((name, master))
            continue
        counts[key] += 1
        masters[key, master] += 1

    netlist_logic = {name for name, master in netlist.items() if by_master(master) is None}
    placed = {name for name, _ in components}
    gone = sorted(netlist_logic - placed)
    return counts, masters, unclassified, ambiguous, changed, len(netlist_logic), gone


def first_few(items, count=5):
    shown = ", ".join(f"{name} ({master})" for name, master in items[:count])
    more = len(items) - count
    return shown + (f" and {more} more" if more > 0 else "")


def count_layout(arguments):
    design, declared, components = read_def(arguments.def_file)
    if design != arguments.level:
        raise CountError(f"{arguments.def_file}: design {design}, expected {arguments.level}")
    netlist = read_netlist(arguments.netlist, arguments.level)
    counts, masters, unclassified, ambiguous, changed, synthesized, gone = classify(components, netlist)

    if ambiguous:
        raise CountError("instances match more than one class: " + "; ".join(
            f"{name} ({master}) in {' and '.join(keys)}" for name, master, keys in ambiguous[:5]))
    if unclassified:
        raise CountError(f"{len(unclassified)} unclassified instances in {arguments.def_file}: "
                         + first_few(unclassified))
    total = sum(counts.values())
    if len(components) != declared or total != declared:
        raise CountError(f"{arguments.def_file}: COMPONENTS gives {declared}, the section holds "
                         f"{len(components)} and the classes add up to {total}")

    with open(arguments.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["class", "count"])
        for key, *_ in CLASSES:
            writer.writerow([key, counts[key]])
    if arguments.masters:
        with open(arguments.masters, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["class", "master", "count"])
            for (key, master), count in sorted(masters.items(), key=lambda item: (list(LABELS).index(item[0][0]), item[0][1])):
                writer.writerow([key, master, count])

    title = f"{arguments.name or arguments.level}: {arguments.def_file}"
    print(title)
    print("=" * len(title))
    width = max(len(label) for label in LABELS.values())
    for key, label, *_ in CLASSES:
        if counts[key]:
            print(f"{label:<{width}}  {counts[key]:>9,}")
    print(f"{'Total, equal to COMPONENTS':<{width}}  {total:>9,}")
    print()
    print(f"Logic: {counts['logic']:,} of the netlist's {synthesized:,} cells, {changed['resized']:,} resized "
          f"and {changed['scan']:,} only swapped to their scan twin")
    if gone:
        print(f"Not in the layout: {len(gone)} synthesized cells, " + first_few([(name, netlist[name]) for name in gone], 3))
    for key in BY_MASTER:
        if counts[key]:
            found = sorted((count, master) for (row_key, master), count in masters.items() if row_key == key)
            print(f"{LABELS[key]}: " + ", ".join(f"{count:,} {master}" for count, master in reversed(found)))


def summary(paths):
    columns = []
    for path in paths:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
        if not rows or rows[0] != ["class", "count"]:
            raise CountError(f"{path}: not a class count")
        columns.append({key: int(count) for key, count in rows[1:]})
    names = [re.sub(r"\.csv$", "", path.rsplit("/", 1)[-1]) for path in paths]
    width = max(len(label) for label in LABELS.values())
    size = max(9, *(len(name) for name in names))
    print(f"{'Class':<{width}}" + "".join(f"  {name:>{size}}" for name in names))
    for key, label, *_ in CLASSES:
        if any(column.get(key, 0) for column in columns):
            print(f"{label:<{width}}" + "".join(f"  {column.get(key, 0):>{size},}" for column in columns))
    print(f"{'Total':<{width}}" + "".join(f"  {sum(column.values()):>{size},}" for column in columns))


def main():
    parser = argparse.ArgumentParser(description="Count the components of a final DEF by class.")
    parser.add_argument("--def", dest="def_file", help="final DEF of the level")
    parser.add_argument("--netlist", help="the level's synthesized netlist, which names its logic cells")
    parser.add_argument("--level", help="the level's module, as DESIGN in the DEF")
    parser.add_argument("--name", help="name of the layout in the printed table")
    parser.add_argument("--out", help="CSV of class and count")
    parser.add_argument("--masters", help="CSV of class, master and count")
    parser.add_argument("--summary", nargs="+", metavar="CSV", help="print the counts of several CSVs side by side")
    arguments = parser.parse_args()

    try:
        if arguments.summary:
            summary(arguments.summary)
        else:
            missing = [option for option in ("def_file", "netlist", "level", "out") if not getattr(arguments, option)]
            if missing:
                parser.error("needs --def, --netlist, --level and --out")
            count_layout(arguments)
    except (CountError, OSError) as error:
        print(f"cell classes: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
