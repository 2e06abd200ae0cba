# Sabzevar-LPM

Sabzevar-LPM is the IPv4 longest-prefix-match engine of a virtual-switch
DPU. It resolves four 32-bit destinations per cycle at 1.06 GHz in ASAP7.
Each of four lanes walks its own copy of a population-count compressed
multibit trie (a 4,096-entry direct-pointing table and four 6-bit levels),
and the lanes share one eight-bank leaf table of 16,384 next hops through a
crossbar with in-order return buffers. Software loads the tables through an
AXI4-Lite port, and each update reaches all four lane copies at the cost of
one lookup slot.

The block is a two-level hierarchy: the lane partition `lpm_lane` placed
four times, the leaf partition `lpm_leaf`, and the top `sabzevar_lpm`, with
48 SRAM macros in all. It is built in two outline revisions from the same
synthesized netlist of every level: the base revision (334.544 x 450.240
um) and the north revision (334.544 x 410.400 um), which gives up a strip
along the north edge for the packet buffer to our north.

<img src="doc/images/sabzevar_lpm_routed.png" width="320" alt="Routed top level: four lane partitions stacked north to south, the leaf column along their east ends, M7 bands reserved for the chip's NoC">

*Routed top of release 1.0, base revision (`make gds`): lanes 0 to 3 from
north to south, the leaf along their east ends, and the M7 bands kept free
for the chip's NoC.*

## Targets

The table holds release 1.0's figures, from run clean-1 at commit 7aee1e7,
which the release run release-1 at 53c7abd repeated with every figure
equal. Later releases have their figures in their records, and every run
is in the [table of runs](runs/README.rst).

