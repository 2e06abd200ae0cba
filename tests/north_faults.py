#!/usr/bin/env python3
"""Runs the north revision's floorplan checks and the north-pin map on altered copies of the built DEFs."""

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_floorplan import pin_edge, read_def, signal_pins  # noqa: E402

TRACK = 48
ROW_PAIR = 2160


# DEF edits
def entry_span(text, section, name):
    start = text.index(f"\n{section} ")
    end = text.index(f"\nEND {section}", start)
    head = text.find(f"\n    - {name} ", start, end)
    if head < 0:
        raise ValueError(f"{name} is not in {section}")
    return head, text.index(";", head)


def place_of(text, section, name):
    head, tail = entry_span(text, section, name)
    return re.compile(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)").search(text, head, tail)


def move(text, section, name, dx=0, dy=0, to=None):
    match = place_of(text, section, name)
    x, y = (int(match.group(2)) + dx, int(match.group(3)) + dy) if to is None else to
    return text[:match.start()] + f"+ {match.group(1)} ( {x} {y} )" + text[match.end():]


def swap(text, section, first, second):
    one = place_of(text, section, first)
    other = place_of(text, section, second)
    text = move(text, section, first, to=(int(other.group(2)), int(other.group(3))))
    return move(text, section, second, to=(int(one.group(2)), int(one.group(3))))


def die(text, dx=0, dy=0):
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x1, y1, x2, y2 = (int(value) for value in match.groups())
    return text[:match.start()] + f"DIEAREA ( {x1} {y1} ) ( {x2 + dx} {y2 + dy} )" + text[match.end():]


def north_pins_west_to_east(path):
    design = read_def(path, full=False)
    pins = signal_pins(design)
    north = [name for name, pin in pins.items() if pin["place"] and pin_edge(pin["place"], design["die"]) == "north"]
    return sorted(north, key=lambda name: (pins[name]["place"][0], name))


