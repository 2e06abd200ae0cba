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
pins on the east edge, and the M7 bands kept free for the chip's NoC. The
north revision is in `doc/images/sabzevar_lpm-north_routed.png`.*

## Status

Two outline revisions are built from the same synthesized netlist of every
level: the base revision (334.544 x 450.240 um) and the north revision,
which gives up a strip along the north edge for the packet buffer to our
north (334.544 x 410.400 um). One `make signoff` from a clean checkout at
commit 7aee1e7, with an empty `build/`, rebuilt every level of both
revisions to GDS and ran the sign-off command on each, and every level of
both revisions ends **SIGNOFF PASS** (`runs/signoff-clean.rst`). The same
run's own checks failed flat timing of the base by 1.7 ps on the layout
tool's own extraction; with the flow's coupled extraction (commit 2141f27)
the own checks pass on the same layouts. The release run at commit 53c7abd (release-1) repeated it with the
release bars: every level of both revisions **SIGNOFF PASS**, the
floorplan and own checks passing in both, and `make handoff` complete for
both revisions. The release run of 1.1 at commit 46af3c8 (release-1.1)
did the same for release 1.0 and the ECO's top of both revisions, all
**SIGNOFF PASS**, and `make handoff` delivered both releases. Release 1.2,
a new layout of the top with fewer hold and repeater cells, ends **SIGNOFF
PASS** in both revisions in runs r12-1 and r12-2 (commit 055e5a6), and the
release run of 1.2 at commit 5c65708 (release-1.2-b) built and judged all
three releases of both revisions from a clean checkout, all **SIGNOFF
PASS**, and `make handoff` delivered all three. Release 1.3, spare cells in the base layers of every level, ends
**SIGNOFF PASS** at every level of both revisions (runs r13-1 and r13-2).
Release 1.4, LANE_DISABLE made on the 1.3 top in the metal layers alone,
ends **SIGNOFF PASS** in the base revision (eco2-1) and **SIGNOFF OPEN**
in the north revision (eco2-2), whose setup misses its goal by 34 ps.
Releases 1.3 and 1.4 are commit af1c0b3. Their release run is split by
release (`runs/release-1.4-run.rst`). Part release-1.4-a built and judged
releases 1.3 and 1.4 of both revisions from a clean checkout of af1c0b3.
Every final DEF equalled those of the runs of record, and every figure
equalled its record. Seven runs ended **SIGNOFF PASS**. Release 1.4's
north top ended **SIGNOFF FAIL** on its pending setup goal, which the
release bars do not accept. The own checks of both releases passed, and
`make handoff` delivered release 1.3 and release 1.4's base revision.
Part release-1.4-c ran releases 1.0 to 1.2 at the same commit from a new
clean checkout, after a first attempt (release-1.4-b) had stopped on a
full disk. It rebuilt all ten layouts with release 1.2's DEF sums, all ten
sign-off runs ended **SIGNOFF PASS** with every figure equal to its
record, the own checks of both revisions passed, and `make handoff`
delivered releases 1.0 to 1.2 of both revisions. So every release, 1.0 to
1.4, of both revisions is built and judged at release commit af1c0b3;
all 18 runs end **SIGNOFF PASS** except release 1.4's north top, the
listed miss.

The RTL is frozen at 58d8e5d (`runs/rtl-freeze.rst`). Figures name their
run in `runs/README.rst`.

