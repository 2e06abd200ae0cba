Own checks on the routed layouts
================================

The latest runs are those of the clean checkout (clean-1, commit 7aee1e7,
inside ``make signoff``) and flat-1 (commit 2141f27, ``make check-flat``
and ``make check-flat NORTH=1`` on the same layouts, whose ``final.v``
files have the same sums):

=============================== ====================== ======================
Check                           Base                   North
=============================== ====================== ======================
Scan shift, 12 chains at the    PASS, 0 wrong bits, no PASS, 0 wrong bits, no
top, through every partition    SRAM enable in shift   SRAM enable in shift
Four-state reset, RTL and       PASS, 0 unknown of     PASS, 0 unknown of
routed netlists                 1,332 samples          1,332 samples
Flat timing, clean-1            FAIL, FF hold -1.7 ps  PASS, SS +33.0 ps,
(layout tool's extraction)                             FF hold +4.7 ps
Flat timing, flat-1 (coupled    PASS, SS +15.8 ps,     PASS, SS +37.6 ps,
extraction, as the flow)        FF hold +3.5 ps        FF hold +7.6 ps
Clock slew, every tree pin, 3   PASS                   PASS
corners, both modes
=============================== ====================== ======================

The sections below describe each check as first run on the base revision's
earlier layout (commit after the RTL freeze), in about 10 minutes on four
threads.

Scan shift
  Every chain of every level, through the stitched netlists with the kit's
  cell models, shifting twice its length plus 64 bits. The top's run links
  the lane and leaf netlists, so chains 0 to 9 run through the partitions.
  No SRAM chip or write enable rose during shift at any of the 48 macros.

  ====== ===================== ======== ==========
  Chain  Registers             Flops    Inverting
  ====== ===================== ======== ==========
  0, 2,  lanes 0 to 3, first   694      no
  4, 6
  1, 3,  lanes 0 to 3, second  695      yes
  5, 7
  8, 9   leaf                  1,704    no
  10     top, clk              1,852    no
  11     top, axi_clk          274      no
  ====== ===================== ======== ==========

Four-state reset
  RTL and routed netlists from an unknown start, both resets at their
  minimum lengths, then idle, a clear and 16 lookups a lane: 1,332 samples
  of the control outputs, none unknown.

Flat timing
  The three routed netlists linked flat, each level's extracted parasitics
  read with ``-path`` for every copy, clocks propagated:

  ========= ======= ============= ============
  Corner    Mode    Setup WNS     Hold WNS
  ========= ======= ============= ============
  SS        func    +34.9 ps      +12.5 ps
  SS        shift   +5,077.8 ps   +12.5 ps
  FF        func    +271.0 ps     +3.2 ps
  FF        shift   +5,460.8 ps   +3.2 ps
  ========= ======= ============= ============

  493 drivers have no parasitics (unread SRAM outputs and ties); they are
  listed in the report. The SRAMs have typical views only.

Clock slew
  The constraints set no clock-path slew limit, so the check reads the
  slew at every clock-tree pin of every level at the three corners in both
  modes, against Liberty's limits and the 60 ps clock-pin figure at the
  typical corner: no pin over.

North revision
--------------

``make own-checks NORTH=1`` ran the four checks on the north revision's
layouts in the levels' ``-north`` folders and wrote to
``build/own_checks-north``, at commit 170b903 with uncommitted changes (the
checks now take each level's layout folder from the flow). It took 69
seconds on four threads. ``make own-checks`` then ran on the base
revision's current layouts, which the flow had rebuilt since the
run above. No layout file changed during either run.

Scan shift, four-state reset and clock slew pass in both revisions. Flat
timing first failed on hold in both, at the top's port registers behind the key
inputs, and by more in the north revision.

=============================== ====================== ======================
Figure                          Base                   North
=============================== ====================== ======================
Scan chains, top                12, 11,090 flops, 0    12, 11,090 flops, 0
                                bits wrong             bits wrong
SRAM enables during shift       none of 48             none of 48
Four-state reset, unknown       0 of 1,332 samples     0 of 1,332 samples
Flat setup WNS, SS func         +38.3 ps               +12.7 ps
Flat hold WNS, SS               -8.0 ps (TNS -13.8)    -11.7 ps (TNS -314.9)
Flat setup WNS, FF func         +287.6 ps              +301.9 ps
Flat hold WNS, FF               -10.2 ps (TNS -524.4)  -13.8 ps (TNS -1,253.0)
Hold endpoints failing, FF      153                    175
Clock pin slew, TT, worst level 43.8 ps (leaf)         43.6 ps (leaf)
Flat timing                     FAIL                   FAIL
Other three checks              PASS                   PASS
=============================== ====================== ======================

Shift mode gives the same hold figures as functional mode, with setup above
+5,000 ps. The north revision's SS setup path runs from
``g_port[0].u_ingress.in_kind[1]`` to the lane 0 direct-pointing table
macro, which the layout flow's own timing of the top also reports at
+12.7 ps.

Cause of the hold misses
~~~~~~~~~~~~~~~~~~~~~~~~

Every failing endpoint is a port register in ``g_port[*].u_ingress`` (in
the base also ``u_egress``), reached from a key input or a ``res*_ready``
input with a minimum input delay of 0. The worst north path at FF::

  Startpoint: key1_tag[6] (input port clocked by clk)
  Endpoint: g_port[1].u_ingress.spare_tag[6]$_DFFE_PP_
                        250.7  250.7   clock network delay (propagated)
                             308.6   data arrival time
                        308.2  308.2   clock network delay (propagated)
                             -13.8   slack (VIOLATED)

The constraints count the port budgets from ``at_mean_arrival clk``, the
register nearest the mean clock arrival. In the flat session that mean is
taken over every clk register that the timer sees, and 9,012 of its 10,864
clock pins (registers and SRAMs) are inside the lanes and the leaf, so the
reference register lies in a lane. The top's own timing reads the
partitions as timing views and averages over the top's 1,852 registers
only. Mean arrivals at FF, midway between early and late:

=============================== ============ ============
Registers                       Base (ps)    North (ps)
=============================== ============ ============
All clk clock pins (flat mean)  313.5        270.9
Top's own registers             328.9        287.7
Ingress port registers          326.1        288.1
Lane registers                  312.4        258.3
=============================== ============ ============

The lanes' trees are reached 29 ps before the top's registers in the north
revision and 17 ps before them in the base, so the flat mean falls further
below the port registers in the north revision and the key inputs are
launched earlier against them. With a diagnostic copy of the top's
constraints (not kept) in which the clk budgets count from the top register
nearest the top's own mean, flat hold is +5.5 ps at FF and +21.8 ps at SS
in the north revision, and +5.5 ps and +11.2 ps in the base, with the SS
setup figures unchanged. The layout flow's final timing of the top gives
FF hold +10.0 ps (north) and +8.4 ps (base).

The port budgets are defined at the top, from the mean clock arrival at
the top's own registers, which is also where sign-off and the integration
notes count them from. The flat check now keeps that reference: a first
session per corner and mode finds the top's register nearest the mean of
the top's own registers, and the timing session hands it to the
constraints (``flat_port_reference``), which sign-off never sets. The
layouts and the budgets are unchanged. The same layouts then gave:

=============================== ====================== ======================
Flat timing, top's reference    Base                   North
=============================== ====================== ======================
Setup WNS, SS func              +38.3 ps               +12.7 ps
Hold WNS, SS                    +11.2 ps               +21.8 ps
Setup WNS, FF func              +275.6 ps              +280.9 ps
Hold WNS, FF                    +5.5 ps                +5.5 ps
Verdict                         PASS                   PASS
=============================== ====================== ======================

The runs above with the flat mean are the check seen failing on both
revisions.

A copy of the north lane's routed netlist with one scan input tied low
(``u_level1.leaf_base_c[0]``), in a revision folder of its own, made the
scan check fail at the lane and at the top ("chain 0 after
u_level1.leaf_base_c[7]$_DFF_P_ reaches 0 scan inputs or outputs"), so the
checks read the folder that they are given.
