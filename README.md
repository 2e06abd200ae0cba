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
routing, GDS and the whole sign-off run are in progress; what fails stands
in `signoff/pending`. The figures below come from the commit that carries
this README and the runs in `runs/`.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Four lookups per cycle, at least 3.5 on the random-route workload | 4.000 | bench `+test=workload` (`make ci`) |
| Key port to result port within 23 cycles without bank conflicts | 22 | bench `+test=latency` (`make ci`) |
| 943 ps at SS, lane, WNS at placement | +41.6 ps | place-lane-4 in `runs/README.rst` |
| 943 ps at SS, leaf, WNS at placement | +33.6 ps | place-leaf-4 |
| 943 ps at SS, top, WNS at placement | +81.0 ps | place-top-4 |
| Hold at FF, slack after routing | see `runs/` once routed | |
| Starting utilization 52% per partition | lane 52.0%, leaf 51.8% | `make floorplan-check` |
| Plain channels at most 14 um | 14.0 um between partitions | `make floorplan-check` |
| SLVT at most 25% of cells | lane 0.1%, leaf 1.0%, top 6.7% (placed) | `make floorplan-check` |
| Uncertainty, port budgets, derates | held by the constraints; early sign-off passes at every level | `make ci` |
| Static IR drop within 3%, DRC, LVS | not yet judged | |
| About 114,000 placed cells | 88,300 placed with taps (lane 11,125 x 4, leaf 22,319, top 21,439); 44,200 synthesized | `runs/first-synthesis.rst` |

The lane needs far fewer cells than planned (4,852 synthesized against
22,000), and no logic is added to reach a size; the record says why.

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
