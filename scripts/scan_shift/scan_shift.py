#!/usr/bin/env python3
"""Scan shift simulation of every chain of one level's stitched netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
MACRO_ENABLES = {"fakeram_256x128", "fakeram7_256x34"}


TIMEOUT = 1800


class CheckError(Exception):
    pass


def downstream(design, net, output_ports):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in design.loads.get(net, []):
            if pin == "SI" and SCAN_FLOP.match(cell["cell"]):
                found.append(("flop", cell, inverted))
            elif BUFFER.match(cell["cell"]) or INVERTER.match(cell["cell"]):
                outputs = [net for pin, net in cell["pins"].items() if cell["directions"][pin] == "output"]
                flip = 1 if INVERTER.match(cell["cell"]) else 0
                for output in outputs:
                    pending.append((output, inverted ^ flip))
        for port in output_ports.get(net, []):
            found.append(("port", port, inverted))
    return found


def trace_chains(design):
    scan_in = design.top_port("scan_in")
    scan_out = design.top_port("scan_out")
    width = len(scan_in)
    if width != len(scan_out):
        raise CheckError(f"scan_in has {width} bits and scan_out {len(scan_out)}")
    output_ports = {}
    for index, net in enumerate(reversed(scan_out)):
        output_ports.setdefault(net, []).append(index)

    chains = []
    on_chain = set()
    for chain, net in enumerate(reversed(scan_in)):
        flops = []
        inverted = 0
        while True:
            reached = downstream(design, net, output_ports)
            if len(reached) != 1:
                where = f"after {flops[-1]['path']}" if flops else "at its scan_in"
                names = ", ".join(item[1]["path"] if item[0] == "flop" else f"scan_out[{item[1]}]"
                                  for item in reached[:4])
                raise CheckError(f"chain {chain} {where} reaches {len(reached)} scan inputs or outputs"
                                 + (f" ({names})" if names else ""))
            kind, target, parity = reached[0]
            inverted ^= parity
            if kind == "port":
                if target != chain:
                    raise CheckError(f"chain {chain} ends on scan_out[{target}]")
                break
            if target["path"] in on_chain:
                raise CheckError(f"chain {chain} reaches {target['path']} a second time")
            on_chain.add(target["path"])
            flops.append(target)
            inverted ^= 1
            net = target["pins"].get("QN")
            if net is None:
                raise CheckError(f"scan flop {target['path']} has no QN connection")
        chains.append({"index": chain, "flops": flops, "inverted": inverted})

    scan_flops = [cell for cell in design.cells if SCAN_FLOP.match(cell["cell"])]
    off_chain = [cell["path"] for cell in scan_flops if cell["path"] not in on_chain]
    return chains, scan_flops, off_chain


def bench_setup(design, chains, clocks, holds, seed):
    top = design.top
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(c["flops"])) for c in chains) + "};",
        "localparam bit INVERT [CHAINS] = '{" + ", ".join(f"1'b{c['inverted']}" for c in chains) + "};",
        f"localparam int SEED = {seed};",
    ]
    connections = []
    noise = 0
    for port in top.ports:
        direction = top.directions.get(port)
        width = len(top.port_bits(port))
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in clocks:
            connections.append(f".{port}(clk)")
        elif port in holds:
            connections.append(f".{port}({width}'d{holds[port]})")
        elif direction == "input":
            connections.append(f".{port}(noise[{noise + width - 1}:{noise}])")
            noise += width
        else:
            raise CheckError(f"port {port} of {top.name} is {direction}")
    lines.append(f"localparam int NOISE_BITS = {max(noise, 1)};")
    lines.append("logic [CHAINS-1:0] scan_in;")
    lines.append("wire [CHAINS-1:0] scan_out;")
    lines.append("logic [NOISE_BITS-1:0] noise;")
    lines.append(f"{top.name} dut (")
    lines.append(",\n".join("  " + connection for connection in connections))
    lines.append(");")
    return "\n".join(lines) + "\n", noise


RESULT = re.compile(r"^scan: chain (\d+) length (\d+) inversion (\d) compared (\d+) mismatches (\d+)$")
MACRO_RESULT = re.compile(r"^scan: macros (\d+) enable faults (\d+)$")
DETAIL = re.compile(r"^scan: (mismatch|enable) .*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layout-dir", action="append", required=True, metavar="FOLDER",
                        help="layout folder of a level whose netlist is read, the top first")
    parser.add_argument("--cells", required=True, help="run-time copy of the cell models")
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top}, {work} and {seed} in place of its arguments")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    verdict = f"scan shift {args.level}"
    try:
        holds = {}
        for item in args.hold:
            port, _, value = item.partition("=")
            if not value.isdigit():
                raise CheckError(f"--hold {item} is not PORT=VALUE")
            holds[port] = int(value)
        netlists = []
        for folder in args.layout_dir:
            path, stage = netlist.level_netlist(folder)
            print(f"scan: netlist {path} ({stage})")
            netlists.append(path)
        for path in netlists + [args.cells] + args.model:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")

        print(f"scan: cell models {args.cells}; macro models {', '.join(args.model)}")
        modules = netlist.read_modules(netlists)
        directions = netlist.read_cell_directions([args.cells] + args.model)
        design = netlist.Design(modules, args.top, directions)
        for path, module in design.submodules:
            print(f"scan: {path} linked as the netlist of {module}")

        chains, scan_flops, off_chain = trace_chains(design)
        for chain in chains:
            flops = chain["flops"]
            print(f"scan: chain {chain['index']}: {len(flops)} flops, "
                  f"{'inverting' if chain['inverted'] else 'not inverting'}, "
                  f"{flops[0]['path']} to {flops[-1]['path']}" if flops else
                  f"scan: chain {chain['index']}: no flop")
        # Spare flops stay off the chains by design, used or not
        spares = [path for path in off_chain if re.split(r"[./]", path)[-1].startswith("spare_c")]
        off_chain = [path for path in off_chain if path not in spares]
        if spares:
            print(f"scan: {len(spares)} spare flops off the chains, such as {', '.join(spares[:3])}")
        if off_chain:
            raise CheckError(f"{len(off_chain)} of {len(scan_flops)} scan flops are on no chain, "
                             f"such as {', '.join(off_chain[:3])}")
        if any(not chain["flops"] for chain in chains):
            raise CheckError("a chain holds no flop")
        macros = sum(1 for cell in design.cells if cell["cell"] in MACRO_ENABLES)
        print(f"scan: {len(scan_flops) - len(spares)} scan flops, all on the {len(chains)} chains; {macros} SRAM macros")

        os.makedirs(args.work, exist_ok=True)
        setup, noise = bench_setup(design, chains, set(args.clock), holds, args.seed)
        with open(os.path.join(args.work, "scan_setup.svh"), "w") as handle:
            handle.write(setup)
        files = os.path.join(args.work, "files.f")
        with open(files, "w") as handle:
            handle.write(f"+incdir+{os.path.abspath(args.work)}\n")
            for path in [args.cells] + args.model + netlists + [BENCH]:
                handle.write(os.path.abspath(path) + "\n")
        print(f"scan: shift with {', '.join(f'{p}={v}' for p, v in sorted(holds.items()))}, "
              f"{noise} other input bits random each cycle, clocks {', '.join(args.clock)} at 100 MHz")

        command = [word.format(files=files, top="scan_shift_tb", work=args.work, seed=args.seed)
                   for word in shlex.split(args.simulator)]
        print("scan: run " + " ".join(shlex.quote(word) for word in command))
        log_path = os.path.join(args.work, "simulation.log")
        start = time.time()
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=TIMEOUT).returncode
            except subprocess.TimeoutExpired:
                raise CheckError(f"the simulation ran past {TIMEOUT} s")
        print(f"scan: simulation exit {status} after {time.time() - start:.0f} s, log {log_path}")

        results = {}
        macro_result = None
        done = False
        with open(log_path) as log:
            for line in log:
                line = line.rstrip("\n")
                if not line.startswith("scan:"):
                    continue
                match = RESULT.match(line)
                if match:
                    results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
                elif MACRO_RESULT.match(line):
                    macro_result = tuple(int(value) for value in MACRO_RESULT.match(line).groups())
                elif line == "scan: done":
                    done = True
                elif DETAIL.match(line):
                    print(line)
                else:
                    raise CheckError(f"unparsed line in {log_path}: {line}")

        problems = []
        if status != 0:
            problems.append(f"the simulation exited with {status}")
        if not done:
            problems.append("the bench did not finish")
        for chain in chains:
            index = chain["index"]
            if index not in results:
                problems.append(f"chain {index} has no result")
                continue
            length, inversion, compared, mismatches = results[index]
            if length != len(chain["flops"]) or inversion != chain["inverted"]:
                problems.append(f"chain {index} ran as {length} flops, inversion {inversion}")
            if compared != 2 * length + 64 or mismatches:
                problems.append(f"chain {index}: {mismatches} of {compared} bits wrong at scan_out")
            print(f"scan: chain {index}: {compared} bits shifted through {length} flops, {mismatches} wrong")
        if macro_result is None:
            problems.append("no SRAM enable result")
        else:
            watched, faults = macro_result
            print(f"scan: {watched} SRAM macros watched, {faults} enable events during shift")
            if watched != macros:
                problems.append(f"{watched} of {macros} SRAM macros watched")
            if faults:
                problems.append(f"{faults} SRAM chip or write enable events during shift")
        if problems:
            raise CheckError("; ".join(problems))
    except (CheckError, netlist.NetlistError, OSError) as error:
        print(f"{verdict}: FAIL: {error}")
        sys.exit(1)

    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    print(f"{verdict}: PASS: {len(chains)} chains of {lengths} flops, {macros} SRAM enables held low")


if __name__ == "__main__":
    main()
