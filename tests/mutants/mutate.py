#!/usr/bin/env python3
"""Writes one mutant's copy of a level's sources, as the mutant list gives it."""

import argparse
import pathlib
import shutil
import sys


def read_edits(list_path, number):
    edits = None
    for line in pathlib.Path(list_path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "mutant":
            if len(words) != 5:
                sys.exit(f"{list_path}: unreadable line: {line}")
            if words[1] == number:
                edits = []
            elif edits is not None:
                break
        elif words[0] == "edit":
            if edits is not None:
                edits.append(line.strip())
        else:
            sys.exit(f"{list_path}: unreadable line: {line}")
    if edits is None:
        sys.exit(f"{list_path}: no mutant {number}")
    if not edits:
        sys.exit(f"{list_path}: mutant {number} has no edit")
    return edits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("list")
    parser.add_argument("number")
    parser.add_argument("out")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    edits = read_edits(args.list, args.number)
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Copies of the sources
    copies = {}
    for source in args.sources:
        target = out / pathlib.Path(source).name
        if target in copies.values():
            sys.exit(f"two sources named {target.name}")
        shutil.copyfile(source, target)
        copies[source] = target

    # Edits of the mutant
    for edit in edits:
        place, change = edit.split(None, 2)[1:]
        name, line_number = place.rsplit(":", 1)
        if " => " not in change:
            sys.exit(f"mutant {args.number}: no ' => ' in: {edit}")
        old, new = (part.strip() for part in change.split(" => ", 1))
        if name not in copies:
            sys.exit(f"mutant {args.number}: {name} is not a source of the level")
        lines = copies[name].read_text().split("\n")
        index = int(line_number) - 1
        if not 0 <= index < len(lines) or lines[index].count(old) != 1:
            sys.exit(f"mutant {args.number}: '{old}' is not once on {place}")
        lines[index] = lines[index].replace(old, new)
        copies[name].write_text("\n".join(lines))
        print(f"mutant {args.number}: {place}: {lines[index].strip()}")

    (out / "sources.txt").write_text("".join(f"{path}\n" for path in copies.values()))


if __name__ == "__main__":
    main()
