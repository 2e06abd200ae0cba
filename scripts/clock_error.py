#!/usr/bin/env python3
"""Error of the tree stage's clock estimate against the routed layout."""

import argparse
import csv
import statistics
import sys

GROUPS = ["partition", "egress", "ingress", "axi_regs", "update_engine", "other"]


def read_arrivals(path):
    arrivals = {}
    with open(path) as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != ["pin", "clock", "group", "arrival_ps"]:
            sys.exit(f"clock error: FAIL: {path} has no arrival table")
        for row in reader:
            arrivals[row["pin"]] = (row["clock"], row["group"], float(row["arrival_ps"]))
    if not arrivals:
        sys.exit(f"clock error: FAIL: {path} holds no sink")
    return arrivals


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def sink_groups(arrivals):
    """The top's groups in their order, then a partition's units by name."""
    found = {group for _, group, _ in arrivals.values()}
    return [g for g in GROUPS if g in found] + sorted(found - set(GROUPS))


def plan_figures(arrivals):
    """Offsets that the tree plans: axi_clk after clk, and each group against
    the mean of the level's own clk registers, which the port budgets count
    from (a partition's macros are no such register)."""
    own = [t for clock, group, t in arrivals.values() if clock == "clk" and group not in ("partition", "sram")]
    axi = [t for clock, group, t in arrivals.values() if clock == "axi_clk"]
    if not own:
        sys.exit("clock error: FAIL: no clk register outside the partitions and macros")
    mean = statistics.mean(own)
    figures = {"clk mean": mean}
    if axi:
        figures["axi_clk after clk"] = statistics.mean(axi) - mean
    for group in sink_groups(arrivals):
        times = [t for clock, g, t in arrivals.values() if clock == "clk" and g == group]
        if times:
            figures[f"{group} against clk mean"] = statistics.mean(times) - mean
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("LABEL", "ESTIMATE", "ROUTED"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    for label, estimate_path, routed_path in args.pair:
        estimate = read_arrivals(estimate_path)
        routed = read_arrivals(routed_path)
        missing = sorted(set(estimate) ^ set(routed))
        if missing:
            sys.exit(f"clock error: FAIL: {label}: {len(missing)} sinks in one layout only, "
                     f"such as {missing[0]}")
        lines.append(f"{label}: {len(routed)} sinks")
        lines.append(f"  {'clock':8} {'group':14} {'sinks':>5} {'estimate':>9} {'routed':>8} "
                     f"{'error':>7} {'min':>7} {'p10':>7} {'p90':>7} {'max':>7}")
        for clock in ("clk", "axi_clk"):
            for group in sink_groups(routed):
                pins = [pin for pin, (c, g, _) in routed.items() if c == clock and g == group]
                if not pins:
                    continue
                errors = [routed[pin][2] - estimate[pin][2] for pin in pins]
                lines.append(
                    f"  {clock:8} {group:14} {len(pins):5d} "
                    f"{statistics.mean(estimate[p][2] for p in pins):9.1f} "
                    f"{statistics.mean(routed[p][2] for p in pins):8.1f} "
                    f"{statistics.mean(errors):+7.1f} {min(errors):+7.1f} {percentile(errors, 0.1):+7.1f} "
                    f"{percentile(errors, 0.9):+7.1f} {max(errors):+7.1f}")
        planned = plan_figures(estimate)
        landed = plan_figures(routed)
        lines.append(f"  {'plan figure':32} {'estimate':>9} {'routed':>8}")
        for name in planned:
            lines.append(f"  {name:32} {planned[name]:+9.1f} {landed.get(name, float('nan')):+8.1f}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
