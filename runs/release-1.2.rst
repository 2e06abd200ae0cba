Release 1.2: the top's hold and repeater cells
==============================================

Release 1.2 is a new layout of the top of both revisions from release
1.1's function (the patched synthesis that ``make eco-tree`` and
``synth-sabzevar_lpm_eco1`` build), on release 1.0's partitions, floorplan,
outline and pins. It changes no function and no test. Its layout is built
by ``flow/r12.mk`` into ``build/sabzevar_lpm_r12`` and
``build/sabzevar_lpm_r12-north`` with the settings of
``flow/sabzevar_lpm_r12.tcl`` on top of the level's own, and judged by
``signoff/sabzevar_lpm_r12.toml``. Releases 1.0 and 1.1 take none of these
settings, and their layouts rebuilt at this commit gave final DEFs with
the same sums as release 1.1's clean-checkout build.

Figures come from the layouts of this commit's tree, built by ``make
r12-gds`` and ``make r12-gds NORTH=1``, and from sign-off runs r12-1
(base) and r12-2 (north). The release run (section "Release run") rebuilt
the same layouts from a clean checkout of commit 5c65708, with every final
DEF equal to those that r12-1 and r12-2 judged.
The release run of 1.0 to 1.4 at commit af1c0b3 (part release-1.4-c,
``runs/release-1.4-run.rst``) rebuilt releases 1.0 to 1.2 of both
revisions again with the same final DEF sums, judged them with the release
bars (all ten runs PASS, every figure equal to its record) and handed them
off.

Release run
-----------

Release 1.2 is commit 5c65708. It was built and judged from a fresh clone
of main at that commit, beside the specification's lock, with ``build/``
a link to an empty folder under ``/var/cache`` (run release-1.2-b):

::

  make signoff SIGNOFF_FLAGS=--release
  make handoff

``make signoff`` synthesized the three levels, built both revisions of
release 1.0 to GDS, made release 1.1's ECO on the routed top of each, built
release 1.2's top of each (``make r12-gds``), then ran the sign-off command
with the release bars on all ten runs, each compared with its record in
``runs/signoff.csv`` (clean-1 for release 1.0's levels, eco1-2 for release
1.1's top, r12-1 and r12-2 for release 1.2's top), then the floorplan checks
and the own checks of all three releases. It started at 01:51 UTC and
took 160 minutes; ``make handoff`` then took 5.

========================= ======= ======= ========= ======== ============ ==========
Run                       Verdict Checks  Setup SS  Hold FF  Drop (worse) Cell area
========================= ======= ======= ========= ======== ============ ==========
lpm_lane-base             PASS    29      +62.8 ps  +8.2 ps  0.27%        1,113.8
lpm_leaf-base             PASS    29      +35.7 ps  +3.9 ps  0.16%        2,847.2
sabzevar_lpm-base         PASS    30      +16.0 ps  +3.6 ps  2.27%        1,988.7
sabzevar_lpm_eco1-base    PASS    31      +16.0 ps  +5.3 ps  2.27%        2,032.9
sabzevar_lpm_r12-base     PASS    31      +40.7 ps  +5.4 ps  2.27%        1,751.9
lpm_lane-north            PASS    29      +57.1 ps  +6.2 ps  0.23%        1,107.6
lpm_leaf-north            PASS    29      +36.2 ps  +7.6 ps  0.15%        2,820.2
sabzevar_lpm-north        PASS    30      +37.7 ps  +10.0 ps 2.16%        2,029.7
sabzevar_lpm_eco1-north   PASS    31      +37.3 ps  +8.9 ps  2.16%        2,076.9
sabzevar_lpm_r12-north    PASS    31      +59.7 ps  +6.2 ps  2.16%        1,738.0
========================= ======= ======= ========= ======== ============ ==========

