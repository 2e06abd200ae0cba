#!/usr/bin/env python3
"""Coupling share of the top's clock leaves and partition input nets."""

import argparse
import csv
import re
import sys


class ReadError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path, partition_cells, clock_prefix):
    partitions = {}
    declared = {}
    counted = {"COMPONENTS": 0, "NETS": 0}
    clock_leaves = set()
    partition_pins = {}
    routed = set()
    section = None
    net = None
    state = None
    pending = []

    with open(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            where = f"{path}:{line_number}"
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] in counted and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    declared[section] = int(words[1])
                continue

            if words[:2] == ["END", section]:
                section = None
                continue

            # Components: only the partitions are kept
            if section == "COMPONENTS":
                if words[0] == "-":
                    if len(words) < 3:
                        raise ReadError(f"{where}: component without a cell")
                    counted[section] += 1
                    if words[2] in partition_cells:
                        partitions[plain(words[1])] = words[2]
                continue

            # Nets: the connections come before the first '+', routing after it
            for word in words:
                if state is None:
                    if word != "-":
                        raise ReadError(f"{where}: expected a net, read {word!r}")
                    state = "name"
                elif state == "name":
                    net = plain(word)
                    counted[section] += 1
                    if net.startswith(clock_prefix):
                        clock_leaves.add(net)
                    state = "pins"
                elif state == "pins":
                    if word == "(":
                        pending = []
                        state = "pin"
                    elif word == "+":
                        state = "options"
                    elif word == ";":
                        state = None
                    else:
                        raise ReadError(f"{where}: unread connection of {net}: {word!r}")
                elif state == "pin":
                    if word == ")":
                        if len(pending) != 2:
                            raise ReadError(f"{where}: unread connection of {net}: {pending}")
                        instance, pin = plain(pending[0]), plain(pending[1])
                        if instance in partitions:
                            partition_pins.setdefault(net, set()).add((instance, pin))
                        state = "pins"
                    else:
                        pending.append(word)
                elif state == "options":
                    if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        routed.add(net)
                    elif word == ";":
                        state = None

    for name, count in counted.items():
        if name not in declared:
            raise ReadError(f"{path}: no {name} section")
        if count != declared[name]:
            raise ReadError(f"{path}: {name} declares {declared[name]} and holds {count}")
    if section is not None or state is not None:
        raise ReadError(f"{path}: ends inside {section or 'a net'}")
    if not partitions:
        raise ReadError(f"{path}: no instance of {', '.join(sorted(partition_cells))}")
    return partitions, clock_leaves, partition_pins, routed


UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReadError(f"{where}: unread value {text!r}") from None


def read_spef(path, wanted_names, known_names):
    scale = None
    delimiter = ":"
    section = "header"
    names = {}
    nets = {}
    present = {}
    pin_nets = {}
    net = None
    wanted_name = None

    with open(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            where = f"{path}:{line_number}"
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]

            if section == "header":
                if key == "*C_UNIT":
                    if len(words) != 3 or words[2].upper() not in UNITS_FF:
                        raise ReadError(f"{where}: unread unit {line.strip()!r}")
                    scale = number(words[1], where) * UNITS_FF[words[2].upper()]
                elif key == "*DELIMITER" and len(words) == 2:
                    delimiter = words[1]
                if key == "*NAME_MAP":
                    section = "map"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    section = "between"
                if section == "header":
                    continue

            if section == "map" and key not in ("*NAME_MAP", "*PORTS", "*D_NET"):
                if len(words) != 2 or not re.fullmatch(r"\*\d+", key):
                    raise ReadError(f"{where}: unread name map line {line.strip()!r}")
                name = plain(words[1])
                if name in known_names:
                    names[key] = name
                continue

            if section == "ports" and key not in ("*PORTS", "*D_NET"):
                if len(words) < 2 or words[1] not in ("I", "O", "B"):
                    raise ReadError(f"{where}: unread port line {line.strip()!r}")
                continue
            if key in ("*NAME_MAP", "*PORTS"):
                section = "map" if key == "*NAME_MAP" else "ports"
                continue

            # One net from *D_NET to *END
            if key == "*D_NET":
                if section not in ("map", "ports", "between"):
                    raise ReadError(f"{where}: *D_NET inside the net above")
                if scale is None:
                    raise ReadError(f"{where}: no *C_UNIT before the first net")
                if len(words) != 3:
                    raise ReadError(f"{where}: *D_NET without its total capacitance")
                raw = words[1]
                present[raw] = names.get(raw, plain(raw) if not raw.startswith("*") else raw)
                wanted_name = present[raw] if present[raw] in wanted_names else None
                net = {
                    "raw": raw,
                    "total": number(words[2], where) * scale,
                    "ground": 0.0,
                    "coupling": 0.0,
                    "pairs": [],
                    "partition_pins": {},
                }
                if wanted_name is not None:
                    nets[wanted_name] = net
                section = "net"
                continue

            if section == "between":
                raise ReadError(f"{where}: unread line between nets {line.strip()!r}")

            if key in ("*CONN", "*CAP", "*RES"):
                section = key
                continue
            if key == "*END":
                listed = net["ground"] + net["coupling"]
                if abs(listed - net["total"]) > 1e-3 * net["total"] + 1e-3:
                    raise ReadError(f"{where}: net {net['raw']} totals {net['total']:.4f} fF "
                                    f"and lists {listed:.4f} fF")
                net = None
                section = "between"
                continue

            if section == "*CONN":
                if key not in ("*P", "*I") or len(words) < 3 or words[2] not in ("I", "O", "B"):
                    raise ReadError(f"{where}: unread connection {line.strip()!r}")
                pin_nets[words[1]] = net["raw"]
                if wanted_name is not None and key == "*I":
                    instance, _, pin = words[1].rpartition(delimiter)
                    instance = names.get(instance, plain(instance))
                    net["partition_pins"][(instance, plain(pin))] = words[2]
            elif section == "*CAP":
                if len(words) == 3:
                    net["ground"] += number(words[2], where) * scale
                elif len(words) == 4:
                    value = number(words[3], where) * scale
                    net["coupling"] += value
                    if wanted_name is not None:
                        net["pairs"].append((words[1], words[2], value))
                else:
                    raise ReadError(f"{where}: unread capacitance {line.strip()!r}")
            elif section == "*RES":
                if len(words) != 4:
                    raise ReadError(f"{where}: unread resistance {line.strip()!r}")
            else:
                raise ReadError(f"{where}: unread line in net {net['raw']}: {line.strip()!r}")

    if section not in ("between", "ports", "map"):
        raise ReadError(f"{path}: ends inside net {net['raw'] if net else '(header)'}")
    return nets, present, pin_nets, delimiter


