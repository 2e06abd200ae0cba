#!/usr/bin/env python3
"""The clock estimate's error stage by stage, for one group of sinks.

Reads two tree files that scripts/clock_arrivals.tcl writes with
ARRIVAL_TREE_GROUP: the tree stage's estimate and the routed layout, at one
corner. Each row is a pin of the tree above the group's sinks with the pin
above it. The error at a pin is its routed arrival less its estimated one;
the error of a stage is the growth of that error from the pin above: a wire
(a driver's output to a load pin) or a cell (a buffer's input to its output).

Prints the error at the root, the mean growth of each stage by its depth
below the root, split into wires and cells and averaged over the group's
sinks, and the nets whose wires add the most error, weighted by the sinks
below them. With --def, each of those nets' routed length by layer from a
routed DEF is given too.

Fails when the two files hold different pins or trees, on an unread row, on
a pin whose chain does not end at a port, and on a net missing from the DEF.
"""

import argparse
import collections
import csv
import re
import sys


def read_tree(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        need = {"pin", "kind", "above", "net", "clock", "arrival_ps", "net_wire_ff"}
        if not reader.fieldnames or not need <= set(reader.fieldnames):
            raise ValueError(f"{path}: header lacks {sorted(need)}")
        for line, row in enumerate(reader, start=2):
            if row["kind"] not in ("sink", "input", "output"):
                raise ValueError(f"{path}:{line}: unknown kind {row['kind']!r}")
            row["arrival_ps"] = float(row["arrival_ps"])
            row["net_wire_ff"] = float(row["net_wire_ff"])
            rows[row["pin"]] = row
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def chain(rows, pin):
    """Pins from the sink up to the pin that the port drives."""
    out = []
    while pin in rows:
        out.append(pin)
        pin = rows[pin]["above"]
        if len(out) > 200:
            raise ValueError(f"chain above {out[0]} does not end")
    return out, pin


def net_layers(def_path, nets):
    """Routed length in um by layer of each named net."""
    wanted = set(nets)
    lengths = {n: collections.Counter() for n in wanted}
    units = None
    current = None
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                m = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if m:
                    units = int(m.group(1))
            if line.startswith("NETS "):
                in_nets = True
                continue
            if in_nets and line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped[2:].split()[0].replace("\\", "")
                current = name if name in wanted else None
                continue
            if current is None:
                continue
            m = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*)", stripped)
            if not m:
                continue
            layer, rest = m.group(1), m.group(2)
            pts = []
            last = None
            for x, y in point.findall(rest):
                if last is None:
                    px, py = int(x), int(y)
                else:
                    px = last[0] if x == "*" else int(x)
                    py = last[1] if y == "*" else int(y)
                pts.append((px, py))
                last = (px, py)
            for (x0, y0), (x1, y1) in zip(pts, pts[1:]):
                lengths[current][layer] += abs(x1 - x0) + abs(y1 - y0)
    if units is None:
        raise ValueError(f"{def_path}: no UNITS line")
    missing = [n for n in wanted if not lengths[n]]
    if missing:
        raise ValueError(f"{def_path}: no routed wire for {len(missing)} nets, e.g. {missing[:3]}")
    return {n: {l: v / units for l, v in c.items()} for n, c in lengths.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--nets", type=int, default=12, help="nets to list")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        est = read_tree(args.estimate)
        rte = read_tree(args.routed)
    except (OSError, ValueError) as err:
        print(f"clock stages: FAIL: {err}", file=sys.stderr)
        return 1
    if set(est) != set(rte):
        print(f"clock stages: FAIL: the two trees hold different pins "
              f"({len(set(est) ^ set(rte))} differ)", file=sys.stderr)
        return 1
    for pin in est:
        if est[pin]["above"] != rte[pin]["above"]:
            print(f"clock stages: FAIL: {pin} hangs below {est[pin]['above']} in the estimate "
                  f"and {rte[pin]['above']} when routed", file=sys.stderr)
            return 1

    error = {p: rte[p]["arrival_ps"] - est[p]["arrival_ps"] for p in est}
    sinks = [p for p in est if est[p]["kind"] == "sink"]
    roots = set()
    depth_wire = collections.defaultdict(list)
    depth_cell = collections.defaultdict(list)
    depth_caps = collections.defaultdict(list)
    cell_growth = {}
    cell_sinks = collections.Counter()
    net_growth = {}
    net_sinks = collections.Counter()
    root_error = []
    for sink in sinks:
        pins, port = chain(est, sink)
        top = pins[-1]
        if est[top]["kind"] != "input":
            print(f"clock stages: FAIL: the chain above {sink} ends at {top}, not at a port",
                  file=sys.stderr)
            return 1
        roots.add(port)
        root_error.append(error[top])
        for depth, pin in enumerate(reversed(pins[:-1]), start=1):
            row = est[pin]
            growth = error[pin] - error[row["above"]]
            if row["kind"] == "output":
                depth_cell[depth].append(growth)
                caps = (est[pin]["net_wire_ff"], rte[pin]["net_wire_ff"])
                depth_caps[depth].append(caps)
                cell_growth[pin] = (growth, caps, row["net"])
                cell_sinks[pin] += 1
            else:
                depth_wire[depth].append(growth)
                key = (row["net"], row["above"], pin)
                net_growth[key] = growth
                net_sinks[key] += 1

    mean = lambda values: sum(values) / len(values)
    total = [error[s] for s in sinks]
    label = f" {args.label}" if args.label else ""
    print(f"clock stages{label}: {len(sinks)} sinks below {', '.join(sorted(roots))}, "
          f"{len(est)} tree pins")
    print(f"  error at the sinks: mean {mean(total):+.1f} ps, from {min(total):+.1f} to {max(total):+.1f}")
    print(f"  error at the first load of the port: mean {mean(root_error):+.1f} ps")
    print("  stage  kind   sinks  mean growth   min     max    driven wire fF, estimate / routed")
    depths = sorted(set(depth_wire) | set(depth_cell))
    sums = {"wire": 0.0, "cell": 0.0}
    for depth in depths:
        for kind, table in (("cell", depth_cell), ("wire", depth_wire)):
            if depth in table:
                values = table[depth]
                sums[kind] += sum(values) / len(sinks)
                line = (f"  {depth:5d}  {kind:5s} {len(values):6d}  {mean(values):+10.1f}  "
                        f"{min(values):+6.1f}  {max(values):+6.1f}")
                if kind == "cell":
                    caps = depth_caps[depth]
                    line += (f"   {mean([c[0] for c in caps]):6.1f} / "
                             f"{mean([c[1] for c in caps]):6.1f}")
                print(line)
    print(f"  sum over the stages, averaged over the sinks: wires {sums['wire']:+.1f} ps, "
          f"cells {sums['cell']:+.1f} ps, root {mean(root_error):+.1f} ps")

    # Cells by weighted contribution, with their driven net's wire
    ranked_cells = sorted(cell_growth.items(),
                          key=lambda item: abs(item[1][0] * cell_sinks[item[0]]),
                          reverse=True)[:args.nets]
    print("  cells adding the most error (sink-weighted, ps per sink of the group)")
    for pin, (growth, caps, net) in ranked_cells:
        print(f"  {pin:32s} {growth * cell_sinks[pin] / len(sinks):+6.2f}  {growth:+5.1f} ps over "
              f"{cell_sinks[pin]} sinks, drives {net}: {caps[0]:.1f} fF estimated, {caps[1]:.1f} routed")
    est_total = sum(est[p]["net_wire_ff"] for p in cell_growth)
    rte_total = sum(rte[p]["net_wire_ff"] for p in cell_growth)
    print(f"  wire on the {len(cell_growth)} driven nets: {est_total:.0f} fF estimated, "
          f"{rte_total:.0f} fF routed ({(rte_total / est_total - 1) * 100:+.0f}%)")

    # Nets by weighted contribution: each wire's growth times the sinks below it
    per_net = collections.defaultdict(lambda: [0.0, 0, set()])
    for (net, driver, load), growth in net_growth.items():
        entry = per_net[net]
        entry[0] += growth * net_sinks[(net, driver, load)]
        entry[1] += net_sinks[(net, driver, load)]
        entry[2].add(load)
    ranked = sorted(per_net.items(), key=lambda item: abs(item[1][0]), reverse=True)[:args.nets]
    layers = {}
    if args.def_path:
        try:
            layers = net_layers(args.def_path, [n for n, _ in ranked])
        except (OSError, ValueError) as err:
            print(f"clock stages: FAIL: {err}", file=sys.stderr)
            return 1
    print(f"  nets adding the most error (sink-weighted, ps per sink of the group)")
    for net, (weighted, count, loads) in ranked:
        line = (f"  {net:32s} {weighted / len(sinks):+6.2f}  mean {weighted / count:+5.1f} ps "
                f"over {count} sinks, {len(loads)} loads")
        if net in layers:
            line += "  " + " ".join(f"{l} {v:.0f}" for l, v in sorted(layers[net].items()))
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