Every run ended ``SIGNOFF PASS`` under ``--release``, with ``not_run``
empty in every report. Not applicable: ``antenna`` (the kit has no antenna
rules), ``rebuilt`` (no rebuilt view) and ``faults`` (no fault is listed)
at every level; ``frozen`` at release 1.0's levels (their configurations
freeze nothing); ``levels`` at the partitions (no hardened block inside).
Release 1.2's runs passed ``frozen`` (ports, pins, pin order and outline:
0 changes) against release 1.1's final DEF of the same revision, and
``goals`` on cell area, power and setup at SS. The lock check passed at
every level, and the record check found every figure equal to its record.
Power of release 1.2's tops: 277.039 mW (base) and 276.581 mW (north).
Nothing is in ``signoff/pending``. Every final DEF of the ten layouts has
the same sum as the working tree's build that the recorded runs judged
(release 1.2: base d55229f54c54, north cf7e2fe546b0).

The floorplan checks found 0 failures at every level of both revisions.
The own checks passed for all three releases in both revisions: scan shift
through all 12 chains (chains 10 and 11: 1,852 and 274 flops in release
1.0, 1,868 and 276 in releases 1.1 and 1.2), four-state reset on the RTL
and the routed netlists (1,332 samples of the control outputs, none
unknown), clock slew at every corner and mode, and flat timing:

======= ======== ========= ========= ========= =========
Release Revision SS setup  SS hold   FF setup  FF hold
======= ======== ========= ========= ========= =========
1.0     base     +15.8 ps  +15.5 ps  +236.3 ps +3.5 ps
1.1     base     +15.8 ps  +8.5 ps   +236.4 ps +5.1 ps
1.2     base     +40.2 ps  +13.4 ps  +257.2 ps +5.3 ps
1.0     north    +37.6 ps  +19.4 ps  +274.2 ps +7.6 ps
1.1     north    +37.3 ps  +22.2 ps  +273.4 ps +7.6 ps
1.2     north    +59.6 ps  +17.6 ps  +278.7 ps +6.2 ps
======= ======== ========= ========= ========= =========

``make handoff`` wrote all three releases of both revisions into
``build/handoff/RELEASE/REV``: 36 files for each base and 37 for each
north folder, each listed with its sum and its run in ``MANIFEST.txt``,
from PASS runs of every level. Release 1.2's top files come from the runs
``sabzevar_lpm_r12-REV``; its 20 lane and leaf files in each revision have
the same sums as release 1.0's (and release 1.1's). The north pin map of
release 1.2, made from its two layouts, printed "north pin map: release
1.2 equals release 1.0", as release 1.1's did, and release 1.0's map came
out equal to the committed ``doc/north_pin_map.rst``.

Timing views by corner: ``make view-corners`` (a commit after 5c65708) read
every timing view of that build, the hand-off's three levels of three
releases in two revisions and the partitions' own views that the tops
were laid out with, 22 sets in all. Every delay arc came out faster at the
fast corner than at the typical one, and there than at the slow one (at
20 ps input transition and 1 fF load). Clock to output of release 1.2's
top view, base: 351 to 532 ps fast, 431 to 663 typical, 569 to 895 slow;
of the leaf: 179 to 280, 218 to 340 and 286 to 443 ps. Each view is
written in a session with its own corner alone, so no fast view carries
the slow clock to output. ``make view-corners-test`` shows the check
refusing the slow view copied in as the fast one.

The clock estimate and its error
--------------------------------

``make clock-error CLOCK_LAYOUT=...`` times every clock sink of the top
twice at each corner: on the tree stage's database with the tree stage's
estimate, and on the routed database before the hold ECO with the flow's
coupled extraction (``scripts/clock_arrivals.tcl``,
``scripts/clock_error.py``). Arrivals are midway between early and late,
in ps. Release 1.0's tree, which release 1.1 keeps, at the fast corner:

