#!/usr/bin/env python3
"""Picture of a routed level from its GDS, with the spare cells marked."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

from layout_read import read_def, read_lefs

SPARE_LAYER = (1000, 0)
USED_LAYER = (1001, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", nargs="*", default=[], help="spares that an ECO uses")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    placed = read_def(arguments.def_file)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    spare = layout.layer(*SPARE_LAYER)
    used = layout.layer(*USED_LAYER)
    count = 0
    # Each spare is drawn 1 um larger all round, so that a cluster shows
    for component in placed.components:
        if not component.name.startswith("spare_") or component.master not in masters:
            continue
        master = masters[component.master]
        x = component.x / placed.units
        y = component.y / placed.units
        box = db.DBox(x - 1, y - 1, x + master.width + 1, y + master.height + 1)
        top.shapes(used if component.name in arguments.used else spare).insert(box)
        count += 1
    if count == 0:
        print("spare picture: no spare cell in the layout", file=sys.stderr)
        return 1

    marked = arguments.out + ".oas"
    layout.write(marked)
    view = lay.LayoutView()
    view.load_layout(marked, True)
    view.max_hier()
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#000000")
    for entry in [SPARE_LAYER, USED_LAYER]:
        properties = lay.LayerProperties()
        properties.source = f"{entry[0]}/{entry[1]}@1"
        color = 0xffff00 if entry == SPARE_LAYER else 0xff2020
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.add_missing_layers()
    for properties in view.each_layer():
        if properties.source_layer in (SPARE_LAYER[0], USED_LAYER[0]):
            continue
        properties.dither_pattern = 1
        properties.transparent = True
    view.zoom_fit()
    box = top.dbbox()
    height = round(arguments.width * box.height() / box.width())
    view.save_image(arguments.out, arguments.width, height)
    os.remove(marked)
    print(f"spare picture: {count} spares marked, {len(arguments.used)} of them in use, {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
