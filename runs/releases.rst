Releases 1.0 to 1.4
===================

Two outline revisions are built from the same synthesized netlist of every
level: the base revision (334.544 x 450.240 um) and the north revision,
which gives up a strip along the north edge for the packet buffer to our
north (334.544 x 410.400 um). The RTL is frozen at 58d8e5d (record `RTL
freeze <rtl-freeze.rst>`__). Every release below is judged in both
revisions, and every figure names its run in the table of runs (`Runs
<README.rst>`__).

Status at release 1.4
---------------------

One ``make signoff`` from a clean checkout at commit 7aee1e7, with an
empty ``build/``, rebuilt every level of both revisions to GDS and ran the
sign-off command on each, and every level of both revisions ends SIGNOFF
PASS (run clean-1, record `Both revisions from a clean checkout
<signoff-clean.rst>`__). The same run's own checks failed flat timing of
the base by 1.7 ps on the layout tool's own extraction. With the flow's
coupled extraction (commit 2141f27, run flat-1) the own checks pass on the
same layouts.

The release run at commit 53c7abd (release-1) repeated it with the release
bars: every level of both revisions SIGNOFF PASS, the floorplan and own
checks passing in both, and ``make handoff`` complete for both revisions.
The release run of 1.1 at commit 46af3c8 (release-1.1) did the same for
release 1.0 and the ECO's top of both revisions, all SIGNOFF PASS, and
``make handoff`` delivered both releases. Release 1.2, a new layout of the
top with fewer hold and repeater cells, ends SIGNOFF PASS in both
revisions in runs r12-1 and r12-2 (commit 055e5a6). The release run of 1.2
at commit 5c65708 (release-1.2-b) built and judged all three releases of
both revisions from a clean checkout, all SIGNOFF PASS, and ``make
handoff`` delivered all three.

Release 1.3, spare cells in the base layers of every level, ends SIGNOFF
PASS at every level of both revisions (runs r13-1 and r13-2). Release 1.4,
LANE_DISABLE made on the 1.3 top in the metal layers alone, ends SIGNOFF
PASS in the base revision (eco2-1) and SIGNOFF OPEN in the north revision
(eco2-2), whose setup misses its goal by 34 ps.

Releases 1.3 and 1.4 are commit af1c0b3. Their release run is split by
release (record `Release run of releases 1.0 to 1.4
<release-1.4-run.rst>`__). Part release-1.4-a built and judged releases
1.3 and 1.4 of both revisions from a clean checkout of af1c0b3. Every
final DEF equalled those of the runs of record, and every figure equalled
its record. Seven runs ended SIGNOFF PASS. Release 1.4's north top ended
SIGNOFF FAIL on its pending setup goal, which the release bars do not
accept. The own checks of both releases passed, and ``make handoff``
delivered release 1.3 and release 1.4's base revision.

Part release-1.4-c ran releases 1.0 to 1.2 at the same commit from a new
clean checkout, after a first attempt (release-1.4-b) had stopped on a
full disk. It rebuilt all ten layouts with release 1.2's DEF sums, all ten
sign-off runs ended SIGNOFF PASS with every figure equal to its record,
the own checks of both revisions passed, and ``make handoff`` delivered
releases 1.0 to 1.2 of both revisions. So every release, 1.0 to 1.4, of
both revisions is built and judged at release commit af1c0b3. All 18 runs
end SIGNOFF PASS except release 1.4's north top, the listed miss.

Release 1.0
-----------

Release 1.0 is the design at commit 53c7abd: the RTL frozen at 58d8e5d,
both outline revisions, and the record of sign-off figures from run
clean-1. From a clean checkout of 53c7abd beside the specification's lock,
with an empty ``build/``, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt
every level of both revisions and ran the sign-off command with the
release bars on each, then ``make handoff`` wrote the hand-off views of
both revisions (run release-1, record `Release 1.0 <release-1.0.rst>`__).
Every level of both revisions ended SIGNOFF PASS with nothing open, its
figures equal to the record, the lock check passing, and the floorplan and
own checks passing in both revisions. The hand-off holds 36 files for the
base and 37 for the north revision. Every figure in the README's targets
table was compared with that run.

The commits after 53c7abd add release 1.1 beside it (the ECO's patches,
scripts, sign-off configuration and make rules, with the top's shared
sign-off settings moved into a file that both configurations include).
Release 1.0's RTL, testbench and layout scripts are unchanged, and the
release run of 1.1 rebuilt release 1.0's levels with every figure equal to
the record of clean-1.

