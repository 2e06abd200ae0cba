#!/usr/bin/env python3
"""Wires and vias that differ between two routed DEFs, layer by layer."""

import argparse
import collections
import re
import sys


def routed_shapes(path):
    """Every net's routed segments and vias, keyed by layer."""
    shapes = collections.defaultdict(set)
    nets = 0
    with open(path) as stream:
        text = stream.read()
    for section in ("NETS", "SPECIALNETS"):
        start = re.search(rf"^{section} (\d+) ;", text, re.M)
        if not start:
            raise ValueError(f"{path}: no {section} section")
        end = text.index(f"END {section}", start.end())
        for statement in text[start.end():end].split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-":
                raise ValueError(f"{path}: unreadable {section} statement: {' '.join(words[:6])}")
            name = words[1]
            nets += 1
            route = " ".join(words)
            for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", route)[1:]:
                piece = piece.split(" + ")[0].strip()
                fields = piece.split()
                if not fields:
                    continue
                layer = fields[0]
                points = re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)", piece)
                via = re.search(r"\)\s+(\S+)\s*$", piece)
                shapes[layer].add((section, name, piece))
                if via and not via.group(1).startswith("("):
                    shapes["via " + via.group(1)].add((section, name, tuple(points[-1:])))
    return shapes, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    try:
        before, before_nets = routed_shapes(arguments.before)
        after, after_nets = routed_shapes(arguments.after)
    except (OSError, ValueError) as error:
        print(f"layer changes: {error}", file=sys.stderr)
        return 1
    print(f"layer changes: {before_nets} and {after_nets} nets read")
    print(f"{'Layer':<24} {'Removed':>8} {'Added':>8} {'Nets':>6}")
    for layer in sorted(set(before) | set(after)):
        removed = before[layer] - after[layer]
        added = after[layer] - before[layer]
        if removed or added:
            nets = {entry[1] for entry in removed | added}
            print(f"{layer:<24} {len(removed):>8} {len(added):>8} {len(nets):>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
