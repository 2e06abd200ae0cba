Release 1.3: spare cells in the base layers
===========================================

Release 1.3 carries spare cells in the base layers of every level, so that
a later change can be made in the metal layers alone. It changes no
function: the partitions have release 1.0's RTL and the top release 1.1's
patched RTL, as in release 1.2. The spares go onto free sites of the routed
layouts of the release before (release 1.0's lane and leaf, release 1.2's
top) by a scripted stage, ``flow/spares.tcl``, from a plan that
``scripts/spare_plan.py`` writes from the start's final DEF. The rule of
the plan is derived in the spare cell document. ``make r13`` builds the six
layouts into ``build/LEVEL_r13`` and ``build/LEVEL_r13-north``, the top on
the 1.3 partitions' views and GDS, and ``signoff/LEVEL_r13.toml`` judges
them.

The figures below come from sign-off runs r13-1 (the north lane and leaf)
and r13-2 (the rest), on the layouts of commit 2c065ca's tree, which the
runs' final DEF sums identify (section "Sign-off").

The release run at commit af1c0b3 (part release-1.4-a,
``runs/release-1.4-run.rst``) rebuilt these layouts from a clean
checkout with the same final DEF sums and judged them with the release
bars, every figure equal to its record.

The plan and the map
--------------------

``make spare-check`` reads each final DEF and measures the rules; both
revisions pass at every level.

========= ======== ======== ========= ========= ======= ===========
Level     Revision Clusters Spares    Share     Ties    Worst reach
========= ======== ======== ========= ========= ======= ===========
lane      base     12       30.7 um2  2.76%     2.7 um2 45.1 um
leaf      base     12       82.7 um2  2.90%     9.5 um2 49.1 um
top       base     21       51.2 um2  2.92%     4.9 um2 48.6 um
lane      north    12       30.8 um2  2.78%     2.5 um2 46.3 um
leaf      north    11       83.2 um2  2.95%     9.6 um2 49.4 um
top       north    18       48.1 um2  2.77%     4.7 um2 46.2 um
========= ======== ======== ========= ========= ======= ===========

The share is of the level's cell area before the spares (1,113.8, 2,847.2
and 1,751.9 um2 in the base). The maps (``build/LEVEL_r13/spare_map.csv``)
give every cluster's position and cells by kind, and go into the hand-off.
``make spare-check-test`` shows the check refusing the lane's layout with
cluster 02 removed (a cell then lies 79.5 um from the nearest complete
cluster) and with the clock pin of its spare clock gate taken off the tie
net.

.. image:: ../doc/images/sabzevar_lpm_r13_spares.png
   :width: 320

*The base top with its spares marked in yellow (``make r13-image-sabzevar_lpm``).
The clusters beside the AXI registers and the update engine in the north
west are the largest. Pictures of every level of both revisions are in
``doc/images/LEVEL_r13*_spares.png``.*

How the spares went in, and what they cost
------------------------------------------

The spares take fill sites and their own tie nets, which cost nothing. The
spare flops' clock pins cost the most: each one adds a load to a clock
leaf, and every register of that leaf sees the leaf a little later. We met
that in several steps, judged by the flow's final timing (SS setup and FF
hold, in ps) of the base revision:

======================================================= ============ ============ ============
Trial                                                   Lane         Leaf         Top
======================================================= ============ ============ ============
Release 1.0 and 1.2, no spares                          42.5 / 8.2   19.1 / 5.2   40.8 / 6.0
Nearest leaf, two spares a leaf, each leaf rerouted     42.6 / 7.9   15.7 / 3.2   40.8 / 6.0
Leaf with the most slack on its registers               39.5 / 8.2   12.7 / 2.6
Leaves keep their wires; 10 ps over the worst slack     42.3 / 8.2   13.1 / -0.7  40.8 / -4.4
Same, candidates within 15 um first                     40.4 / 8.2   13.0 / 2.5   40.8 / 6.0
Flops capped at two for each leaf within 15 um          40.4 / 8.2   16.7 / 2.6   40.8 / 6.0
Spare area shared by the logic each cluster serves      41.3 / 8.2   19.8 / 5.1   40.6 / 6.0
No flops where no register lies within 25 um (r13-2)    39.3 / 8.2   19.8 / 5.1   40.6 / 6.0
======================================================= ============ ============ ============

