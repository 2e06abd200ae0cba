#!/usr/bin/env python3
"""Copy of a netlist with one input pin's nets swapped between two cells,
each found by the net that it drives: a bad netlist for the equivalence
check to refuse."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True, help="input pin whose nets are swapped")
    parser.add_argument("--output-pin", default="Y")
    parser.add_argument("--drives", nargs=2, required=True, metavar="NET",
                        help="the nets that the two cells drive")
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()
    # One cell instance: master, name, connections, up to the closing ');'
    cells = list(re.finditer(r"^\s*\w+\s+\S+\s*\((?:[^;]*?)\);", text, re.M))
    found = []
    for net in arguments.drives:
        owners = [cell for cell in cells
                  if re.search(rf"\.{arguments.output_pin}\(\s*{re.escape(net)}\s*\)", cell.group(0))]
        if len(owners) != 1:
            print(f"swap taps: {len(owners)} cells drive {net} on {arguments.output_pin}", file=sys.stderr)
            return 1
        cell = owners[0]
        pin = re.search(rf"\.{arguments.pin}\(\s*([^()\s]+)\s*\)", cell.group(0))
        if not pin:
            print(f"swap taps: the cell that drives {net} has no pin {arguments.pin}", file=sys.stderr)
            return 1
        found.append((cell, pin))
    (first, first_pin), (second, second_pin) = found
    if first_pin.group(1) == second_pin.group(1):
        print(f"swap taps: both cells take {first_pin.group(1)} on {arguments.pin}", file=sys.stderr)
        return 1
    def swapped(cell, pin, net):
        body = cell.group(0)
        return body[:pin.start(1)] + net + body[pin.end(1):]
    edits = sorted([(first, swapped(first, first_pin, second_pin.group(1))),
                    (second, swapped(second, second_pin, first_pin.group(1)))],
                   key=lambda edit: edit[0].start())
    out, position = [], 0
    for cell, body in edits:
        out.append(text[position:cell.start()])
        out.append(body)
        position = cell.end()
    out.append(text[position:])
    open(arguments.out, "w").write("".join(out))
    print(f"swap taps: {arguments.pin} of the cells driving {arguments.drives[0]} and "
          f"{arguments.drives[1]} swapped ({first_pin.group(1)} and {second_pin.group(1)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
