Top-level cells by class, release 1.0
=====================================

The routed top ``sabzevar_lpm`` carries about 8,200 cells of its own logic
(ingress and egress of each port, the AXI registers, the update engine and
the counters) next to the five partition instances. The specification's
size table gives only totals, so we counted every component of the final
DEF of both revisions by class. The layouts are those of the clean-checkout
rebuild of d6f422b (the same stage stamps as release-1), read from
``build/sabzevar_lpm/final.def`` and ``build/sabzevar_lpm-north/final.def``.
The counting was a one-off script outside the repository: it matched logic
cells by instance name against ``build/sabzevar_lpm/synth.v`` and sorted
the rest by the names that the flow gives its cells. Clock arrivals and
hold slacks were read with OpenROAD on the same DEFs, extracted by
``flow/extract.tcl``.

Cells by class
--------------

========================================================= ======== ========
Class                                                     Base     North
========================================================= ======== ========
Logic (synthesized cells, 8,216 of synth.v's 8,219)       8,216    8,216
Partition instances                                       5        5
Taps and end caps                                         10,474   9,461
Port buffers                                              400      400
Repeaters from slew and load repair (``load_slew``,       2,370    2,791
``max_length``)
Rebuffers from setup repair                               1,432    1,540
Clock-tree buffers                                        168      178
``axi_clk`` root delay buffers (the tree's clock follow)  19       17
Hold delay cells, the flow's repair (post_cts and         1,328    1,206
global_route)
Hold delay cells, the hold ECO in functional mode         1,469    461
Hold delay cells, the hold ECO in scan shift              13       45
Clock-leaf delay buffers of the hold ECO                  37       4
Fillers                                                   825,839  642,231
Total, equal to the DEF's component count                 851,770  666,555
========================================================= ======== ========

The three synthesized cells that are gone are the tie and two buffers that
drove ``scan_out[10]`` and ``scan_out[11]``, which the scan stitch
replaces. 2,292 logic cells of the base (2,154 north) were resized. The
flow's hold cells are mostly HB3 and HB4 delay cells, and every cell of the
hold ECO is a BUFx2. Hold cells come to 2,810 in the base and 1,712 in the
north, a third and a fifth of the logic.

Paths that take the hold cells
------------------------------

Four groups of paths take most of them. Arrivals are at the fast corner,
in ps from the clock edge, early at the launch and late at the capture.

=============================== ============================ ================ ================
Launch and capture              Base cells (flow + ECO)      North cells      Clock arrivals (base)
=============================== ============================ ================ ================
``u_leaf`` to the egress        1,090 (2 + 1,088), 412 ends  136 (23 + 113)   leaf pin 150.0, egress 338 to 351
``u_axi_regs`` to               731 (519 + 212), 187 ends    612 (612 + 0)    axi_clk 290 to 292, clk 365 to 368
``u_update_engine``
``keyN_addr`` to the ingress    364 (364 + 0), 243 ends      377 (261 + 116)  port reference 322.6, ingress 348 to 362
``keyN_tag`` to the ingress     90 (90 + 0), 59 ends         113 (67 + 46)    as above
=============================== ============================ ================ ================

* Leaf to egress. The hold ECO first delays every clock leaf more than
  35 ps ahead of the clock's mean, and those leaves are the egress
  registers' (two BUFx4 on 290 of the 300 queue ends). Delaying the
  capture clock then costs hold on the leaf's results, which the same ECO
  mends with 1,088 BUFx2. The leaf's clock pin carries no top tree, and
  its own tree (174 to 190 ps at FF) sits inside its Liberty arc.
* AXI registers to the update engine. These ``axi_clk`` to ``clk`` paths
  carry 38 ps of hold uncertainty. The tree stage brings ``axi_clk`` in
  29 ps (base) and 35 ps (north) after ``clk`` to cover it, by its
  estimate. On the routed layout ``axi_clk`` arrives 24.8 ps before
  ``clk`` at FF in the base and 0.9 ps before it in the north, so the
  staged-data to broadcast-data ends need delay cells after all (648 in
  the base, 548 in the north).
* Key ports to the ingress. The key inputs have a minimum input delay of
  0 ps from the reference register, and the ingress registers are clocked
  25 to 40 ps after it at FF, so each input needs that skew plus the
  uncertainty and the hold time in delay cells.

Clock leaves delayed by the hold ECO
------------------------------------

The base's hold ECO delayed 19 clock leaves, 45.5 to 71.0 ps ahead of the
mean at the slow corner, with 37 BUFx4 (16 leaves took two, two took one
and one took three). The north's delayed 4 leaves, 35.0 to 35.7 ps
ahead, with one buffer each. Every one of them feeds egress registers.
After the buffers, the base leaves read 5 to 36 ps ahead of the mean by our
timer. The cause is the tree stage's balance on an estimate that the
coupled extraction does not confirm; fixing it there belongs to the next
job, which will also recover the hold cells above.

Not measured
------------

The leaf's internal clock arrival was not measured separately, since the
top sees the leaf through its Liberty view. OpenROAD read about 2 ps less
hold slack than the layout tool's logs on the same ends.
