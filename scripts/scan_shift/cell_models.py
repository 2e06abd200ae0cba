#!/usr/bin/env python3
"""Run-time copy of the kit's standard-cell models under the LVT and SLVT names."""

import argparse
import os
import re
import sys

# The kit ships behavioural models for the RVT cells only. The three Vt
# flavours share their logic, so each module is written again under the
# _L and _SL names that the netlists use.
MODEL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVOURS = ["L", "SL"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("output")
    args = parser.parse_args()

    model_dir = os.path.join(args.flow_home, "platforms", "asap7", "verilog", "stdcell")
    primitives = {}
    modules = []
    for name in MODEL_FILES:
        path = os.path.join(model_dir, name)
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            sys.exit(f"cell models: cannot read {path}: {error}")
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        found = re.findall(r"^module\s.*?^endmodule", text, re.S | re.M)
        if not found:
            sys.exit(f"cell models: no module in {path}")
        modules.extend(found)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output + ".new", "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text + "\n")
        for flavour in FLAVOURS:
            for text in modules:
                out.write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour) + "\n")
    os.replace(args.output + ".new", args.output)
    print(f"cell models: {len(modules)} cells from {model_dir} as {', '.join(FLAVOURS)}, "
          f"{len(primitives)} primitives, in {args.output}")


if __name__ == "__main__":
    main()
