#!/usr/bin/env python3
"""Table of the top's hold cells by launch and capture group."""

import argparse
import collections
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", nargs="+", help="LABEL=CSV from hold_paths.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    for item in args.table:
        label, _, path = item.partition("=")
        groups = collections.defaultdict(lambda: [0, 0])
        with open(path) as file:
            reader = csv.DictReader(file)
            if reader.fieldnames is None or "cells" not in reader.fieldnames:
                sys.exit(f"hold paths: FAIL: {path} has no table")
            for row in reader:
                key = (row["launch_group"], row["capture_group"])
                groups[key][0] += int(row["cells"])
                groups[key][1] += 1
        total = sum(cells for cells, _ in groups.values())
        lines.append(f"{label}: {total} hold cells on {sum(e for _, e in groups.values())} ends")
        lines.append(f"  {'launch':14} {'capture':14} {'cells':>6} {'ends':>5}")
        for (launch, capture), (cells, ends) in sorted(groups.items(), key=lambda item: -item[1][0]):
            lines.append(f"  {launch:14} {capture:14} {cells:6d} {ends:5d}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