| Target (the specification's) | Base | North | Run |
|---|---|---|---|
| At least 3.5 lookups per cycle on the random-route workload (the bench's workload case, as the interface document defines it in Latency and throughput) | 4.000 | same RTL | bench `+test=workload`, clean-1 |
| Key port to result port within 23 cycles without bank conflicts | 22 | same RTL | bench `+test=latency`, clean-1 |
| 943 ps at SS with OCV and uncertainty, setup | lane +62.8, leaf +35.7, top +16.0 ps | lane +57.1, leaf +36.2, top +37.7 ps | clean-1 |
| Hold at FF | lane +8.2, leaf +3.9, top +3.6 ps | lane +6.2, leaf +7.6, top +10.0 ps | clean-1 |
| Flat timing across the hierarchy, SS setup and FF hold | +15.8, +3.5 ps | +37.6, +7.6 ps | flat-1, release-1 |
| Port registers within 5% of the period (47 ps) of their mean | lane 12, leaf 16, top 36 ps | lane 9, leaf 15, top 37 ps | clean-1 |
| Static IR drop, 0.3% per partition, 2.7% at the top, fed at the bumps | lane 0.27%, leaf 0.16%, top 2.27% | lane 0.23%, leaf 0.15%, top 2.16% | clean-1 |
| DRC and LVS | clean at every level | clean at every level | clean-1 |
| Die area (locked goals 22,240, 29,000 and 151,400 um2) | lane 22,129, leaf 28,846, top 150,625 um2 | lane 20,736, leaf 26,838, top 137,297 um2 | clean-1 |
| North revision: height at most 92% of 448.08 um, pins kept | | 410.40 um; every west, east and north pin kept | `make floorplan-check NORTH=1` |
| Starting utilization 52% (base), at most 56% (north) | lane 52.0%, leaf 51.8% | lane 55.7%, leaf 55.6% | `make floorplan-check` |
| Plain channels at most 14 um (base), 10 um (north) | 13.97 um | 9.97 to 10.00 um | `make floorplan-check` |
| SLVT at most 25% of cells | lane 0.2%, leaf 5.8%, top 12.2% | lane 0.4%, leaf 4.8%, top 12.9% | layout flow, final stage |
| Clock-tree slew at most 60 ps at TT | lane 20, leaf 25, top 44 ps | lane 27, leaf 25, top 35 ps | clean-1 |
| Routed netlist equal to the RTL (`make equivalence-LEVEL`) | lane, leaf, top EQUIVALENT | lane, leaf, top EQUIVALENT | [runs/north-revision.rst](runs/north-revision.rst) |
| Planned size (lane about 5,000, leaf 16,000, top 10,000 synthesized) | lane 4,842, leaf 16,573, top 8,219 synthesized; 103,730 placed in all with taps (lane 13,415 each, leaf 24,139, top 25,931) | same netlists | clean-1 |

The lane needs far fewer cells than the first plan's 22,000, and no logic
is added to reach a size (the specification says why). Timing through the
SRAMs, power and IR drop rest on the SRAMs' typical views and the
specification's power figures for them, so they are estimates.

## Releases

| Release | What it changes | Commit | Base | North | Run of record |
|---|---|---|---|---|---|
| 1.0 | The design at [RTL freeze](runs/rtl-freeze.rst) (58d8e5d) in both outline revisions | 53c7abd | SIGNOFF PASS | SIGNOFF PASS | release-1 ([record](runs/release-1.0.rst)) |
| 1.1 | MISS_NEXT_HOP register (0x014), an ECO on 1.0's routed top | 46af3c8 | SIGNOFF PASS | SIGNOFF PASS | release-1.1 ([record](runs/release-1.1.rst)) |
| 1.2 | New layout of the top with fewer hold and repeater cells (runs r12-1 and r12-2 at 055e5a6) | 5c65708 | SIGNOFF PASS | SIGNOFF PASS | release-1.2-b ([record](runs/release-1.2.rst)) |
| 1.3 | Spare cells in the base layers of every level | af1c0b3 | SIGNOFF PASS | SIGNOFF PASS | release-1.4-a ([record](runs/release-1.4-run.rst)) |
| 1.4 | LANE_DISABLE (CONTROL bits 7:4) in the metal layers of the 1.3 top | af1c0b3 | SIGNOFF PASS | **SIGNOFF FAIL** under the release bars (SIGNOFF OPEN in run eco2-2) on the listed miss, setup +19.3 ps against +53.4 ps. Not signed off, and its hand-off is marked NOT SIGNED OFF | release-1.4-a ([record](runs/release-1.4-run.rst)) |
| 1.5 | New layouts of every level with release 1.4's function: the partitions' hold cells repaired at their cause, the top synthesized from the patched RTL with LANE_DISABLE in the scan chains, spares by a revised rule | 2c39806 | **SIGNOFF OPEN** on the listed power goals (SIGNOFF FAIL under the release bars); hand-off marked NOT SIGNED OFF | **SIGNOFF OPEN** on the listed power goals (SIGNOFF FAIL under the release bars); hand-off marked NOT SIGNED OFF | r15-1, r15-2, release-1.5 ([record](runs/release-1.5.rst)) |

Releases 1.0 to 1.2 were judged again at af1c0b3 in run release-1.4-c,
all ten runs SIGNOFF PASS with every figure equal to its record. Run
release-1.4-a withheld the hand-off of release 1.4's north revision;
`make handoff` now delivers it from its best routed database, marked NOT
SIGNED OFF with its pending row, as it does release 1.5 (see the
[hand-off document](doc/handoff.rst)). The release run of 1.5 at 2c39806
(release-1.5) rebuilt every layout of releases 1.0 to 1.5 of both
revisions from a clean checkout with its recorded DEF sum, and judged
release 1.5 with every figure equal to its record.
Each release and its own targets are described in
[Releases 1.0 to 1.4](runs/releases.rst).

## Building and testing

`make ci` is the test command, and continuous integration runs it from a
clean checkout through [.ci/run](.ci/run). The main commands are:

| Command | What it does |
|---|---|
| `make ci` | Lock, design and testbench checks of every level and of the later releases' tops, coverage and mutants of release 1.0's levels, the lane's flow through placement with its floorplan, scan and equivalence checks, early sign-off of every level, the return buffer's proof, the layer comparison's test and the clock gates' test-enable test |
| `make synth` | Synthesis of the three levels into `build/LEVEL/synth.v` |
| `make gds` | Layout of every level to GDS and the partitions' views (`NORTH=1` for the north revision) |
| `make signoff` | Every release of both revisions from a clean checkout to GDS, the sign-off command on every layout, the floorplan checks and the own checks (`NORTH=1` or `NORTH=0` for one revision, `RELEASES="1.3 1.4"` for the releases named) |
| `make own-checks` | Scan shift, four-state reset, flat timing and clock slew on the routed layouts |
| `make handoff` | The hand-off views of every release, or of those that `RELEASES` names, in `build/handoff/RELEASE/REVISION` |

A release run uses the release bars, for example
`make signoff SIGNOFF_FLAGS=--release RELEASES="1.3 1.4"` followed by
`make handoff RELEASES="1.3 1.4"`. Every other target is described in
[Make targets](doc/make_targets.rst). `build/` may be a link to a folder
elsewhere, and it is never committed.

## Tools

The project needs the sign-off command `signoff`, Verilator, Yosys,
OpenROAD, KLayout and SymbiYosys, and the team's synthesis, layout,
simulation and equivalence tools. [tools/README.rst](tools/README.rst)
names those four with their versions and says which tool runs each step.

## Not checked, and still open

- **Release 1.5's power.** Every level misses its power goal (3% under
  release 1.3 in the partitions, and the top's goal that counts on them):
  lane 53.915 and 53.852 mW against 52.38 and 52.31, leaf 56.024 and
  56.031 against 54.43 and 54.45, top 276.91 and 276.65 against 269.8 and
  269.4 (r15-1, r15-2). The 3% lies in the SRAMs' and registers' clock
  pins, which the RTL's clocking sets. The goals stand in
  `signoff/pending`, so release 1.5 is not signed off
  ([record](runs/release-1.5.rst)). Tries after the release run (r15-g1,
  not adopted) gave the leaf clock gates from synthesis: with wider tree
  clusters the base leaf meets its goal at 54.380 mW and passes sign-off,
  the north one misses at 54.617 mW, and the hold cells rise to 1,209 and
  1,403. The lane has no enable that synthesis can gate.
- **Release 1.5's leaf hold cells and repeaters.** The leaf keeps 733 and
  681 hold cells against the 699 and 654 asked for, and the lane (546 and
  613) and the north leaf (1,332) have more repeaters than release 1.3
  (507, 560 and 1,308). These are not sign-off figures, and they stand in
  `signoff/pending` as the project's own rows.
- **Throughput on keys that share a leaf index.** Keys that read one leaf
  index share its bank at one key per cycle. The reference model gives the
  DPT entries of a route one shared leaf index, so tables of short routes
  resolved in the DPT, with uniformly random keys, fall well below 3.5
  lookups per cycle. The bench measures only the random-route workload, on
  which the keys spread over the banks, and the interface document asks
  software for a leaf index per DPT leaf entry.
- **Glitch noise.** No check analyses it, since sign-off times the coupled
  delay only. The tops from release 1.2 on are laid out without the layout
  tool's buffering against coupling noise. The records argue, and no tool
  checks, that with no asynchronous input into a partition crosstalk acts
  on these paths only through delay. The coupling share of the top's
  clock leaves and partition inputs is measured against no limit
  ([release 1.2](runs/release-1.2.rst), [release 1.3](runs/release-1.3.rst)).
- **Key inputs.** They are still the top's largest hold group (336 of 623
  cells in release 1.5). Release 1.5 measured the cause: the 38 ps between
  the early arrival of the register that the input budgets count from and
  the late arrival at the ingress registers, on about 300 ps of tree under
  the 5% derates, against a 0 ps minimum input delay. No layout change was
  tried ([release 1.5](runs/release-1.5.rst)).
- **Release 1.4, north revision.** Setup at SS misses its goal, +19.3 ps
  against +53.4 ps (eco2-2, release-1.4-a). It stands in `signoff/pending`
  ([release 1.4](runs/release-1.4.rst)), and the revision's hand-off is
  marked NOT SIGNED OFF.
- **Spare flops.** They are outside the scan chains, so release 1.4's four
  LANE_DISABLE registers and their next-state gates are not scan-tested
  ([release 1.4](runs/release-1.4.rst)). In release 1.5 those registers
  are synthesized scan flops in chain 10.
- **SRAMs.** Timing, power and IR drop through the SRAMs are estimates.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, hand-off, north-pin map, constraints, design review, make targets |
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | The RTL, model and testbench patches of releases 1.1 and 1.4, their design descriptions and make rules |
| `tb/` | The top-level testbench, and cell models for the project's own simulations |
| `model/` | The Python reference model and the case generator |
| `tests/cases/` | Route tables and expected results written by the model |
| `constraints/` | SDC of each level and mode |
| `flow/` | Layout stages and their settings |
| `scripts/` | The project's own checks beside the sign-off |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | The table of runs, a record of each run that decided something, and the releases |