=============== ===== ============= ======== =========== ============
Group           Sinks Base estimate Routed   Base error  North error
=============== ===== ============= ======== =========== ============
Partition pins  5     181.6         196.1    -17 to +30  -12 to +7
Egress          440   317.7         295.4    -22.4       -6.7
Ingress         384   315.0         342.5    +27.5       +12.6
Update engine   365   313.8         352.6    +38.8       +12.8
Other top logic 663   314.1         347.4    +33.3       +13.6
AXI registers   271   315.2         313.6    -1.6        -2.1
=============== ===== ============= ======== =========== ============

At the slow corner the same groups erred by -39 to +56 ps in the base.
Three causes showed in the data:

* Coupling. The estimate has no coupling, and the routed clock nets carry
  more than half their capacitance as coupling to their neighbours (57%
  on the base's trunks, 63% on its leaves, by the layout tool's extraction
  with pairs). A trunk that runs beside signal wires on M7
  took 21.4 fF of coupling and 25.5 fF in all against 13.7 fF estimated,
  and its buffer's delay grew with it. On the ten trunks that we read net
  by net, the capacitance ran from 0.10 fF per um (alone on M6) to 0.27
  fF per um (on M7 beside signal wires) against the estimate's 0.17, and
  the routed lengths were 0 to 25% over the estimate's, so coupling made
  most of the error and detours some. The ingress, update engine and north
  strip sit behind heavy trunks and came 27 to 39 ps late; the egress
  branch sits behind light ones and came 22 ps early.
* The follow's corner. The tree stage set ``axi_clk`` 29 to 35 ps behind
  ``clk`` at the slow corner, but its 19 root delay buffers scale with the
  corner more than ``clk``'s wire-heavy tree does, so at the fast corner
  the same tree by the same estimate put ``axi_clk`` +0.1 ps behind in the
  base and +5.8 in the north. Routing took ``clk`` later still, to -21.5
  ps and -4.7 ps.
* The non-default rule covered the top levels of the tree alone (23 of
  191 clock nets), and the deeper trunks took whatever neighbours the
  router gave them.

Release 1.2's tree gives every trunk level a non-default rule (double
spacing, ``clock_ndr_levels full``), and a stage of its own,
``flow/clock_follow.tcl``, tops up ``axi_clk``'s root delay at the fast
corner to 40 ps or more behind ``clk``. On release 1.2's layouts, fast
corner:

=============== =========== =========== ========================== ==========================
Group           Base error  North error Base, routed from clk mean North, routed from clk mean
=============== =========== =========== ========================== ==========================
Partition pins  -6.4        +4.6        -140.6                     -131.3
Egress          -16.6       -14.0       -7.2                       -9.3
Ingress         -1.2        +6.9        +2.4                       +4.6
Update engine   +0.4        +2.8        +7.8                       +5.5
Other top logic -2.2        +4.1        -1.0                       +0.4
AXI registers   -2.2        -1.6        n/a                        n/a
=============== =========== =========== ========================== ==========================

``axi_clk`` is planned +48.8 ps (base) and +54.0 ps (north) behind
``clk`` at the fast corner and lands +51.5 and +52.3 ps behind on the
routed layout, within the tree's 20 ps skew of the plan. At the slow
corner it lands +126 and +113 ps behind, and the AXI to core paths, with
one ``clk`` period, give that much of their setup (see the hold groups
below). The coupling share on the trunks fell to 47% in the base and
stayed at 55% in the north; the coupling of the heaviest trunk fell from
24.5 to 13.9 fF in the base. The egress branch still lands 14 to 17 ps
early at the fast corner and 26 to 32 ps early at the slow one, against
the estimate. It stays well inside the
port-register window (47 ps of the mean) and makes the leaf to egress hold
easier.

