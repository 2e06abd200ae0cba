# Sabzevar-LPM

Sabzevar-LPM is the IPv4 longest-prefix-match engine of a virtual-switch
DPU. It resolves four 32-bit destinations per cycle at 1.06 GHz in ASAP7:
each of four lanes walks its own copy of a population-count compressed
multibit trie (a 4,096-entry direct-pointing table and four 6-bit levels),
and the lanes share one eight-bank leaf table of 16,384 next hops through a
crossbar with in-order return buffers. Software loads the tables through an
AXI4-Lite port, and each update reaches all four lane copies at the cost of
one lookup slot. The block is a two-level hierarchy: the lane partition
`lpm_lane` placed four times, the leaf partition `lpm_leaf`, and the top
`sabzevar_lpm`, with 48 SRAM macros in all.

<img src="doc/images/lpm_lane.png" width="480" alt="Placed lane partition: ten SRAM macros in pipeline order along the south edge, pins facing west">

*The placed lane partition (`make place`, base revision): the DPT pair,
then each level's bitmap and base macros, with the logic in the channels at
their pin edges.*

## Status

The RTL, the testbench, the constraints of both modes and every level's
placement are in place, and the design is **not signed off**. Clock trees,
routing, GDS and the whole sign-off run are the next work; what fails stands
in `signoff/pending`. The figures below come from the commit that carries
this README and the runs in `runs/`.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Four lookups per cycle, at least 3.5 on the random-route workload | 4.0 | bench `+test=workload` |
| Key port to result port within 23 cycles without bank conflicts | 22 | bench `+test=latency` |
| Core clock 943 ps at SS, lane WNS at placement | +41.6 ps | `runs/placement-1.rst` |
| Core clock 943 ps at SS, leaf WNS at placement | +34.8 ps | `runs/placement-1.rst` |
| Core clock 943 ps at SS, top WNS at placement | see `runs/placement-1.rst` | `runs/placement-1.rst` |
| Starting utilization 52% per partition | lane 52.0%, leaf 51.9% | `make floorplan-check` |
| Plain channels at most 14 um | 14 um (top), 8.7 um (lane macro channels) | `make floorplan-check` |
| SLVT at most 25% of cells | lane 0.1%, leaf 2.0%, top 4.0% | `make floorplan-check` |
| Setup 30 ps and hold 8 ps uncertainty, port budgets | in the constraints; early sign-off passes | `make ci` |
| Hold at FF, static IR drop 3%, DRC, LVS | not yet run | |
| Cells, about 114,000 placed | 47,500 synthesized (lane 4,852 x 4, leaf 19,837, top 8,285) | `runs/first-synthesis.rst` |

## Using it

The tools the project needs are the sign-off command `signoff`, Verilator,
Yosys, OpenROAD and KLayout, and the team's synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: design and testbench checks of every level with mutants at the top, the lane's flow through placement with its floorplan and scan check and equivalence with the RTL, and early sign-off of every level |
| `make synth` | Synthesis of the three levels into `build/LEVEL/synth.v` |
| `make place` | Floorplan, grid, taps, scan, placement and views of every level |
| `make floorplan-check` | Utilization, channels, pin sides, macro orientation, chains, layers and SLVT share of the placed levels |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command, partitions first |
| `python3 model/generate_cases.py` | Rebuilds the testbench's route cases in `tests/cases/` |

`build/` may be a link to a folder elsewhere; it is never committed.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, constraints, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The top-level testbench, and cell models for the project's own simulations |
| `model/` | The Python reference model and the case generator |
| `tests/cases/` | Route tables and expected results written by the model |
| `constraints/` | SDC of each level and mode |
| `flow/` | Layout stages and their settings |
| `scripts/` | The project's own checks beside the sign-off |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