Rerouting a whole leaf, as the router does when its wire is destroyed,
made it up to 3 ps slower than adding a branch to the wire that it had.
A leaf 30 um away took the egress's hold 10 ps negative at the top through
one long branch, and the leaf's clusters of nine flops each, set by the
leaf's share of registers, overloaded the few leaves between its banks.
Two rules fixed it: a cluster gets no more than two spare flops for each
clock leaf with a register within 15 um, and the spare area goes where
the synthesized logic is. In the north top a cluster in a channel, placed
there to reach one synthesized cell, had no register within 150 um; its
flops' branches broke the clock slew limit (61.2 ps at TT against 60) and
shorted to the leaf partition's VDD pin on M6 in sign-off run r13-1 of
that top. Such a cluster now holds no flops.

The partitions lose a little hold at their input ports, which the tries
above don't show in full: the sign-off's port budgets count from the mean
clock arrival of all the level's registers, and with the spare flops among
them the mean and the register chosen as its reference move. At the base
top that took 3.1 ps from ``res0_ready`` to ``g_port[0].u_egress.result_hit``
(+5.4 to +2.3 ps), and at the base leaf the hold of its input
``req_hit[3]`` stayed at +4.1 ps at sign-off.

Sign-off
--------

Every level of both revisions ends SIGNOFF PASS. The lane and leaf of the
north revision are r13-1's runs: their layouts did not change after it (the
final DEFs kept their sums, 3650d29b14390e60 and 6e1cb730eadb6749).

====================== ======= ======== ======== ====== ========= ==========
Run                    Verdict Setup SS Hold FF  Drop   Power     Cell area
====================== ======= ======== ======== ====== ========= ==========
lpm_lane_r13-base      PASS    +61.1 ps +8.2 ps  n/r    53.999 mW 1,147.2
lpm_leaf_r13-base      PASS    +35.9 ps +4.1 ps  n/r    56.109 mW 2,939.4
sabzevar_lpm_r13-base  PASS    +40.2 ps +3.8 ps  2.27%  277.70 mW 1,808.0
lpm_lane_r13-north     PASS    +56.9 ps +7.3 ps  n/r    53.927 mW 1,140.9
lpm_leaf_r13-north     PASS    +35.4 ps +7.7 ps  n/r    56.130 mW 2,913.0
sabzevar_lpm_r13-north PASS    +58.4 ps +4.5 ps  2.17%  277.25 mW 1,790.8
====================== ======= ======== ======== ====== ========= ==========

Against the targets: setup at SS stays within 5 ps of the release before
at every level (lane +62.8 and +57.1, leaf +35.7 and +36.2, top +40.7 and
+59.7 ps), hold closes at FF, and the tops' power stays under 1% over
release 1.2's (279.8 and 279.3 mW). The spares' share of the top's power
is 0.66 mW in the base (277.70 against 277.04 mW) and 0.67 mW in the
north, mostly the spare flops' clock pins. Cell area is in um2 and counts
the spares; the tops stay under release 1.2's goals of 1,850 and 1,975
um2.

Each configuration's ``frozen`` table holds ports, pins, pin order, outline
and placement against the release before, and passed with 0 changes at
every level: the spares and their ties are new cells on fill sites, and
the check counts neither them nor the fill that gave way. Equivalence
(``equiv``, ``rtl``) passed at every level with the spare flops as extra
registers whose D is constant, and the bench ran on every routed netlist
(``gatesim``).

Cells by class
--------------

