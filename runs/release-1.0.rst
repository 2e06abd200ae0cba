Release 1.0
===========

Release 1.0 is commit 53c7abd. It was built and judged once more from a
fresh clone of main at that commit, beside the specification's lock, with
``build/`` a link to an empty folder under ``/var/cache`` (run release-1):

::

  make signoff SIGNOFF_FLAGS=--release
  make handoff

``make signoff`` synthesized the three levels, built both revisions to
GDS, and ran the sign-off command with the release bars on every level of
both revisions, each compared with the record of run clean-1 in
``runs/signoff.csv``, then the floorplan checks and the own checks. It
started at 06:28 UTC and took 72 minutes.

================== ======= ======= ========= ======== ============
Run                Verdict Checks  Setup SS  Hold FF  Drop (worse)
================== ======= ======= ========= ======== ============
lpm_lane-base      PASS    29      +62.8 ps  +8.2 ps  0.27%
lpm_leaf-base      PASS    29      +35.7 ps  +3.9 ps  0.16%
sabzevar_lpm-base  PASS    30      +16.0 ps  +3.6 ps  2.27%
lpm_lane-north     PASS    29      +57.1 ps  +6.2 ps  0.23%
lpm_leaf-north     PASS    29      +36.2 ps  +7.6 ps  0.15%
sabzevar_lpm-north PASS    30      +37.7 ps  +10.0 ps 2.16%
================== ======= ======= ========= ======== ============

Every run ended ``SIGNOFF PASS`` under ``--release``. Not applicable at
every level: ``frozen`` (the configuration freezes nothing), ``antenna``
(the kit has no antenna rules), ``rebuilt`` (no rebuilt view) and
``faults`` (no fault is listed), and at the partitions ``levels`` (no
hardened block inside).

The lock check passed at every level (the clone stands beside the lock),
and the record check found every figure equal to clean-1's. Nothing is in
``signoff/pending``.

The floorplan checks found 0 failures at every level of both revisions
(the north revision against the base's final DEF). The own checks passed
in both revisions: scan shift through all 12 chains, four-state reset on
the RTL and the routed netlists, clock slew, and flat timing:

=========== ========= ========= ========= =========
Revision    SS setup  SS hold   FF setup  FF hold
=========== ========= ========= ========= =========
base        +15.8 ps  +15.5 ps  +236.3 ps +3.5 ps
north       +37.6 ps  +19.4 ps  +274.2 ps +7.6 ps
=========== ========= ========= ========= =========

Hand-off
--------

``make handoff`` wrote ``build/handoff/base`` and ``build/handoff/north``
(36 and 37 files, each listed with its sum and its run in
``MANIFEST.txt``) from PASS runs of every level, in 2 minutes: the GDS,
LEF and Liberty (SS, TT, FF) of the top and both partitions, the netlist,
SPEF and SDC of every level, a report summary per level, and in the north
folder the north-pin map, which came out equal to the committed
``doc/north_pin_map.rst``. Nothing built is committed. From the north
top's summary::

  func   SS      setup         +37.7    pass    g_port[0].u_ingress.in_kind[0]$_DFFE_PP_/QN to u_lane0/in_kind[0]
  func   FF      hold          +10.0    pass    g_port[3].u_ingress.spare_addr[31]$_DFFE_PP_/QN to g_port[3].u_ingress.spare_addr[16]$_DFFE_PP_/SI
  resN_ready     in   4     clk      425  0    +96.7     +15.9
  s_axi_araddr   in   12    axi_clk  940  0    +154.9    +17.7
  Budgets on clk count from g_port[2].u_ingress.spare_addr[23]$_DFFE_PP_/CLK, at the mean arrival of the port registers (485.4 ps at SS)

Estimates: every path through an SRAM, every power figure and every
static drop rest on the SRAMs' typical-only views and the specification's
power per macro.