def owner(node, pin_nets, present, delimiter):
    if node in pin_nets:
        return pin_nets[node]
    base, _, index = node.rpartition(delimiter)
    if index.isdigit() and base in present:
        return base
    return None


def check_pairs(name, net, pin_nets, present, delimiter):
    for first, second, _ in net["pairs"]:
        owners = [owner(node, pin_nets, present, delimiter) for node in (first, second)]
        if None in owners:
            missing = (first, second)[owners.index(None)]
            raise ReadError(f"net {name}: coupling node {missing} belongs to no net of the SPEF")
        if owners.count(net["raw"]) != 1:
            raise ReadError(f"net {name}: coupling {first} {second} is not between it and another net")


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--partition", action="append", default=None,
                        help="cell of a partition (default lpm_lane and lpm_leaf)")
    parser.add_argument("--clock-prefix", default="clknet_leaf_")
    options = parser.parse_args()
    partition_cells = set(options.partition or ["lpm_lane", "lpm_leaf"])
    label = options.label or options.spef

    try:
        partitions, clock_leaves, partition_pins, routed = read_def(
            options.def_path, partition_cells, options.clock_prefix)
        candidates = clock_leaves | set(partition_pins)
        nets, present, pin_nets, delimiter = read_spef(
            options.spef, candidates, candidates | routed | set(partitions))

        missing = sorted(name for name in candidates if name not in nets)
        if missing:
            raise ReadError(f"{options.spef}: {len(missing)} net(s) of the groups missing, "
                            f"first {missing[0]}")

        # Every routed net of the layout must be in the SPEF, so that a SPEF cut
        # between two nets is refused as well as one cut inside a net
        unrouted = sorted(routed - set(present.values()))
        if unrouted:
            raise ReadError(f"{options.spef}: {len(unrouted)} routed net(s) of the DEF missing, "
                            f"first {unrouted[0]}")

        # Partition inputs by the SPEF's pin directions, checked against the DEF
        partition_inputs = {}
        for name, pins in partition_pins.items():
            listed = {pin: direction for pin, direction in nets[name]["partition_pins"].items()
                      if pin[0] in partitions}
            if set(listed) != pins:
                raise ReadError(f"net {name}: the DEF and the SPEF connect different partition pins")
            loads = sorted(pin for pin, direction in listed.items() if direction != "O")
            if loads:
                partition_inputs[name] = loads

        groups = {"clock leaves": sorted(clock_leaves), "partition inputs": sorted(partition_inputs)}
        for group, members in groups.items():
            if not members:
                raise ReadError(f"{options.def_path}: no net among the {group}")
            for name in members:
                check_pairs(name, nets[name], pin_nets, present, delimiter)
                if nets[name]["total"] <= 0:
                    raise ReadError(f"net {name}: total capacitance is {nets[name]['total']}")
    except (OSError, ReadError) as error:
        print(f"coupling share: FAIL: {error}", file=sys.stderr)
        return 1

    # Per-net table
    with open(options.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "group", "net", "total_ff", "ground_ff", "coupling_ff",
                         "coupling_share", "partition_loads"])
        for group, members in groups.items():
            for name in members:
                net = nets[name]
                loads = " ".join(f"{instance}/{pin}" for instance, pin in partition_inputs.get(name, []))
                writer.writerow([label, group, name, f"{net['total']:.4f}", f"{net['ground']:.4f}",
                                 f"{net['coupling']:.4f}", f"{net['coupling'] / net['total']:.6f}", loads])

    # Summary by group
    for group, members in groups.items():
        shares = {name: nets[name]["coupling"] / nets[name]["total"] for name in members}
        largest = max(shares, key=shares.get)
        overall = (sum(nets[name]["coupling"] for name in members)
                   / sum(nets[name]["total"] for name in members))
        print(f"{label:28} {group:17} nets {len(members):5}  median {percentile(shares.values(), 0.5):6.1%}"
              f"  p90 {percentile(shares.values(), 0.9):6.1%}  largest {shares[largest]:6.1%} ({largest})"
              f"  all nets {overall:6.1%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
