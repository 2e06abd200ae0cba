Release 1.1
===========

Release 1.1 is commit 46af3c8: release 1.0's design with the
MISS_NEXT_HOP register added as an engineering change order on the routed
top of each revision (``runs/eco1.rst``). It was built and judged from a
fresh clone of main at that commit, beside the specification's lock, with
``build/`` a link to an empty folder under ``/var/cache`` (run
release-1.1):

::

  make signoff SIGNOFF_FLAGS=--release
  make handoff

``make signoff`` synthesized the three levels, built both revisions of
release 1.0 to GDS, applied the patches in ``eco/`` to a copy of the tree,
synthesized the patched top and ran the ECO on the routed top of each
revision (``make eco``), then ran the sign-off command with the release
bars on every level of both revisions and on the ECO's top of both, each
compared with its record in ``runs/signoff.csv`` (run clean-1 for release
1.0's levels, run eco1-2 for the ECO's top), then the floorplan checks and
the own checks of both releases. It started at 16:12 UTC and took 149
minutes; ``make handoff`` then took 6.

========================= ======= ======= ========= ======== ============
Run                       Verdict Checks  Setup SS  Hold FF  Drop (worse)
========================= ======= ======= ========= ======== ============
lpm_lane-base             PASS    29      +62.8 ps  +8.2 ps  0.27%
lpm_leaf-base             PASS    29      +35.7 ps  +3.9 ps  0.16%
sabzevar_lpm-base         PASS    30      +16.0 ps  +3.6 ps  2.27%
sabzevar_lpm_eco1-base    PASS    31      +16.0 ps  +5.3 ps  2.27%
lpm_lane-north            PASS    29      +57.1 ps  +6.2 ps  0.23%
lpm_leaf-north            PASS    29      +36.2 ps  +7.6 ps  0.15%
sabzevar_lpm-north        PASS    30      +37.7 ps  +10.0 ps 2.16%
sabzevar_lpm_eco1-north   PASS    31      +37.3 ps  +8.9 ps  2.16%
========================= ======= ======= ========= ======== ============

Every run ended ``SIGNOFF PASS`` under ``--release``. Not applicable:
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no rebuilt view)
and ``faults`` (no fault is listed) at every level; ``frozen`` at release
1.0's levels (their configurations freeze nothing); ``levels`` at the
partitions (no hardened block inside). The ECO's runs passed ``frozen``
(5 of 5) against release 1.0's final DEF of the same revision.

The ECO's own targets, from the same runs:

======================== ====== ======
Figure                   Base   North
======================== ====== ======
Cells added (goal 966)   361    401
Cells moved (goal 0)     0      0
Cells removed            0      0
Nets rerouted (recorded) 549    649
======================== ====== ======

The lock check passed at every level (the clone stands beside the lock),
and the record check found every figure equal to its record: the layouts
of both releases came out as those that runs clean-1 and eco1-2 judged.
Nothing is in ``signoff/pending``.

The floorplan checks found 0 failures at every level of both revisions.
The own checks passed for both releases in both revisions: scan shift
through all 12 chains (release 1.1: 1,868 flops on chain 10 and 276 on
chain 11, 16 and 2 more than release 1.0), four-state reset on the RTL and
the routed netlists (1,332 samples of the control outputs, none unknown),
clock slew, and flat timing:

======= ======== ========= ========= ========= =========
Release Revision SS setup  SS hold   FF setup  FF hold
======= ======== ========= ========= ========= =========
1.0     base     +15.8 ps  +15.5 ps  +236.3 ps +3.5 ps
1.0     north    +37.6 ps  +19.4 ps  +274.2 ps +7.6 ps
1.1     base     +15.8 ps  +8.5 ps   +236.4 ps +5.1 ps
1.1     north    +37.3 ps  +22.2 ps  +273.4 ps +7.6 ps
======= ======== ========= ========= ========= =========

Hand-off
--------

``make handoff`` wrote ``build/handoff/1.0/base`` and
``build/handoff/1.0/north`` (36 and 37 files) and
``build/handoff/1.1/base`` and ``build/handoff/1.1/north`` (36 and 37
files), each file listed with its sum and its run in ``MANIFEST.txt``, from
PASS runs of every level. In release 1.1 the top's files come from the
runs ``sabzevar_lpm_eco1-REV``; every lane and leaf file has the same sum
as release 1.0's in both revisions. The north pin map of release 1.1, made
from the ECO's two layouts, printed "north pin map: release 1.1 equals
release 1.0", and release 1.0's map came out equal to the committed
``doc/north_pin_map.rst``. Nothing built is committed. From the summary of
release 1.1's north top::

  Die 334.544 x 410.4 um (137,296.9 um2), 15,259 placed cells, utilization 83.6%
  func   SS      setup         +37.3    pass    g_port[0].u_ingress.in_kind[0]$_DFFE_PP_/QN to u_lane0/in_kind[0]
  func   FF      hold          +8.9     pass    g_port[2].u_egress.res_nexthop[0]$_DFFE_PP_/QN to g_port[2].u_egress.res_tag[0]$_DFFE_PP_/SI
  keyN_addr      in   128   clk      380  0    +194.8    +10.8

Estimates: every path through an SRAM, every power figure and every
static drop rest on the SRAMs' typical-only views and the specification's
power per macro, as in release 1.0.
