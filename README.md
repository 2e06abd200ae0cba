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

<img src="doc/images/sabzevar_lpm_routed.png" width="320" alt="Routed top level: four lane partitions stacked north to south, the leaf column along their east ends, M7 bands reserved for the chip's NoC">

*The routed top (`make gds`, base revision): lanes 0 to 3 from north to
south, the leaf along their east ends, key pins on the west edge, result
pins on the east edge, and the M7 bands kept free for the chip's NoC.*

## Status

Every level is routed to GDS and has been through the whole sign-off run
in both modes (`func`, `shift`) at the slow and fast corners, and every
level ends **SIGNOFF PASS** in the base revision: the lane, the leaf and the
top with its levels check (runs signoff-lane-5, signoff-leaf-4 and
signoff-top-5). The project's own checks
(`make own-checks`: scan shift through every chain, four-state reset, flat
timing, clock slew) pass on the routed layouts. The RTL is frozen at commit
58d8e5d (`runs/rtl-freeze.rst`); a later RTL change needs a reason from a
report, a review finding or a failing test. The revision that gives up the
north 8% of the die height has been placed (`make place NORTH=1`) but not
yet routed or signed off. Figures name their run in `runs/README.rst`.

| Target (the specification's) | Measured | Run |
|---|---|---|
| At least 3.5 lookups per cycle on the random-route workload | 4.000 | bench `+test=workload` |
| Key port to result port within 23 cycles without bank conflicts | 22 | bench `+test=latency` |
| 943 ps at SS, setup, whole sign-off | lane +62.8 ps, leaf +35.7 ps, top +25.1 ps | signoff-lane-5, -leaf-4, -top-5 |
| Hold at FF, whole sign-off | lane +8.2 ps, leaf +3.9 ps, top +1.2 ps | same runs |
| Flat timing across the hierarchy | SS setup +34.9 ps, FF hold +3.2 ps | `runs/own-checks.rst` |
| Port registers within 5% of the period of their mean | lane 12 ps, leaf 16 ps, top 39 ps (limit 47) | same runs |
| Static IR drop, 0.3% per partition and 2.7% at the top | lane 0.27%, leaf 0.16%, top 2.34% | same runs |
| DRC and LVS | clean at every level (no rule beyond a stock block's) | same runs |
| Starting utilization 52% per partition | lane 52.0%, leaf 51.8% | `make floorplan-check` |
| Plain channels at most 14 um | 14.0 um between partitions | `make floorplan-check` |
| SLVT at most 25% of cells | lane 0.2%, leaf 5.8%, top 3.7% of logic cells | whole runs |
| Uncertainty, port budgets, 5% OCV | held by the constraints; sign-off's sdc check passes | whole runs |
| About 114,000 placed cells | 88,300 placed with taps (lane 11,125 x 4, leaf 22,319, top 21,439); 44,200 synthesized | `runs/first-synthesis.rst` |

The lane needs far fewer cells than planned (4,852 synthesized against
22,000), and no logic is added to reach a size; the record says why. Power
and drop rest on the SRAMs' typical views and the specification's power
figures for them, so they are estimates.

## Using it

The tools the project needs are the sign-off command `signoff`, Verilator,
Yosys, OpenROAD and KLayout, and the team's synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: design, testbench, coverage and mutant checks of every level, the lane's flow through placement with its floorplan and scan check and equivalence with the RTL, and early sign-off of every level |
| `make synth` | Synthesis of the three levels into `build/LEVEL/synth.v` |
| `make place` | Floorplan, grid, taps, scan, placement and views of every level |
| `make floorplan-check` | Utilization, channels, pin sides, macro orientation, chains, layers and SLVT share of the placed levels |
| `make gds` | Clock trees, repair, routing, fill, GDS and the partitions' views of every level |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on each level, partitions first, then the project's own checks |
| `make own-checks` | Scan shift, four-state reset, flat timing and clock slew on the routed layouts |
| `make formal` | Proof that a return buffer never overflows |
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
