#!/usr/bin/env python3
"""Ties the test enable of a netlist's synthesized clock gates to scan_en.

Synthesis makes clock gates from the registers' enables and ties each
gate's test enable (SE) low. In scan shift every register has to take the
clock, so this copy of the netlist connects each such SE to the module's
scan_en input instead. In functional mode scan_en is 0, so the function is
unchanged. It fails unless every clock gate of the named cell had its SE on
a net that only a low tie drives, and unless it changed at least one.

    gate_test_enable.py --cell ICGx2_ASAP7_75t_L --enable scan_en IN.v OUT.v
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\(([^()]*)\),?\s*$")


def instances(lines):
    """Yields (first line, last line, cell, name, {pin: (line, net)})."""
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match:
            index += 1
            continue
        start = index
        pins = {}
        index += 1
        while index < len(lines) and not lines[index].strip().startswith(");"):
            pin = PIN.match(lines[index])
            if pin:
                pins[pin.group(1)] = (index, pin.group(2).strip())
            index += 1
        yield start, index, match.group(2), match.group(3).strip(), pins
        index += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cell", required=True, help="clock gate cell")
    parser.add_argument("--enable", required=True, help="input port for the test enable")
    parser.add_argument("--tie-low", default="TIELO", help="prefix of the low tie cells")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    lines = open(args.netlist).read().split("\n")
    tied_low = set()
    gates = []
    ports = set()
    for line in lines:
        declared = re.match(r"^\s*input\s+(?:\[[^]]*\]\s*)?([\w$]+)\s*;", line)
        if declared:
            ports.add(declared.group(1))
    for _start, _end, cell, name, pins in instances(lines):
        if cell.startswith(args.tie_low) and "L" in pins:
            tied_low.add(pins["L"][1])
        if cell == args.cell:
            gates.append((name, pins))

    if args.enable not in ports:
        sys.exit(f"gate_test_enable: FAIL: {args.enable} is not an input of the netlist")
    if not gates:
        sys.exit(f"gate_test_enable: FAIL: no {args.cell} in {args.netlist}")
    changed = 0
    for name, pins in gates:
        if "SE" not in pins:
            sys.exit(f"gate_test_enable: FAIL: {name} has no SE connection")
        line, net = pins["SE"]
        if net == args.enable:
            continue
        if net not in tied_low:
            sys.exit(f"gate_test_enable: FAIL: SE of {name} is on {net}, which no low tie drives")
        lines[line] = lines[line].replace(f".SE({net})", f".SE({args.enable})")
        changed += 1
    if changed == 0:
        sys.exit(f"gate_test_enable: FAIL: no SE of {args.cell} was tied low")

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"gate_test_enable: {changed} of {len(gates)} {args.cell} now take {args.enable} as test enable")


if __name__ == "__main__":
    main()
