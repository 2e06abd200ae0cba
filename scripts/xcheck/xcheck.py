#!/usr/bin/env python3
"""Four-state run of the top from an unknown state through both resets and a little traffic."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import netlist  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xcheck_tb.sv")

SETTING = re.compile(r"^xcheck: resets (\d+) clk and (\d+) axi_clk cycles$")
RELEASE = re.compile(r"^xcheck: resets released in cycle (\d+)$")
UNKNOWN = re.compile(r"^xcheck: unknown (.+) = ([01xz]+) in cycle (\d+)$")
STOP = re.compile(r"^xcheck: stop (.+) in cycle (\d+)$")
LOOKUPS = re.compile(r"^xcheck: lookups (\d+) (\d+) (\d+) (\d+) in cycle (\d+)$")
TOTALS = re.compile(r"^xcheck: samples (\d+) unknowns (\d+)$")

MIN_SAMPLES = 600


TIMEOUT = 1800


class CheckError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True, help="what is simulated, for the verdict")
    parser.add_argument("--design", help="design description whose RTL files are simulated")
    parser.add_argument("--root", help="folder that the description's paths start from (default: its own)")
    parser.add_argument("--file", action="append", default=[], help="cell or macro model")
    parser.add_argument("--layout-dir", action="append", default=[], metavar="FOLDER",
                        help="layout folder of a level whose netlist is simulated")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top}, {work} and {seed} in place of its arguments")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plusarg", action="append", default=[])
    args = parser.parse_args()

    verdict = f"four-state reset {args.label}"
    try:
        sources = []
        if args.design:
            with open(args.design) as handle:
                description = json.load(handle)
            base = os.path.abspath(args.root) if args.root else os.path.dirname(os.path.abspath(args.design))
            sources += [os.path.join(base, path) for path in description["files"]]
            print(f"xcheck: RTL of {description['top']} from {args.design}, {len(description['files'])} files")
        sources += args.file
        for path in args.file:
            print(f"xcheck: reads {path}")
        for folder in args.layout_dir:
            path, stage = netlist.level_netlist(folder)
            print(f"xcheck: reads {path} ({stage})")
            sources.append(path)
        sources.append(BENCH)
        for path in sources:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")

        os.makedirs(args.work, exist_ok=True)
        files = os.path.join(args.work, "files.f")
        with open(files, "w") as handle:
            for path in sources:
                handle.write(os.path.abspath(path) + "\n")
            for plusarg in args.plusarg + [f"+seed={args.seed}"]:
                handle.write(plusarg + "\n")

        command = [word.format(files=files, top="xcheck_tb", work=args.work, seed=args.seed)
                   for word in shlex.split(args.simulator)]
        print("xcheck: run " + " ".join(shlex.quote(word) for word in command))
        log_path = os.path.join(args.work, "simulation.log")
        start = time.time()
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=TIMEOUT).returncode
            except subprocess.TimeoutExpired:
                raise CheckError(f"the simulation ran past {TIMEOUT} s")
        print(f"xcheck: simulation exit {status} after {time.time() - start:.0f} s, log {log_path}")

        setting = release = lookups = totals = None
        unknowns = []
        stops = []
        done = False
        with open(log_path) as log:
            for line in log:
                line = line.rstrip("\n")
                if not line.startswith("xcheck:"):
                    continue
                if SETTING.match(line):
                    setting = SETTING.match(line).groups()
                elif RELEASE.match(line):
                    release = int(RELEASE.match(line).group(1))
                elif UNKNOWN.match(line):
                    unknowns.append(line)
                elif STOP.match(line):
                    stops.append(line)
                elif LOOKUPS.match(line):
                    lookups = [int(value) for value in LOOKUPS.match(line).groups()]
                elif TOTALS.match(line):
                    totals = [int(value) for value in TOTALS.match(line).groups()]
                elif line == "xcheck: done":
                    done = True
                else:
                    raise CheckError(f"unparsed line in {log_path}: {line}")

        for line in unknowns + stops:
            print(line)
        problems = []
        if setting is None:
            problems.append("the bench did not start")
        else:
            print(f"xcheck: both resets asserted together, rst_n for {setting[0]} clk cycles "
                  f"and axi_rst_n for {setting[1]} axi_clk cycles")
        if release is not None:
            print(f"xcheck: resets released in cycle {release}")
        if lookups is not None:
            print(f"xcheck: 200 idle cycles, ID read, lookup enable, table clear, "
                  f"{'/'.join(str(value) for value in lookups[:4])} lookups on lanes 0 to 3, "
                  f"counter read, until cycle {lookups[4]}")
        if totals is not None:
            print(f"xcheck: {totals[0]} samples of the control outputs, {totals[1]} unknown")
            if totals[1]:
                problems.append(f"{totals[1]} unknown control or valid data outputs after reset")
            if totals[0] < MIN_SAMPLES and not totals[1]:
                problems.append(f"only {totals[0]} samples")
        else:
            problems.append("no totals from the bench")
        if stops:
            problems.append("the bench stopped early")
        if status != 0:
            problems.append(f"the simulation exited with {status}")
        if not done:
            problems.append("the bench did not finish")
        if problems:
            raise CheckError("; ".join(problems))
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"{verdict}: FAIL: {error}")
        sys.exit(1)

    print(f"{verdict}: PASS: every control output 0 or 1 in {totals[0]} samples after reset")


if __name__ == "__main__":
    main()
