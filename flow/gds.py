#!/usr/bin/env python3
"""Streams a level's final DEF to GDS with KLayout and merges the cell layouts into it."""

import argparse
import os
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as file:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", file.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the kit's cells")
    parser.add_argument("--block", nargs="*", default=[], help="NAME=GDS of a hardened partition")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file's LEF paths count from the DEF's folder, and a
    # LEF that isn't found only warns and leaves out its vias, so every LEF
    # is given by its absolute path.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # Cell views from the DEF reader are cleared; the layouts take their place
    masters = macro_names(args.lef)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in masters:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # A partition's own cells (vias and the like) are renamed, so that they
    # can't merge with the top's cells of the same name
    os.makedirs(args.scratch, exist_ok=True)
    for entry in args.block:
        name, path = entry.split("=", 1)
        block = db.Layout()
        block.read(path)
        if not block.has_cell(name):
            sys.exit(f"gds: {path} has no cell {name}")
        for cell in list(block.each_cell()):
            if cell.name == name:
                continue
            if cell.name in masters:
                cell.clear()
            else:
                cell.name = f"{name}_{cell.name}"
        renamed = os.path.join(args.scratch, f"{name}.gds")
        block.write(renamed)
        layout.read(renamed)

    # Only the top's tree is kept
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and cell.name != args.top:
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} stays empty, as a black box")
            else:
                print(f"gds: error: {cell.name} has no layout")
                errors += 1
    if errors:
        sys.exit(f"gds: {errors} cells have no layout")
    result.write(args.out)
    print(f"gds: wrote {args.out}, {result.cells()} cells")


if __name__ == "__main__":
    main()