| Target (the specification's) | Base | North | Run |
|---|---|---|---|
| At least 3.5 lookups per cycle on the random-route workload | 4.000 | same RTL | bench `+test=workload`, clean-1 |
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
| Routed netlist equal to the RTL (`make equivalence-LEVEL`) | lane, leaf, top EQUIVALENT | lane, leaf, top EQUIVALENT | `runs/north-revision.rst` |
| Planned size (lane about 5,000, leaf 16,000, top 10,000 synthesized) | lane 4,842, leaf 16,573, top 8,219 synthesized; 103,730 placed in all with taps (lane 13,415 each, leaf 24,139, top 25,931) | same netlists | clean-1 |

The lane needs far fewer cells than the first plan's 22,000, and no logic
is added to reach a size; the specification says why. Power and drop rest
on the SRAMs' typical views and the specification's power figures for
them, so they are estimates, and so is every path through an SRAM.

## Release 1.0

Release 1.0 is the design at commit 53c7abd: the RTL frozen at 58d8e5d,
both outline revisions, and the record of sign-off figures from run
clean-1. From a clean checkout of 53c7abd beside the specification's lock,
with an empty `build/`, `make signoff SIGNOFF_FLAGS=--release` rebuilt
every level of both revisions and ran the sign-off command with the
release bars on each, then `make handoff` wrote the hand-off views of both
revisions (run release-1, `runs/release-1.0.rst`). Every level of both revisions ended SIGNOFF PASS with nothing open, its
figures equal to the record, the lock check passing, and the floorplan and
own checks passing in both revisions; the hand-off holds 36 files for the
base and 37 for the north revision. Every figure in this README was
compared with that run. The
commits after 53c7abd add release 1.1 beside it (the ECO's patches,
scripts, sign-off configuration and make rules, with the top's shared
sign-off settings moved into a file that both configurations include);
release 1.0's RTL, testbench and layout scripts are unchanged, and the
release run of 1.1 rebuilt release 1.0's levels with every figure equal to
the record of clean-1.

Closed: every target in the table above for both revisions, the two bench
weaknesses (lane mutant #25 and leaf mutant #16 are now caught), the
return buffer's proof at depths 8, 14 and 24, and the routed netlists of
both revisions proved equal to the RTL.

Open, and written down where it is: the top's timing through the
partitions' Liberty views is checked flat only by the project's own check;
timing through the SRAMs, power and IR drop rest on typical-only SRAM
views and the specification's per-macro power, so they are estimates; and
the lock check is N/A in a clone with no lock beside it (clean-1).

## Release 1.1

Release 1.1 adds the MISS_NEXT_HOP register (0x014): a result with `hit`
0 carries the next hop that software wrote there, so the action stage can
steer misses to its slow path. It is an engineering change order on
release 1.0's routed top of each revision. The RTL, model and testbench of
release 1.0 are unchanged, the change to them is the patches in `eco/`,
and the lane and leaf partitions are release 1.0's own.

| Target of the change | Base | North | Run |
|---|---|---|---|
| Cells added, at most twice the 483 that the patched synthesis adds (966) | 361 | 401 | `sabzevar_lpm_eco1-REV` |
| Cells of release 1.0 moved | 0 | 0 | same |
| Nets rerouted (recorded) | 549 | 649 | same |
| Routed netlist equal to the patched RTL (`make equivalence-sabzevar_lpm_eco1`) | EQUIVALENT | EQUIVALENT | `runs/eco1.rst` |
| Sign-off of the ECO's top | SIGNOFF PASS | SIGNOFF PASS | same |

Every target of the table above holds for the ECO's top as for release
1.0's; the figures are in `runs/eco1.rst`. The ECO is built by `make eco`,
judged by `make signoff` beside release 1.0, and delivered by `make
handoff` in `build/handoff/1.1`.

Release 1.1 is the design at commit 46af3c8. From a clean checkout of
46af3c8 beside the specification's lock, with an empty `build/`, `make
signoff SIGNOFF_FLAGS=--release` rebuilt release 1.0 and the ECO in both
revisions and ran the sign-off command with the release bars on all eight
runs, then `make handoff` wrote both releases of both revisions (run
release-1.1, `runs/release-1.1.rst`, 149 and 6 minutes). Every level of
both revisions and the ECO's top of both ended SIGNOFF PASS with nothing
open, every figure equal to its record (clean-1 for release 1.0's levels,
eco1-2 for the ECO's top), the lock check passing, and the floorplan and
own checks of both releases passing in both revisions. The hand-off of
release 1.1 holds 36 files for the base and 37 for the north revision;
its lane and leaf files have the sums of release 1.0's, and its north pin
map equals release 1.0's. The commits after 46af3c8 change documents and
records only, and no file that a layout or a sign-off run reads.

Open, as for release 1.0: timing through the SRAMs, power and IR drop
rest on typical-only SRAM views and the specification's per-macro power,
so they are estimates; the hold cells at the top and the delayed clock
leaves that `runs/top-cells-1.0.rst` counts are left for the next job.

## Release 1.2

Release 1.2 keeps release 1.1's function and recovers the top's area and
power at its cause. Release 1.1 carried about 2,900 hold delay cells and
3,900 repeaters at the top of the base revision. Most of the hold cells
mended skew that the clock tree's estimate didn't foresee, or padded ends
that the routed layout met, and most repeaters guarded nets over the
partitions against coupling noise that no limit asks about. Release 1.2 is
a new layout of the top of each revision from the patched synthesis, on
release 1.0's partitions, floorplan, outline and pins, with these changes
(`flow/sabzevar_lpm_r12.tcl`, `runs/release-1.2.rst`):

- every level of the clock trunks under a non-default rule, which keeps
  the coupling that the tree's estimate leaves out off them;
- `axi_clk`'s follow of `clk` set at the fast corner, where the crossings'
  hold is judged (`flow/clock_follow.tcl`);
- hold repaired on the routed layout alone, on extracted timing, with delay
  cells chosen by the need, once behind each input's buffer for what all
  its loads lack, and upstream of an end whose setup slack can't take them;
- no clock leaf delayed after routing;
- the layout tool's own buffering against coupling noise turned off.

| Target of release 1.2 | Base | North | Run |
|---|---|---|---|
| Hold delay cells at the top, at most 900 (1.1: 2,896 and 1,793) | 791 | 655 | cell classes, r12-1 and r12-2 layouts |
| Clock leaves delayed after routing (0) | 0 | 0 | same |
| Top cell area, at most 1,850 and 1,975 um2 (1.1: 2,032.9 and 2,076.9) | 1,751.9 um2 | 1,738.0 um2 | r12-1, r12-2 |
| Repeaters, no more than 1.1's (3,932 and 4,473) | 3,144 | 3,232 | cell classes |
| Power, no more than 1.1's (277.135 and 276.829 mW) | 277.039 mW (top's own 5.47) | 276.581 mW (top's own 5.30) | r12-1, r12-2 |
| Setup at SS, at most 5 ps below 1.1's (+16.0 and +37.3 ps) | +40.7 ps | +59.7 ps | r12-1, r12-2 |
| Hold at FF | +5.4 ps | +6.2 ps | r12-1, r12-2 |
| Static IR drop at the top (2.7%) | 2.27% | 2.16% | r12-1, r12-2 |
| Port registers within 47 ps of their mean | 29 ps | 26 ps | r12-1, r12-2 |
| Routed netlist equal to the patched RTL (`make r12-equivalence`) | EQUIVALENT | EQUIVALENT | `runs/release-1.2.rst` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | r12-1, r12-2 |
| Flat timing across the hierarchy, SS setup and FF hold | +40.2, +5.3 ps | +59.6, +6.2 ps | `make own-checks R12=1`, r12-own |
| Twelve scan chains shift clean | chains 10 and 11 of 1,868 and 276 flops | the same | same |
| SLVT share, at most 25% | 15.1% | 12.9% | layout flow, final stage |

The repeater target holds for the repeaters in all. By class, the slew and
load repeaters fell from 2,494 to 128 (base) and the setup rebuffers rose
from 1,432 to 3,016, since setup repair now buffers the long nets, mostly
with inverter pairs. The largest hold group is still the key inputs (330
and 362 cells): under the locked 5% derates the 0 ps minimum input delay
costs each of them about 31 ps at the fast corner beyond the uncertainty
and the hold time. Release 1.2 is built by `make r12` and judged by `make
signoff` beside releases 1.0 and 1.1, and `make handoff` delivers it in
`build/handoff/1.2`. `make handoff-release HANDOFF_RELEASE=1.2` on runs
r12-1 and r12-2 and the partitions' runs wrote 36 files for the base and
37 for the north revision; the lane and leaf files have release 1.0's
sums, and the north pin map equals release 1.0's.

Release 1.2 is the design at commit 5c65708. From a clean checkout of it
beside the specification's lock, with an empty `build/`, `make signoff
SIGNOFF_FLAGS=--release` rebuilt releases 1.0, 1.1 and 1.2 in both
revisions and ran the sign-off command with the release bars on all ten
runs, then `make handoff` wrote all three releases of both revisions (run
release-1.2-b, `runs/release-1.2.rst`, 160 and 5 minutes). Every run ended
SIGNOFF PASS with nothing open and every figure equal to its record
(clean-1, eco1-2, r12-1 and r12-2), every final DEF had the same sum as
the one its recorded run judged, the floorplan checks found no failure,
and the own checks of all three releases passed in both revisions. The
hand-off of release 1.2 holds 36 files for the base and 37 for the north
revision; its lane and leaf files have release 1.0's sums, and its north
pin map equals release 1.0's. The commits after 5c65708 add measurement
scripts and records and change no layout.

## Release 1.3

Release 1.3 gives every level spare cells in its base layers, so that a
later change can be made in the metal layers alone, and changes no
function. The spares stand in clusters: every synthesized cell lies within
50 um of a complete cluster, the spares take 3% of the level's cell area,
shared out by the logic that each cluster serves, and each cluster's mix
of flops, inverters, NAND2, NOR2, AOI22, XOR2, strong buffers and delay
cells follows the level's netlist, with one spare clock gate a level
(`doc/spares.rst`). Every input is tied low through a tie cell of its
cluster, and each spare flop hangs on a nearby clock leaf that has slack to
spare. The spares went onto fill sites of the routed layouts of release
1.0's partitions and release 1.2's tops by a scripted stage, so no cell
moved (`flow/spares.tcl`, `runs/release-1.3.rst`).

| Target of release 1.3 | Base | North | Run |
|---|---|---|---|
| Every synthesized cell within 50 um of a complete cluster | lane 45.1, leaf 49.1, top 48.6 um | lane 46.3, leaf 49.4, top 46.2 um | `make spare-check` |
| Spares 2 to 4% of the cell area | lane 2.76%, leaf 2.90%, top 2.92% | lane 2.78%, leaf 2.95%, top 2.77% | same |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at every level | r13-2 (base), r13-1 and r13-2 (north) |
| Setup at SS within 5 ps of the release before | lane +61.1, leaf +35.9, top +40.2 ps | lane +56.9, leaf +35.4, top +58.4 ps | same |
| Hold at FF | lane +8.2, leaf +4.1, top +3.8 ps | lane +7.3, leaf +7.7, top +4.5 ps | same |
| Top power at most 1% over release 1.2 (279.8 and 279.3 mW) | 277.70 mW (spares 0.66) | 277.25 mW (spares 0.67) | same |
| Placement of the release before kept (`frozen`) | 0 changes at every level | 0 changes at every level | same |
| Flat timing, SS setup and FF hold | +39.7, +3.7 ps | +58.4, +4.5 ps | `make own-checks R13=1` |
| Twelve scan chains shift clean, spare flops off them | chains of release 1.2 | the same | same |
| Static IR drop at the top (2.7%) | 2.27% | 2.17% | r13-2 |

`make r13` builds the six layouts, `make signoff` judges them beside the
earlier releases, and `make handoff` delivers release 1.3 with each
level's spare map and a constraint file that keeps the spares.

## Release 1.4

Release 1.4 adds LANE_DISABLE (CONTROL bits 7:4): a 1 in bit 4+N closes
key port N while the other lanes go on at full rate (`doc/interface.rst`).
It is made on release 1.3's routed top of both revisions by a scripted
change in the metal layers alone, which connects spare cells and rewires
the nets that it touches (`flow/eco2.tcl`, `runs/release-1.4.rst`); the
chip team's guide to such a change is `doc/metal_eco.rst`.

| Target of release 1.4 | Base | North | Run |
|---|---|---|---|
| Metal-only: no cell added, removed, moved or resized (`frozen`) | 0, 0, 0, 0; 274 nets rerouted | 0, 0, 0, 0; 202 nets rerouted | eco2-1, eco2-2 |
| Masks that changed | M1 to M7 and V1 to V6; M8, M9, V7, V8 unchanged | the same | `scripts/layer_changes.py`, `frozen` |
| Routed netlist equal to the patched RTL | equiv and rtl PASS | equiv and rtl PASS | same |
| Patched bench on the routed netlist, LANE_DISABLE tests among them | gatesim PASS | gatesim PASS | same |
| Setup at SS within 5 ps of release 1.3 | +40.2 ps (goal +35.1) | **+19.3 ps (goal +53.4), missed** | same |
| Hold at FF | +4.1 ps | +4.5 ps | same |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (setup goal, pending) | same |
| Flat timing, SS setup and FF hold | +39.7, +4.1 ps | +16.3, +4.6 ps | `make own-checks ECO2=1` |
| Spares used | 88 of 515 | 83 of 506 | `make spare-map-eco2` |

In the north revision lane 3's lookup enable already runs 400 um from the
north-west corner through repair buffers with about 70 ps of slack, and
each of four ways of adding its gate there from spares cost 40 to 50 ps.
The miss stands in `signoff/pending` (`runs/release-1.4.rst`). The four
lane-disable registers are spare flops outside the scan chains, so scan
does not test them. `make handoff` delivers release 1.4 beside the others;
its north revision waits on the setup miss, since the hand-off takes PASS
runs only.

## Not checked, and still open

- **Glitch (functional) noise.** No check of any release analyses it. The
  sign-off command times the coupled delay only. Since release 1.2 the
  tops are laid out without the layout tool's own buffering against
  coupling noise; the records argue that, with no asynchronous input into
  a partition, crosstalk acts on these paths only through delay, and that
  argument is not checked by any tool. The coupling share of the top's
  clock leaves and partition inputs is measured against no limit
  (`make coupling-share`; `runs/release-1.2.rst` and
  `runs/release-1.3.rst`, section "Coupling").
- **Key inputs.** The key ports into the ingress are still the top's
  largest hold group (330 and 362 cells in release 1.2). Why holding the
  ingress registers 25 to 40 ps ahead by the clock tree did not lower the
  count was not worked out (`runs/release-1.2.rst`).
- **Release 1.4, north revision.** Setup at SS misses its goal: +19.3 ps
  against +53.4 ps (eco2-2, release-1.4-a); it stands in `signoff/pending`,
  and the hand-off of that revision is withheld.
- **Spare flops.** Spare flops are outside the scan chains, so the four
  LANE_DISABLE registers that release 1.4 makes from them, and their
  next-state gates, are not scan-tested.
- **SRAMs.** Timing, power and IR drop through the SRAMs rest on their
  typical views and the specification's power figures: estimates.

## Using it

The tools the project needs are the sign-off command `signoff`, Verilator,
Yosys, OpenROAD, KLayout and SymbiYosys, and the team's synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: design, testbench, coverage and mutant checks of every level, lock, design and bench checks of the patched tops of releases 1.1 to 1.4 and of every 1.3 level, the lane's flow through placement with its floorplan and scan check and equivalence with the RTL, early sign-off of every level, the return buffer's proof, and the layer comparison's test |
| `make synth` | Synthesis of the three levels into `build/LEVEL/synth.v` |
| `make place`, `make gds` | Layout of every level to placement, or to GDS and the partitions' views; `NORTH=1` builds the north revision into `build/LEVEL-north` |
| `make floorplan-check` | Utilization, channels, pin sides and edges, macro order and orientation, chains, layers and SLVT share of each level's final DEF; with `NORTH=1` also against the base revision's DEF |
| `make signoff` | Both revisions from a clean checkout to GDS with every release, the sign-off command on each level (partitions first) and on each later release's layouts, the floorplan checks, the project's own checks of every release, the spare rules and release 1.4's swapped-tap equivalence test; `NORTH=1` or `NORTH=0` runs one revision, and `RELEASES="1.3 1.4"` (any of 1.0 to 1.4) judges only the releases named, after building every layout that they start from |
| `make own-checks` | Scan shift, four-state reset, flat timing and clock slew on the routed layouts (`NORTH=1` for the north revision, `ECO=1`, `R12=1`, `R13=1` and `ECO2=1` for releases 1.1 to 1.4) |
| `make eco` | Release 1.1's ECO on the routed top of both revisions, into `build/sabzevar_lpm_eco1` and `build/sabzevar_lpm_eco1-north` |
| `make handoff` | Views, netlists, parasitics, constraints and report summaries of both revisions of every release (or of those that `RELEASES` names) in `build/handoff/RELEASE/REVISION`, with the spare maps from release 1.3 (`doc/handoff.rst`); a revision whose runs are not all PASS is not delivered, and the command then fails at its end |
| `make r12`, `make r12-equivalence` | Release 1.2's top of a revision (`NORTH=1` for the north), and its routed netlist's equivalence with the patched RTL |
| `make clock-error CLOCK_LAYOUT=L`, `make clock-stages ... CLOCK_TREE_GROUP=G` | The clock tree estimate's error at every sink of the top's layout `L` by group, and stage by stage above group `G` (`make clock-stages-test` shows the stage script refusing altered trees) |
| `make hold-paths CLOCK_LAYOUT=L` | The top's hold cells by the launch and capture of the paths that they serve |
| `make cell-classes` | Cells of every level's final DEF by class, spares among them, for releases 1.0 to 1.3 (`make cell-classes-test` shows it refusing an unclassified cell) |
| `make r13`, `make spare-check` | Release 1.3's layouts of every level with spare cells, and the reach, area and tie rules of each (`make spare-check-test` shows the check refusing a layout with a cluster removed and one with an open spare pin) |
| `make eco2`, `make spare-map-eco2` | Release 1.4's metal-only change on the 1.3 top of both revisions, and the map of the spares it used |
| `make layer-changes`, `make eco2-tap-swap-test` | Release 1.4's wires and vias changed on each layer against release 1.3's DEF (`make layer-changes-test` shows the comparison reading a known change and refusing two broken DEFs), and the routed netlist's equivalence with the patched RTL beside its refusal of a copy with two lanes' write-data taps swapped (`NORTH=1` for the north revision) |
| `make coupling-share` | Coupling share of the top's clock leaves and partition inputs from sign-off's parasitics (`make coupling-share-test` shows it refusing a cut SPEF) |
| `make view-corners` | Every partition and hand-off timing view: each delay arc faster at fast than at typical, and there than at slow (`make view-corners-test` shows it refusing the slow view written as the fast one) |
| `make north-pin-map` | `doc/north_pin_map.rst` from both revisions' final DEFs; fails if a pin moved |
| `make bump-sources` | The top's supply feed points at the chip's bumps, for sign-off |
| `make north-faults` | The north revision's floorplan checks and the pin map, each seen failing on an altered DEF |
| `make formal` | Proof that a return buffer never overflows, at depths 8, 14 and 24 |
| `make equivalence-LEVEL` | Equivalence of a level's netlist with its RTL (`EQ_NETLIST_LEVEL` names a routed one) |
| `python3 model/generate_cases.py` | Rebuilds the testbench's route cases in `tests/cases/` |

`build/` may be a link to a folder elsewhere; it is never committed.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, hand-off views, north-pin map, constraints, design review |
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
| `runs/` | The table of runs and a record of each run that decided something |