Egress error stage by stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-stages CLOCK_LAYOUT=sabzevar_lpm_r12 CLOCK_TREE_GROUP=egress``
(and ``NORTH=1``; ``CLOCK_TREE_GROUP=ingress`` for the comparison) traces
the tree above every sink of the group, takes the estimate's and the
routed arrival at each pin of it, and splits the error into the wires
(driver to load) and the cells (a buffer's input to its output). Each
cell stage also gives the wire capacitance of the net that it drives, as
the estimate and the routed layout see it. Run on the working tree's
layouts of release 1.2 (runs r12-1 and r12-2):

=========================== ========== ========== ========== ==========
Fast corner, mean per sink  Base       Base       North      North
                            egress     ingress    egress     egress,
                                                             slow
=========================== ========== ========== ========== ==========
Error at the sinks          -16.6      -1.2       -14.0      -26.0
From the cells              -10.8      -3.3       -8.5       -17.5
From the wires              -5.3       +2.6       -2.3       -2.9
At the root's first load    -0.5       -0.5       -3.2       -5.7
Driven wire, estimate (fF)  459        395        286        286
Driven wire, routed (fF)    381 (-17%) 374 (-5%)  254 (-11%) 254 (-11%)
=========================== ========== ========== ========== ==========

The egress branch runs through 15 buffers, the root's included. Each is 0.5 to
2 ps quicker routed than estimated, because the net that it drives carries
less wire capacitance than the estimate gave it: the estimate charges every
clock wire M5's 0.172 fF/um, and the egress branch's routed wires carry
0.123 fF/um on average (the ingress branch's 0.138), on M6 and M7 under
the double-spacing rule. The routed wires are 16% longer than the
estimate's, so the error is not a detour. In the base, one wire adds a
third of the rest: ``clknet_1_0_0_clk``, 160 um on M6, whose resistance is
0.62 times M5's, is 5.2 ps quicker than estimated on its egress branch and
2.7 ps on its ingress branch. At the slow corner the same capacitance
costs more, so the cells' share doubles (-24.6 of -32.0 ps in the base).
No single net or detour accounts for the rest. A tree balanced on
parasitics of each branch's own layers and spacing would remove it; with
the egress registers landing early, which helps the leaf-to-egress hold,
this was not changed.

Hold cells at their cause
-------------------------

The hold table that follows comes from ``make hold-paths
CLOCK_LAYOUT=sabzevar_lpm_r12`` (``scripts/hold_paths.tcl``), which
follows each delay cell to the register or port it feeds and names the
path that binds there at the fast corner. Cells count once, for the first
end that they reach, so the ends of cells behind an input's buffer are
those of one load each.

========================== ===================== ===== ===== ===== =====
Launch                     Capture               Base        North
-------------------------- --------------------- ----------- -----------
                                                 Cells Ends  Cells Ends
========================== ===================== ===== ===== ===== =====
Key ports                  Ingress               330   322   362   321
AXI ports                  AXI registers         125   83    93    61
Update engine              Update engine         56    56    31    31
Result ports (ready)       Egress                49    47    21    19
Counters                   AXI registers         43    26    67    28
Egress                     Egress                32    32    1     1
Update engine              AXI registers         30    11    25    10
Counters                   Update engine         29    29    11    11
AXI registers              AXI registers         24    24    0     0
AXI registers              Update engine         22    22    0     0
Ingress                    Ingress               19    19    2     2
Resets                     AXI registers         17    4     5     1
Leaf                       Egress                6     6     0     0
Other                                            9     6     37    33
Total                                            791   687   655   518
========================== ===================== ===== ===== ===== =====

* Leaf to egress. No clock leaf is delayed after routing
  (``eco_leaf_delays 0``), and the egress registers land 7 to 9 ps ahead
  of the clock's mean at the fast corner, inside the window that sign-off
  holds the port registers to. The leaf's launch through its view then
  meets hold on all but 6 ends in the base and every end in the north,
  against 1,090 cells in release 1.0's base.
* AXI registers to the update engine. With ``axi_clk`` 50 ps behind at the
  fast corner, these 38 ps crossings need 22 cells in the base and none in
  the north, against 731. At the slow corner the follow costs these paths
  126 ps (base) and 113 ps (north) of the 943 ps of setup that they have,
  the gap between the mean latencies of the two clocks at SS (616.8 against
  490.5 ps, 580.8 against 468.0, ``sabzevar_lpm_r12-base`` and
  ``-north``). The follow costs the other direction hold cells (update
  engine and counters to the AXI read registers, 73 and 92 cells), whose
  paths also have one ``clk`` period, since a core register that launches
  at the ``clk`` edge between two ``axi_clk`` edges is captured at the
  next ``axi_clk`` edge. Where a read register's setup slack can't take
  the cells, the ECO puts them upstream on the early path
  (``eco_setup_guard``).
* Key ports to the ingress. The budgets of the inputs count from the early
  arrival of a register near the mean and reach the ingress register's
  late arrival. With both at the mean the derates on about 310 ps of tree
  cost about 31 ps at the fast corner on top of the 8 ps of uncertainty
  and the hold time, so each key input still lacks 10 to 30 ps. Holding
  the ingress registers 25 to 40 ps ahead by the tree (runs r12-v2,
  r12-v3, r12-v16) did not lower the count in those runs, and why was
  not worked out. The ECO now puts what all loads of an input lack once
  behind the input's own buffer (242 cells in each revision) rather than
  at each of the input's two or three registers.
  This group stays the largest: it is the price of the 0 ps minimum input
  delay under the locked derates, not of the tree.
* The other ends, 186 cells in the base and 87 in the north, are paths
  between the top's own registers, its result ports and its resets with
  little logic, each taking one or two cells.

Beyond the tree, many of release 1.0's cells came from repair on
estimated timing: ends that the placement and global-route estimates read
within 10 ps of hold were padded although the routed layout met them. In
try r12-v15, 428 of the 599 ends that the routed repair took at a 10 ps
margin already met hold. Release
1.2 repairs hold on the routed database alone (``hold_margin -1000`` before
routing), with the flow's coupled extraction, in delay cells of 11 to 31
ps chosen by the need (``eco_hold_cells``), to a margin of 6 ps (12 ps on
paths from inputs). The first sign-off run of the base with 6 ps on every
path read hold at -0.8 ps on 22 key-input ends: sign-off picks the
reference register of the input budgets at each corner alone, and this
session over both corners, so these paths keep the larger margin.

Repeaters
---------

Release 1.0's base top carried 2,364 slew and load repeaters and 1,432
rebuffers. Read by their loads, 611 drove lane pins, 628 leaf pins and
about 660 the top's own logic. The layout tool's
repair logs found 3,146 nets "into or over blocks that need sharper
edges" and 665 long wires: besides the Liberty and constraint limits,
the tool buffers nets into and over hardened blocks against coupling
noise, which no sign-off limit asks for. The design has no asynchronous
input into a partition (every reset is synchronous there), so such noise
acts only through delay, which the coupled extraction of the routed stages
and of sign-off counts. Release 1.2 turns that buffering off
(``noise_repair 0``). The slew and load repeaters fell to 128 and 86; the
long nets that they had sped up are now buffered by setup repair, whose
rebuffers doubled. Of these, 2,561 in the base and 2,574 in the north are
inverters, which release 1.1 had none of: the repair now buffers long nets
with inverter pairs and drops 152 and 129 of the netlist's own cells,
mostly inverters, as it goes. A lower setup margin (15 ps, run r12-v19)
took off only 61 rebuffers. The maximum wire length was not a cause: the
repair sets none (``repair_design`` without ``-max_wire_length``), and
only 6 repeaters in the base came from length alone.

Coupling share of clock leaves and partition inputs
---------------------------------------------------

Release 1.2 leaves the nets into and over the partitions without noise
buffers, so we measured how much of their capacitance, and of the clock
leaves', is coupling to other signal nets before and after.
``make coupling-share`` (``scripts/coupling_share.py``) reads the parasitics
that a sign-off run extracted, with the DEF that it extracted them from.
For each net it adds the coupling capacitors listed under the net's
``*D_NET`` and divides the sum by the total given on that line. The
extraction lists every coupling capacitor under both of its nets, so these
entries are all of the net's coupling, and the script checks that each one
joins the net to another net of the SPEF. The clock leaves are the nets
named ``clknet_leaf_*``. The partition inputs are the nets with a load pin
on ``u_lane0`` to ``u_lane3`` or ``u_leaf``, found in the DEF and taken as
loads by their pin direction in the SPEF. The five leaves that clock the
partitions count in both groups.

The runs are ``sabzevar_lpm_eco1-base`` and ``sabzevar_lpm_eco1-north``
(release 1.1, with the noise buffering) and ``sabzevar_lpm_r12-base`` and
``sabzevar_lpm_r12-north`` (release 1.2). The sign-off command extracts
once, with the one process corner of the kit's rules, and writes the same
file as ``SS.spef``, ``TT.spef`` and ``FF.spef`` (equal sums in all four
runs), so we read ``SS.spef`` and the corner makes no difference. P90 is
interpolated between ranks.

======================= ================ ===== ====== ===== ==================================
Run                     Group            Nets  Median P90   Largest (net)
======================= ================ ===== ====== ===== ==================================
sabzevar_lpm_eco1-base  Clock leaves     80    28.2%  44.6% 71.4% (``clknet_leaf_3_clk``)
sabzevar_lpm_eco1-base  Partition inputs 1,155 55.4%  76.9% 84.3% (``net7482``)
sabzevar_lpm_r12-base   Clock leaves     154   25.7%  46.9% 65.0% (``clknet_leaf_125_clk``)
sabzevar_lpm_r12-base   Partition inputs 1,149 55.9%  77.7% 85.5% (``net1894``)
sabzevar_lpm_eco1-north Clock leaves     107   24.4%  41.2% 53.1% (``clknet_leaf_4__02344_``)
sabzevar_lpm_eco1-north Partition inputs 1,155 56.7%  77.9% 85.8% (``net5836``)
sabzevar_lpm_r12-north  Clock leaves     119   26.9%  43.6% 61.8% (``clknet_leaf_10__02363_``)
sabzevar_lpm_r12-north  Partition inputs 1,127 50.6%  76.9% 89.0% (``_02332_``)
======================= ================ ===== ====== ===== ==================================

The share hardly moved. About half of a partition input's capacitance is
coupling in every run, and one input in ten has more than three quarters.
Without the buffering, 6 broadcast nets in the base and 28 in the north
load the same pin of lanes 2 and 3 (``upd_data[29]``, for example), which
is why release 1.2 counts fewer input nets. The largest coupling on one
input grew from 20.8 to 23.3 fF in the base and from 17.3 to 23.4 fF in
the north. The leaves of release 1.2's larger tree carry about a quarter
of their capacitance as coupling at the median, as release 1.1's did.
These shares are well below the 63% that section "The clock estimate and
its error" gives for the leaves of release 1.0's tree, read on the routed
database before the hold ECO with the flow's extraction. We have not traced
the difference.

``make coupling-share-test`` shows the script refusing the SPEF of
``sabzevar_lpm_r12-base`` cut inside a net and cut after a whole net, and
the same SPEF with its first partition input net removed:

::

  coupling share: FAIL: build/coupling_share_test/cut_in_net.spef: ends inside net *4875
  coupling share: FAIL: build/coupling_share_test/cut_after_net.spef: 974 net(s) of the groups missing, first clknet_leaf_0__02362_
  coupling share: FAIL: build/coupling_share_test/partition_net_removed.spef: 1 net(s) of the groups missing, first _02258_

Cells by class
--------------

From ``make cell-classes`` (``scripts/cell_classes.py``), on the final DEF
of each level. The lane and leaf are release 1.0's in every release.

=========================================== ====== ====== ====== ====== ====== ======
Class                                       1.0    1.0 N  1.1    1.1 N  1.2    1.2 N
=========================================== ====== ====== ====== ====== ====== ======
Logic (synthesized cells)                   8,216  8,216  8,398  8,398  8,550  8,573
Port buffers                                400    400    400    400    406    407
Slew and load repeaters                     2,364  2,774  2,494  2,916  128    86
Wire-length repeaters                       6      17     6      17     0      0
Rebuffers from setup repair                 1,432  1,540  1,432  1,540  3,016  3,146
Clock-tree buffers                          168    178    168    178    268    223
axi_clk root delay buffers                  19     17     19     17     21     17
Clock-leaf delay buffers                    37     4      37     4      0      0
Hold cells, flow's repair before routing    1,328  1,206  1,328  1,206  43     18
Hold cells behind input buffers (ECO)       0      0      0      0      242    242
Hold cells, hold ECO (functional, shift)    1,482  506    1,531  583    506    395
Taps and end caps                           10,474 9,461  10,474 9,461  10,474 9,461
=========================================== ====== ====== ====== ====== ====== ======

Release 1.1's logic includes the ECO's 164 gates and 18 registers. The
logic of release 1.2 counts 8,550 and 8,573 of the patched netlist's
8,702 cells: the scan stitch replaces three, as in the earlier releases,
and setup repair rebuilt the others, mostly inverters, into cells of its
own.

Targets
-------

======================================= =========== =========== ===================
Target                                  Base        North       Source
======================================= =========== =========== ===================
Hold delay cells (at most 900)          791         655         cell classes
Clock leaves delayed after routing (0)  0           0           cell classes
``cell_area_um2`` (1,850 / 1,975)       1,751.9 um2 1,738.0 um2 sign-off goal
Repeaters (1.1: 3,932 / 4,473)          3,144       3,232       cell classes
``power_mw`` (277.135 / 276.829)        277.039 mW  276.581 mW  sign-off goal
Setup at SS (at least +11.0 / +32.3 ps) +40.7 ps    +59.7 ps    sign-off goal
Hold at FF (at least 0)                 +5.4 ps     +6.2 ps     sign-off
IR drop (limit 2.7%)                    2.27%       2.16%       sign-off
SLVT share (at most 25%)                15.1%       12.9%       flow's final report
======================================= =========== =========== ===================

The repeater target is met by the repeaters in all, not class by class:
the rebuffers alone are over release 1.1's in both revisions.

Both sign-off runs ended SIGNOFF PASS, 30 checks passed, with antenna,
rebuilt, faults and record not applicable (r12-1 base, r12-2 north, in
``build/signoff/sabzevar_lpm_r12-REV``). ``frozen`` passed 4 of 4 against
release 1.1's final DEF of the same revision (ports, pins, pin order,
outline), ``equiv``, ``gatesim`` and ``bench`` passed on the patched RTL and
the routed netlist, and ``goals`` passed 6 of 6. The top's own share of the
power, without the partitions and SRAMs, is 5.47 mW in the base and 5.30
mW in the north (release 1.1: 5.56 and 5.55); its clock power rose from
1.76 to 1.99 mW in the base with the larger tree. The port registers lie
within 29 ps (base) and 26 ps (north) of their mean, the clock skew is 47
ps, and the clock slew 24 ps. ``make r12-equivalence`` proved the routed
netlists of both revisions EQUIVALENT to the patched RTL (4 minutes each),
and ``make own-checks R12=1`` passed in both (run r12-own): flat timing
+40.2 ps setup at SS and +5.3 ps hold at FF in the base, +59.6 and +6.2 ps
in the north, all twelve chains shifting clean (chains 10 and 11 of 1,868
and 276 flops), four-state reset and clock slew.

The worst paths, from ``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` of each run:

::

  base   setup SS  +40.7 ps  s_axi_araddr[3] to u_axi_regs.s_axi_rdata[9]$_DFFE_PP_/D
  base   hold FF    +5.4 ps  key3_tag[4] to g_port[3].u_ingress.spare_tag[4]$_DFFE_PP_/D
  north  setup SS  +59.7 ps  g_port[2].u_ingress.in_kind[0]$_DFFE_PP_ to u_lane2 (its view's input)
  north  hold FF    +6.2 ps  u_update_engine.broadcast_table[2]$_DFF_P_ to u_update_engine.upd_data[82]$_DFF_P_/D

The first run of the base with a 6 ps margin on every path (r12-0, at
19aa349 with the release's files uncommitted) failed ``slack`` on the key
inputs' hold at -0.8 ps (``key3_addr[22]``), 22 ends in all, as told
above, and was stopped before its end, so it wrote no record.

Pictures
--------

``doc/images/sabzevar_lpm_r12_routed.png`` and
``doc/images/sabzevar_lpm_r12-north_routed.png`` show the routed tops
(``make r12-route-image``, and with ``NORTH=1``).

Tries on the way
----------------

Each try was a whole layout of the base top in a folder of its own, from
a copy of the settings, judged by the cell classes and the flow's final
timing. Hold cells count every class of hold cell.

======== ========================================================== ===== ===== ========
Run      Settings beyond release 1.0's Hold                         Area  Setup SS
======== ========================================================== ===== ===== ========
r12-v0   floorplan of 1.0 only                                      1,659 2,180 +45.8
r12-v1   non-default rule on every trunk, follow at the fast corner 1,270 2,113 +40.5
r12-v2   r12-v1, ingress 25 ps ahead                                1,351 2,086 +51.4
r12-v3   r12-v1, ingress 40 ps ahead                                1,533 2,084 +62.0
r12-v4   r12-v3, noise buffering off                                1,783 1,878 +50.1
r12-v5   r12-v1, hold on the routed layout alone (one buffer kind)  2,036 2,089 -16.9
r12-v6   r12-v5, ingress 40 ps ahead                                2,244 2,120 +54.2
r12-v12  r12-v5, noise off, delay cells by need, inputs shared      965   1,762 +18.2
r12-v13  r12-v5, delay cells by need, inputs shared, setup guard    835   2,002 -99.9
r12-v15  r12-v12 with the setup guard in both modes                 974   1,763 +18.1
r12-v16  r12-v15, ingress 25 ps ahead                               1,116 1,800 +11.3
r12-v17  r12-v15, ECO margin 6 ps                                   751   1,747 +40.8
r12-v19  r12-v17, setup margin 15 ps                                749   1,762 +33.1
======== ========================================================== ===== ===== ========

Hand-off
--------

``make handoff-release HANDOFF_RELEASE=1.2`` wrote
``build/handoff/1.2/base`` (36 files) and ``build/handoff/1.2/north`` (37
files) in 2 minutes, from runs r12-1 and r12-2 and the partitions' runs in
``build/signoff``, whose inputs have the sums of release 1.0's files. The
lane and leaf files have release 1.0's sums, and ``make north-pin-map-r12``
printed "release 1.2 equals release 1.0".

Not done or not checked
-----------------------

* The first release run, release-1.2-a (a clone of c04a86a), stopped on a
  full disk during the own checks of the base revision, after five
  sign-off runs that passed. The release run above, release-1.2-b, is the
  one of record.
* The egress branch's remaining estimate error (14 to 17 ps at the fast
  corner) is traced stage by stage (section "Egress error stage by
  stage") but not removed: the tree is still balanced on one layer's RC.
* The top's three mutant survivors: see ``runs/rtl-freeze.rst``, section
  "Survivors". One is proved equivalent from reset; two are listed as
  misses with their failing case.
* No check of this release analyses glitch (functional) noise. Sign-off
  times the coupled delay only, and the coupling shares above are measured
  against no limit.
