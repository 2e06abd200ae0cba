#!/usr/bin/env python3
"""Writes the signal pins of a DEF as a Tcl list for a later floorplan.

Each pin gives its name, its layer and the centre of its shape in microns,
as `set base_pins {name layer x y ...}`, the form that the floorplans read
to place a level's pins where an earlier release had them.

    def_pins.py FINAL.def OUT.tcl
"""

import sys

from check_floorplan import read_def


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    design = read_def(sys.argv[1], full=False)
    scale = design["units"]
    words = []
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        if len(pin["boxes"]) != 1:
            sys.exit(f"def_pins: FAIL: pin {name} has {len(pin['boxes'])} shapes, not one")
        layer, x1, y1, x2, y2 = pin["boxes"][0]
        words += [name, layer, f"{(x1 + x2) / 2 / scale:.4f}", f"{(y1 + y2) / 2 / scale:.4f}"]
    if not words:
        sys.exit(f"def_pins: FAIL: no signal pin in {sys.argv[1]}")
    with open(sys.argv[2], "w") as out:
        out.write(f"# Signal pins of {sys.argv[1]}, written by scripts/def_pins.py\n")
        out.write("set base_pins {" + " ".join(words) + "}\n")
    print(f"def_pins: {len(words) // 4} pins")


if __name__ == "__main__":
    main()