Closed: every target in the README's targets table for both revisions, the
two bench weaknesses (lane mutant #25 and leaf mutant #16 are now caught),
the return buffer's proof at depths 8, 14 and 24, and the routed netlists
of both revisions proved equal to the RTL.

Open, and written down where it is:

- The top's timing through the partitions' Liberty views is checked flat
  only by the project's own check.
- Timing through the SRAMs, power and IR drop rest on typical-only SRAM
  views and the specification's per-macro power, so they are estimates.
- The lock check is N/A in a clone with no lock beside it (clean-1).

Release 1.1
-----------

Release 1.1 adds the MISS_NEXT_HOP register (0x014). A result with
``hit`` 0 carries the next hop that software wrote there, so the action
stage can steer misses to its slow path. It is an engineering change order
on release 1.0's routed top of each revision. The RTL, model and testbench
of release 1.0 are unchanged, the change to them is the patches in
``eco/``, and the lane and leaf partitions are release 1.0's own.

+------------------------------------------+----------------+----------------+----------------------------+
| Target of the change                     | Base           | North          | Run                        |
+==========================================+================+================+============================+
| Cells added, at most twice the 483 that  | 361            | 401            | ``sabzevar_lpm_eco1-REV``  |
| the patched synthesis adds (966)         |                |                |                            |
+------------------------------------------+----------------+----------------+----------------------------+
| Cells of release 1.0 moved               | 0              | 0              | same                       |
+------------------------------------------+----------------+----------------+----------------------------+
| Nets rerouted (recorded)                 | 549            | 649            | same                       |
+------------------------------------------+----------------+----------------+----------------------------+
| Routed netlist equal to the patched RTL  | EQUIVALENT     | EQUIVALENT     | `ECO 1 <eco1.rst>`__       |
| (``make equivalence-sabzevar_lpm_eco1``) |                |                |                            |
+------------------------------------------+----------------+----------------+----------------------------+
| Sign-off of the ECO's top                | SIGNOFF PASS   | SIGNOFF PASS   | same                       |
+------------------------------------------+----------------+----------------+----------------------------+

Every target of the README's targets table holds for the ECO's top as for
release 1.0's, and the figures are in the record `ECO 1: MISS_NEXT_HOP on
the routed top (release 1.1) <eco1.rst>`__. The ECO is built by ``make
eco``, judged by ``make signoff`` beside release 1.0, and delivered by
``make handoff`` in ``build/handoff/1.1``.

Release 1.1 is the design at commit 46af3c8. From a clean checkout of
46af3c8 beside the specification's lock, with an empty ``build/``, ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt release 1.0 and the ECO in both
revisions and ran the sign-off command with the release bars on all eight
runs, then ``make handoff`` wrote both releases of both revisions (run
release-1.1, record `Release 1.1 <release-1.1.rst>`__, 149 and 6 minutes).
Every level of both revisions and the ECO's top of both ended SIGNOFF PASS
with nothing open, every figure equal to its record (clean-1 for release
1.0's levels, eco1-2 for the ECO's top), the lock check passing, and the
floorplan and own checks of both releases passing in both revisions. The
hand-off of release 1.1 holds 36 files for the base and 37 for the north
revision. Its lane and leaf files have the sums of release 1.0's, and its
north pin map equals release 1.0's. The commits after 46af3c8 change
documents and records only, and no file that a layout or a sign-off run
reads.

Open, as for release 1.0: timing through the SRAMs, power and IR drop rest
on typical-only SRAM views and the specification's per-macro power, so
they are estimates. The hold cells at the top and the delayed clock leaves
that the record `Top-level cells by class, release 1.0
<top-cells-1.0.rst>`__ counts are left for the next job.

Release 1.2
-----------

Release 1.2 keeps release 1.1's function and recovers the top's area and
power at its cause. Release 1.1 carried about 2,900 hold delay cells and
3,900 repeaters at the top of the base revision. Most of the hold cells
mended skew that the clock tree's estimate didn't foresee, or padded ends
that the routed layout met, and most repeaters guarded nets over the
partitions against coupling noise that no limit asks about. Release 1.2 is
a new layout of the top of each revision from the patched synthesis, on
release 1.0's partitions, floorplan, outline and pins, with these changes
(``flow/sabzevar_lpm_r12.tcl``, record `Release 1.2: the top's hold and
repeater cells <release-1.2.rst>`__):

- every level of the clock trunks under a non-default rule, which keeps
  the coupling that the tree's estimate leaves out off them
- ``axi_clk``'s follow of ``clk`` set at the fast corner, where the
  crossings' hold is judged (``flow/clock_follow.tcl``)
- hold repaired on the routed layout alone, on extracted timing, with
  delay cells chosen by the need, once behind each input's buffer for what
  all its loads lack, and upstream of an end whose setup slack can't take
  them
- no clock leaf delayed after routing
- the layout tool's own buffering against coupling noise turned off

+------------------------------------------+------------------------+------------------------+--------------------------+
| Target of release 1.2                    | Base                   | North                  | Run                      |
+==========================================+========================+========================+==========================+
| Hold delay cells at the top, at most 900 | 791                    | 655                    | cell classes, r12-1 and  |
| (1.1: 2,896 and 1,793)                   |                        |                        | r12-2 layouts            |
+------------------------------------------+------------------------+------------------------+--------------------------+
| Clock leaves delayed after routing (0)   | 0                      | 0                      | same                     |
+------------------------------------------+------------------------+------------------------+--------------------------+
| Top cell area, at most 1,850 and 1,975   | 1,751.9 um2            | 1,738.0 um2            | r12-1, r12-2             |
| um2 (1.1: 2,032.9 and 2,076.9)           |                        |                        |                          |
+------------------------------------------+------------------------+------------------------+--------------------------+
| Repeaters, no more than 1.1's (3,932 and | 3,144                  | 3,232                  | cell classes             |
| 4,473)                                   |                        |                        |                          |
+------------------------------------------+------------------------+------------------------+--------------------------+
| Power, no more than 1.1's (277.135 and   | 277.039 mW (top's own  | 276.581 mW (top's own  | r12-1, r12-2             |
| 276.829 mW)                              | 5.47)                  | 5.30)                  |                          |
+------------------------------------------+------------------------+------------------------+--------------------------+
| Setup at SS, at most 5 ps below 1.1's    | +40.7 ps               | +59.7 ps               | r12-1, r12-2             |
| (+16.0 and +37.3 ps)                     |                        |                        |                          |
+------------------------------------------+------------------------+------------------------+--------------------------+
| Hold at FF                               | +5.4 ps                | +6.2 ps                | r12-1, r12-2             |
+------------------------------------------+------------------------+------------------------+--------------------------+
| Static IR drop at the top (2.7%)         | 2.27%                  | 2.16%                  | r12-1, r12-2             |
+------------------------------------------+------------------------+------------------------+--------------------------+
| Port registers within 47 ps of their     | 29 ps                  | 26 ps                  | r12-1, r12-2             |
| mean                                     |                        |                        |                          |
+------------------------------------------+------------------------+------------------------+--------------------------+
| Routed netlist equal to the patched RTL  | EQUIVALENT             | EQUIVALENT             | `Release 1.2             |
| (``make r12-equivalence``)               |                        |                        | <release-1.2.rst>`__     |
+------------------------------------------+------------------------+------------------------+--------------------------+
| Sign-off                                 | SIGNOFF PASS           | SIGNOFF PASS           | r12-1, r12-2             |
+------------------------------------------+------------------------+------------------------+--------------------------+
| Flat timing across the hierarchy, SS     | +40.2, +5.3 ps         | +59.6, +6.2 ps         | ``make own-checks        |
| setup and FF hold                        |                        |                        | R12=1``, r12-own         |
+------------------------------------------+------------------------+------------------------+--------------------------+
| Twelve scan chains shift clean           | chains 10 and 11 of    | the same               | same                     |
|                                          | 1,868 and 276 flops    |                        |                          |
+------------------------------------------+------------------------+------------------------+--------------------------+
| SLVT share, at most 25%                  | 15.1%                  | 12.9%                  | layout flow, final stage |
+------------------------------------------+------------------------+------------------------+--------------------------+

The repeater target holds for the repeaters in all. By class, the slew and
load repeaters fell from 2,494 to 128 (base) and the setup rebuffers rose
from 1,432 to 3,016, since setup repair now buffers the long nets, mostly
with inverter pairs. The largest hold group is still the key inputs (330
and 362 cells). Under the locked 5% derates the 0 ps minimum input delay
costs each of them about 31 ps at the fast corner beyond the uncertainty
and the hold time.

Release 1.2 is built by ``make r12`` and judged by ``make signoff`` beside
releases 1.0 and 1.1, and ``make handoff`` delivers it in
``build/handoff/1.2``. ``make handoff-release HANDOFF_RELEASE=1.2`` on
runs r12-1 and r12-2 and the partitions' runs wrote 36 files for the base
and 37 for the north revision. The lane and leaf files have release 1.0's
sums, and the north pin map equals release 1.0's.

Release 1.2 is the design at commit 5c65708. From a clean checkout of it
beside the specification's lock, with an empty ``build/``, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt releases 1.0, 1.1 and 1.2 in both
revisions and ran the sign-off command with the release bars on all ten
runs, then ``make handoff`` wrote all three releases of both revisions
(run release-1.2-b, 160 and 5 minutes). Every run ended SIGNOFF PASS with
nothing open and every figure equal to its record (clean-1, eco1-2, r12-1
and r12-2), every final DEF had the same sum as the one its recorded run
judged, the floorplan checks found no failure, and the own checks of all
three releases passed in both revisions. The hand-off of release 1.2 holds
36 files for the base and 37 for the north revision. Its lane and leaf
files have release 1.0's sums, and its north pin map equals release
1.0's. The commits after 5c65708 add measurement scripts and records and
change no layout.

Release 1.3
-----------

Release 1.3 gives every level spare cells in its base layers, so that a
later change can be made in the metal layers alone, and changes no
function. The spares stand in clusters. Every synthesized cell lies within
50 um of a complete cluster, the spares take 3% of the level's cell area,
shared out by the logic that each cluster serves, and each cluster's mix
of flops, inverters, NAND2, NOR2, AOI22, XOR2, strong buffers and delay
cells follows the level's netlist, with one spare clock gate a level (the
spare cell document, "Spare cells"). Every input is tied low through a tie
cell of its cluster, and each spare flop hangs on a nearby clock leaf that
has slack to spare. The spares went onto fill sites of the routed layouts
of release 1.0's partitions and release 1.2's tops by a scripted stage, so
no cell moved (``flow/spares.tcl``, record `Release 1.3: spare cells in
the base layers <release-1.3.rst>`__).

+------------------------------------+------------------------+------------------------+--------------------------+
| Target of release 1.3              | Base                   | North                  | Run                      |
+====================================+========================+========================+==========================+
| Every synthesized cell within 50   | lane 45.1, leaf 49.1,  | lane 46.3, leaf 49.4,  | ``make spare-check``     |
| um of a complete cluster           | top 48.6 um            | top 46.2 um            |                          |
+------------------------------------+------------------------+------------------------+--------------------------+
| Spares 2 to 4% of the cell area    | lane 2.76%, leaf       | lane 2.78%, leaf       | same                     |
|                                    | 2.90%, top 2.92%       | 2.95%, top 2.77%       |                          |
+------------------------------------+------------------------+------------------------+--------------------------+
| Sign-off                           | SIGNOFF PASS at every  | SIGNOFF PASS at every  | r13-2 (base), r13-1 and  |
|                                    | level                  | level                  | r13-2 (north)            |
+------------------------------------+------------------------+------------------------+--------------------------+
| Setup at SS within 5 ps of the     | lane +61.1, leaf       | lane +56.9, leaf       | same                     |
| release before                     | +35.9, top +40.2 ps    | +35.4, top +58.4 ps    |                          |
+------------------------------------+------------------------+------------------------+--------------------------+
| Hold at FF                         | lane +8.2, leaf +4.1,  | lane +7.3, leaf +7.7,  | same                     |
|                                    | top +3.8 ps            | top +4.5 ps            |                          |
+------------------------------------+------------------------+------------------------+--------------------------+
| Top power at most 1% over release  | 277.70 mW (spares      | 277.25 mW (spares      | same                     |
| 1.2 (279.8 and 279.3 mW)           | 0.66)                  | 0.67)                  |                          |
+------------------------------------+------------------------+------------------------+--------------------------+
| Placement of the release before    | 0 changes at every     | 0 changes at every     | same                     |
| kept (``frozen``)                  | level                  | level                  |                          |
+------------------------------------+------------------------+------------------------+--------------------------+
| Flat timing, SS setup and FF hold  | +39.7, +3.7 ps         | +58.4, +4.5 ps         | ``make own-checks        |
|                                    |                        |                        | R13=1``                  |
+------------------------------------+------------------------+------------------------+--------------------------+
| Twelve scan chains shift clean,    | chains of release 1.2  | the same               | same                     |
| spare flops off them               |                        |                        |                          |
+------------------------------------+------------------------+------------------------+--------------------------+
| Static IR drop at the top (2.7%)   | 2.27%                  | 2.17%                  | r13-2                    |
+------------------------------------+------------------------+------------------------+--------------------------+

``make r13`` builds the six layouts, ``make signoff`` judges them beside
the earlier releases, and ``make handoff`` delivers release 1.3 with each
level's spare map and a constraint file that keeps the spares.

Release 1.4
-----------

Release 1.4 adds LANE_DISABLE (CONTROL bits 7:4). A 1 in bit 4+N closes
key port N while the other lanes go on at full rate (the interface
document, "Sabzevar-LPM interface"). It is made on release 1.3's routed
top of both revisions by a scripted change in the metal layers alone,
which connects spare cells and rewires the nets that it touches
(``flow/eco2.tcl``, record `Release 1.4: LANE_DISABLE in the metal layers
<release-1.4.rst>`__). The chip team's guide to such a change is the
document "Metal-only changes on Sabzevar-LPM".

+----------------------------------+------------------------+------------------------+--------------------------------+
| Target of release 1.4            | Base                   | North                  | Run                            |
+==================================+========================+========================+================================+
| Metal-only: no cell added,       | 0, 0, 0, 0 and 274     | 0, 0, 0, 0 and 202     | eco2-1, eco2-2                 |
| removed, moved or resized        | nets rerouted          | nets rerouted          |                                |
| (``frozen``)                     |                        |                        |                                |
+----------------------------------+------------------------+------------------------+--------------------------------+
| Masks that changed               | M1 to M7 and V1 to V6  | the same               | ``scripts/layer_changes.py``,  |
|                                  | (M8, M9, V7, V8        |                        | ``frozen``                     |
|                                  | unchanged)             |                        |                                |
+----------------------------------+------------------------+------------------------+--------------------------------+
| Routed netlist equal to the      | equiv and rtl PASS     | equiv and rtl PASS     | same                           |
| patched RTL                      |                        |                        |                                |
+----------------------------------+------------------------+------------------------+--------------------------------+
| Patched bench on the routed      | gatesim PASS           | gatesim PASS           | same                           |
| netlist, LANE_DISABLE tests      |                        |                        |                                |
| among them                       |                        |                        |                                |
+----------------------------------+------------------------+------------------------+--------------------------------+
| Setup at SS within 5 ps of       | +40.2 ps (goal +35.1)  | **+19.3 ps (goal       | same                           |
| release 1.3                      |                        | +53.4), missed**       |                                |
+----------------------------------+------------------------+------------------------+--------------------------------+
| Hold at FF                       | +4.1 ps                | +4.5 ps                | same                           |
+----------------------------------+------------------------+------------------------+--------------------------------+
| Sign-off                         | SIGNOFF PASS           | SIGNOFF OPEN (setup    | same                           |
|                                  |                        | goal, pending)         |                                |
+----------------------------------+------------------------+------------------------+--------------------------------+
| Flat timing, SS setup and FF     | +39.7, +4.1 ps         | +16.3, +4.6 ps         | ``make own-checks ECO2=1``     |
| hold                             |                        |                        |                                |
+----------------------------------+------------------------+------------------------+--------------------------------+
| Spares used                      | 88 of 515              | 83 of 506              | ``make spare-map-eco2``        |
+----------------------------------+------------------------+------------------------+--------------------------------+

In the north revision lane 3's lookup enable already runs 400 um from the
north-west corner through repair buffers with about 70 ps of slack, and
each of four ways of adding its gate there from spares cost 40 to 50 ps.
The miss stands in ``signoff/pending`` with its figure. The four
lane-disable registers are spare flops outside the scan chains, so scan
does not test them.

In run release-1.4-a ``make handoff`` delivered release 1.4's base
revision and withheld the north one, because the hand-off then took PASS
runs only. Release 1.5 changes ``make handoff`` so that such a revision is
delivered marked NOT SIGNED OFF.