``make cell-classes`` counts a spare class beside the others (spares with
their tie cells):

=============================== ====== ======= ====== ======= ====== =======
Class                           Lane   Lane N  Leaf   Leaf N  Top    Top N
=============================== ====== ======= ====== ======= ====== =======
Logic (synthesized cells)       4,836  4,835   16,468 16,471  8,550  8,573
Spare cells and their ties      301    291     865    861     515    506
Port buffers                    243    244     370    370     406    407
Setup rebuffers                 417    489     1,582  1,281   3,016  3,146
Slew and load repeaters         90     71      18     27      128    86
Clock-tree buffers              94     70      175    166     268    223
Hold cells (all classes)        2,145  2,031   1,399  1,308   791    655
=============================== ====== ======= ====== ======= ====== =======

Every class but the spares holds the counts of release 1.0's partitions and
release 1.2's tops: the spare stage added nothing else. The tops' hold
cells stay under release 1.2's 900, and no clock leaf was delayed.

Worst paths
-----------

====================== ====================================================== ============================================================
Run                    Worst setup at SS                                      Worst hold at FF
====================== ====================================================== ============================================================
lpm_lane_r13-base      +61.1 ``out_kind[0]`` register to port                 +8.2 ``u_level4.index_c[1]`` to ``leaf_count_c[2][3]``
lpm_leaf_r13-base      +35.9 ``g_lane[1]`` ``rsp_nexthop[9]`` to port         +4.1 ``req_hit[3]`` to ``g_lane[3]`` ``entry_hit_q[6]``
sabzevar_lpm_r13-base  +40.2 ``s_axi_araddr[3]`` to ``s_axi_rdata[9]``        +3.8 ``key2_addr[17]`` to ``g_port[2]`` ``in_key[17]``
lpm_lane_r13-north     +56.9 ``out_kind[1]`` register to port                 +7.3 ``upd_data[81]`` to the level 2 bitmap macro
lpm_leaf_r13-north     +35.4 ``g_lane[1]`` ``rsp_tag[6]`` to port             +7.7 ``g_lane[2]`` ``rsp_nexthop[10]`` to ``g_lane[1]``
sabzevar_lpm_r13-north +58.4 ``g_port[2].u_ingress.in_kind[0]`` to lane 2      +4.5 ``u_counters.count[378]`` to ``s_axi_rdata[26]``
====================== ====================================================== ============================================================

The worst paths are those of the release before, a few picoseconds apart:
the spares moved no path into the lead.

Coupling
--------

The coupling share of the top's clock leaves and partition inputs
(``make coupling-share``, SS parasitics) moved little from release 1.2:

======================= ================ ===== ====== ===== ==================================
Run                     Group            Nets  Median P90   Largest (net)
======================= ================ ===== ====== ===== ==================================
sabzevar_lpm_r13-base   Clock leaves     154   27.8%  48.1% 62.0% (``clknet_leaf_47_clk``)
sabzevar_lpm_r13-base   Partition inputs 1,149 56.1%  77.7% 85.5% (``net1894``)
sabzevar_lpm_r13-north  Clock leaves     119   28.5%  46.8% 63.6% (``clknet_leaf_10__02363_``)
sabzevar_lpm_r13-north  Partition inputs 1,127 50.6%  76.9% 89.0% (``_02332_``)
======================= ================ ===== ====== ===== ==================================

These figures are of the r13-1 layouts of the tops.

Not done or not checked
-----------------------

- No check here analyses glitch (functional) noise. Sign-off times the
  coupled delay only, and the tops keep release 1.2's setting without the
  layout tool's noise buffering.
- The spare flops are not in the scan chains, so a spare flop that a later
  change uses is not scan-tested (see the spare cell document).
- The SRAM-based timing, power and IR figures are still estimates on the
  SRAMs' typical views.
- The key inputs remain the top's largest hold group, and why holding the
  ingress registers ahead did not lower their count is still not worked
  out.
