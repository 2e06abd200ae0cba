Both revisions from a clean checkout
====================================

``make signoff`` ran once, as one command, on a fresh clone of main at
commit 7aee1e7 with ``build/`` a link to an empty folder under
``/var/cache`` (run clean-1). It synthesized the three levels, built every
layout of the base revision and then of the north revision from the same
netlists, ran the sign-off command on every level with ``--record``
(partitions first), then the floorplan checks and the project's own checks
of each revision. It started at 04:55 UTC and took 88 minutes
on this machine.

The synthesized netlists are the same files for both revisions. Every run
of a level lists the same ``synth.v`` sum among its inputs:

============= ================================================================
Level         ``build/LEVEL/synth.v`` (sha256, both revisions' runs)
============= ================================================================
lpm_lane      95ed36610347d07a0dc02c89ae9fd8efd11000f1579d25bff4833fa1d89e36c0
lpm_leaf      89a8cc5d84f3f7b1a7bf871194f3154756235abc1deb32b3c15275568448b2ff
sabzevar_lpm  cd3a5630dc69a4b7552ae7d9429d90da81808d26efda19e57aaf7de106d66b85
============= ================================================================

Verdicts
--------

================== ======= ========= ========= ========= ============= ========== ===========
Run                Verdict Setup SS  Hold FF   Port regs Drop VDD/VSS  Clock slew Die (um2)
================== ======= ========= ========= ========= ============= ========== ===========
lpm_lane-base      PASS    +62.8 ps  +8.2 ps   12 ps     0.25/0.27%    20 ps      22,129
lpm_leaf-base      PASS    +35.7 ps  +3.9 ps   16 ps     0.16/0.16%    25 ps      28,846
sabzevar_lpm-base  PASS    +16.0 ps  +3.6 ps   36 ps     1.94/2.27%    44 ps      150,625
lpm_lane-north     PASS    +57.1 ps  +6.2 ps   9 ps      0.23/0.21%    27 ps      20,736
lpm_leaf-north     PASS    +36.2 ps  +7.6 ps   15 ps     0.15/0.13%    25 ps      26,838
sabzevar_lpm-north PASS    +37.7 ps  +10.0 ps  37 ps     2.05/2.16%    35 ps      137,297
================== ======= ========= ========= ========= ============= ========== ===========

Port registers is the worst distance from the clock's mean at any corner
(limit 47 ps), clock slew the worst clock pin at TT (limit 60 ps). The top
runs passed their levels check on the same revision's partition runs. Each
top run counts 44,142 synthesized cells over all levels, and the power of
the workload window is 277.1 mW (base) and 276.8 mW (north). The worst
setup paths are the update word to a lane's ``upd_data`` (base,
``u_update_engine.upd_data[87]`` to ``u_lane3``) and an ingress register
to lane 0's key inputs (north); the worst hold paths are a key input into
its ingress register (base) and a scan link (north).

Every level of both revisions ends SIGNOFF PASS, with nothing in
``signoff/pending``. The lock check is N/A in this clone, which has no
specification lock beside it; the release run (``runs/release-1.0.rst``)
ran from a clone that has one. ``runs/signoff.csv`` holds this run's
figures (``--record``).

Floorplan checks and own checks
-------------------------------

The floorplan checks passed on every level's final DEF of both revisions,
the north revision's against the base's DEF. Of the own checks, scan shift
(12 chains at the top, 0 wrong bits, no SRAM enable during shift),
four-state reset and clock slew passed in both revisions. Flat timing
failed the base at FF by 1.7 ps (``res2_ready`` into the egress read
pointer of port 2) on the layout tool's own extraction, while sign-off had
the top at +3.6 ps:

================= ==================== ==================================
Flat timing       clean-1 (7aee1e7)    flat-1 (2141f27), same layouts
================= ==================== ==================================
Base, SS setup    +37.4 ps             +15.8 ps
Base, FF hold     -1.7 ps (FAIL)       +3.5 ps
North, SS setup   +33.0 ps             +37.6 ps
North, FF hold    +4.7 ps              +7.6 ps
================= ==================== ==================================

The flat check now extracts each level as the flow does, with coupling and
the kit's via resistances, and its figures then sit next to sign-off's. The
layouts of flat-1 are the same files as clean-1's (equal sums of every
level's ``final.v``).

Against the earlier runs
------------------------

================= ============================ ============================
Figure            Earlier (signoff-top-5 etc.) clean-1
================= ============================ ============================
Top setup, SS     +25.1 ps                     +16.0 ps (base)
Top hold, FF      +1.2 ps                      +3.6 ps (base)
Top drop          2.34% over every M9 strap    2.27% fed at the bumps
Top port skew     39 ps                        36 ps (base)
Lane, leaf        +62.8/+8.2, +35.7/+3.9 ps    the same layouts
================= ============================ ============================