# Runs
class FaultRuns:
    def __init__(self, args):
        self.args = args
        self.missed = []
        self.python = sys.executable
        os.makedirs(args.work, exist_ok=True)

    def source(self, level, north=True):
        return os.path.join(self.args.build, level + ("-north" if north else ""), f"{self.args.stage}.def")

    def write(self, name, text):
        path = os.path.join(self.args.work, name)
        with open(path, "w") as file:
            file.write(text)
        return path

    def read(self, path):
        with open(path) as file:
            return file.read()

    def run(self, command, log):
        with open(log, "w") as file:
            file.write(" ".join(command) + "\n")
            file.flush()
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT)
        print(f"  run: {' '.join(command)}")
        return result.returncode, self.read(log)

    def check(self, case, level, def_file, fails, extra=None, build=None):
        if extra is None:
            extra = ["--base-def", self.source(level, north=False)]
        command = [self.python, "scripts/check_floorplan.py", "--level", level, "--north", "1",
                   "--build", build or self.args.build, *extra, def_file]
        code, output = self.run(command, os.path.join(self.args.work, f"{case}.log"))
        self.judge(case, code, output, fails)

    def pin_map(self, case, base_def, north_def, fail):
        command = [self.python, "scripts/north_pin_map.py", "--base-def", base_def, "--north-def", north_def,
                   "--out", os.path.join(self.args.work, f"{case}.rst")]
        code, output = self.run(command, os.path.join(self.args.work, f"{case}.log"))
        self.judge(case, code, output, ["north pin map"] if fail else [])

    def judge(self, case, code, output, fails):
        lines = [line for line in output.splitlines() if re.match(r"(PASS|FAIL)  |north pin map: (PASS|FAIL)", line)]
        for line in lines:
            if any(name in line for name in fails) or (not fails and line.startswith("FAIL")):
                print(f"  {line}")
        if fails:
            seen = [name for name in fails
                    if any(line.startswith(f"FAIL  {name}:") or line.startswith(f"{name}: FAIL") for line in lines)]
            ok = code != 0 and len(seen) == len(fails)
            verdict = "seen failing" if ok else "NOT seen failing"
        else:
            ok = code == 0 and lines and not any("FAIL" in line for line in lines)
            verdict = "passes" if ok else "FAILS"
        print(f"{'ok  ' if ok else 'MISS'} {case}: {verdict} (exit {code})")
        if not ok:
            self.missed.append(case)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--work", default="build/north_faults")
    parser.add_argument("--keep", action="store_true", help="keep the altered DEFs")
    args = parser.parse_args()
    runs = FaultRuns(args)
    top_base = runs.source("sabzevar_lpm", north=False)
    top_north = runs.source("sabzevar_lpm")
    outline = os.path.join(args.build, "sabzevar_lpm", "outline.tcl")
    for path in (top_base, top_north, runs.source("lpm_lane"), runs.source("lpm_leaf"), outline):
        if not os.path.exists(path):
            print(f"MISS {path} is missing, nothing was run")
            return 1
    altered = []

    def altered_copy(name, text):
        path = runs.write(name, text)
        altered.append(path)
        return path

    # Built DEFs
    print("built DEFs, expected to pass")
    for level in ("lpm_lane", "lpm_leaf", "sabzevar_lpm"):
        runs.check(f"built_{level}", level, runs.source(level), [])
    runs.pin_map("built_pin_map", top_base, top_north, False)

    # Top
    text = runs.read(top_north)
    print("top: key0_addr[0] one track (48 nm) north")
    path = altered_copy("west_pin_moved.def", move(text, "PINS", "key0_addr[0]", dy=TRACK))
    runs.check("west_pin_moved", "sabzevar_lpm", path, ["west and east pins kept"])
    runs.pin_map("west_pin_moved_map", top_base, path, True)

    print("top: res0_valid at y 420 um in both revisions, inside the given-up strip")
    base_text = runs.read(top_base)
    x = int(place_of(base_text, "PINS", "res0_valid").group(2))
    strip_base = altered_copy("strip_base.def", move(base_text, "PINS", "res0_valid", to=(x, 420000)))
    del base_text
    path = altered_copy("strip_north.def", move(text, "PINS", "res0_valid", to=(x, 420000)))
    runs.check("east_pin_in_strip", "sabzevar_lpm", path, ["west and east pins below the strip"],
               extra=["--base-def", strip_base, "--base-outline", outline])

    first, second = north_pins_west_to_east(top_north)[:2]
    print(f"top: north pins {first} and {second} swapped")
    path = altered_copy("north_swapped.def", swap(text, "PINS", first, second))
    runs.check("north_pins_swapped", "sabzevar_lpm", path, ["north pin order", "north pin x"])
    runs.pin_map("north_pins_swapped_map", top_base, path, True)

    print(f"top: north pin {second} one track (48 nm) east")
    path = altered_copy("north_moved.def", move(text, "PINS", second, dx=TRACK))
    runs.check("north_pin_moved", "sabzevar_lpm", path, ["north pin x"])

    print("top: die 1 um taller, north pins left below the new edge")
    path = altered_copy("die_1um_taller.def", die(text, dy=1000))
    runs.check("die_1um_taller", "sabzevar_lpm", path, ["north pins on the north edge"])

    print("top: die one row pair (2.16 um) taller, above 92% of the base's core top")
    path = altered_copy("die_row_pair_taller.def", die(text, dy=ROW_PAIR))
    runs.check("die_row_pair_taller", "sabzevar_lpm", path, ["die height"])

    print("top: die one track (48 nm) wider")
    path = altered_copy("die_wider.def", die(text, dx=TRACK))
    runs.check("die_wider", "sabzevar_lpm", path, ["die width"])

    print("top: leaf two tracks (96 nm) east, lane-to-leaf channels above 10 um")
    path = altered_copy("leaf_east.def", move(text, "COMPONENTS", "u_leaf", dx=2 * TRACK))
    runs.check("channel_over_10um", "sabzevar_lpm", path, ["partition channels"])
    del text

    print("top: no base revision to compare with")
    runs.check("base_missing", "sabzevar_lpm", top_north, ["base revision"],
               extra=["--base-def", os.path.join(args.work, "missing.def")])

    # Lane
    text = runs.read(runs.source("lpm_lane"))
    print("lane: level-1 and level-2 bitmap macros swapped")
    path = altered_copy("lane_swapped.def", swap(text, "COMPONENTS", "u_level1.u_bitmap.u_macro",
                                                 "u_level2.u_bitmap.u_macro"))
    runs.check("lane_macro_order", "lpm_lane", path, ["lane macro order"])
    del text

    print("lane: core 2% narrower than the north outline, starting above 56%")
    fake_build = os.path.join(args.work, "narrow_build")
    os.makedirs(os.path.join(fake_build, "lpm_lane-north"), exist_ok=True)
    lane_outline = runs.read(os.path.join(args.build, "lpm_lane-north", "outline.tcl"))
    core = re.search(r"set outline_core \{(\S+) (\S+) (\S+) (\S+)\}", lane_outline)
    x1, y1, x2, y2 = (float(value) for value in core.groups())
    narrow = f"set outline_core {{{x1:.3f} {y1:.3f} {x1 + 0.98 * (x2 - x1):.3f} {y2:.3f}}}"
    runs.write(os.path.join("narrow_build", "lpm_lane-north", "outline.tcl"),
               lane_outline[:core.start()] + narrow + lane_outline[core.end():])
    runs.check("lane_utilization", "lpm_lane", runs.source("lpm_lane"), ["utilization"], build=fake_build,
               extra=["--netlist", os.path.join(args.build, "lpm_lane", "synth.v"),
                      "--base-def", runs.source("lpm_lane", north=False)])

    # Leaf
    text = runs.read(runs.source("lpm_leaf"))
    print("leaf: banks 1 and 2 swapped in the west column")
    path = altered_copy("leaf_swapped.def", swap(text, "COMPONENTS", r"g_bank\[1\].u_bank.u_macro.u_macro",
                                                 r"g_bank\[2\].u_bank.u_macro.u_macro"))
    runs.check("leaf_bank_columns", "lpm_leaf", path, ["leaf bank columns"])
    del text

    if not args.keep:
        for path in altered:
            os.remove(path)
        shutil.rmtree(fake_build, ignore_errors=True)
    print(f"north faults: {len(runs.missed)} cases not as expected"
          + (f": {', '.join(runs.missed)}" if runs.missed else "") + f"; logs in {args.work}")
    return 1 if runs.missed else 0


if __name__ == "__main__":
    sys.exit(main())
