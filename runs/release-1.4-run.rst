Release run of releases 1.0 to 1.4
==================================

Releases 1.3 and 1.4 are commit af1c0b3, together with releases 1.0 to
1.2 at the same commit. The release run builds and judges every release
of both revisions from a clean checkout. Release 1.2's run of releases
1.0 to 1.2 took 160 minutes, and releases 1.3 and 1.4 add eight sign-off
runs (two tops of 15 to 25 minutes in each revision) and their own checks.
One run would take about 300 minutes, which does not fit in five hours, so
it was split by release with the
``RELEASES`` setting of ``make signoff`` and ``make handoff``. Each part
ran in a fresh clone of main at af1c0b3, beside the specification's lock,
with ``build/`` a link to an empty folder under ``/var/cache``. Each part
builds every layout that its releases start from, judged or not. The
parts ran one after the other, so that only one sign-off run went at a
time.

=============== ================== ============================================================
Run             Releases           Commands
=============== ================== ============================================================
release-1.4-a   1.3 and 1.4        ``make signoff SIGNOFF_FLAGS=--release RELEASES="1.3 1.4"``,
                                   then ``make handoff RELEASES="1.3 1.4"``
release-1.4-b   1.0, 1.1 and 1.2   ``make signoff SIGNOFF_FLAGS=--release RELEASES="1.0 1.1 1.2"``,
                                   then ``make handoff RELEASES="1.0 1.1 1.2"``; stopped on a
                                   full disk, not a run of record
release-1.4-c   1.0, 1.1 and 1.2   the same commands as release-1.4-b, made again from a new
                                   clean checkout; the run of record of releases 1.0 to 1.2
=============== ================== ============================================================

Part a: releases 1.3 and 1.4 (release-1.4-a)
--------------------------------------------

The part started at 10:11 UTC on 2026-12-25. From the clean checkout it
synthesized the three levels and the patched tops. It built release 1.0's
levels, release 1.1's change, release 1.2's top, release 1.3's spares at
every level and release 1.4's change, in each revision. It then ran the
sign-off command with the release bars on the eight runs of releases 1.3
and 1.4, and the own checks of both releases: scan shift, four-state
reset, flat timing, clock slew, the spare rules and the spare map. Last
came the swapped-tap equivalence test. ``make signoff`` took 144 minutes
and ``make handoff`` 2.

Every final DEF that the part built has the same SHA-256 as the DEF that
runs r13-1, r13-2, eco2-1 and eco2-2 judged. This holds for the lane, leaf
and top of release 1.3 and for release 1.4's top, in both revisions.

========================= ======= ======== ======== ======== ========= ============ ======== ==========
Run                       Verdict Passed   Setup SS Hold FF  Power     Cell area    Record   Time
========================= ======= ======== ======== ======== ========= ============ ======== ==========
lpm_lane_r13-base         PASS    30       +61.1 ps +8.2 ps  54.00 mW  1,147.2 um2  equal    4 min
lpm_leaf_r13-base         PASS    30       +35.9 ps +4.1 ps  56.11 mW  2,939.4 um2  equal    6 min
sabzevar_lpm_r13-base     PASS    31       +40.2 ps +3.8 ps  277.70 mW 1,808.0 um2  equal    19 min
sabzevar_lpm_eco2-base    PASS    31       +40.2 ps +4.1 ps  277.70 mW 1,808.0 um2  equal    21 min
lpm_lane_r13-north        PASS    30       +56.9 ps +7.3 ps  53.93 mW  1,140.9 um2  equal    5 min
lpm_leaf_r13-north        PASS    30       +35.4 ps +7.7 ps  56.13 mW  2,913.0 um2  equal    8 min
sabzevar_lpm_r13-north    PASS    31       +58.4 ps +4.5 ps  277.25 mW 1,790.8 um2  equal    17 min
sabzevar_lpm_eco2-north   FAIL    30       +19.3 ps +4.5 ps  277.25 mW 1,790.8 um2  equal    16 min
========================= ======= ======== ======== ======== ========= ============ ======== ==========

"Record equal" means that the ``record`` check passed: the run's main
figures lie within 2% of ``runs/signoff.csv`` (r13-2 for the base levels
and the north top, r13-1 for the north lane and leaf, eco2-1 and eco2-2
for release 1.4). Every figure read here equals its record to the last
digit. ``not_run`` is empty in all eight reports. Not applicable at every
level: ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no rebuilt
view) and ``faults`` (none listed). ``levels`` is also not applicable at
the partitions.

Seven runs end SIGNOFF PASS. Release 1.4's north top ends SIGNOFF FAIL.
Its only failed item is the setup goal. That item is on the pending list,
which the release bars do not accept. It is the listed miss of release 1.4
(``signoff/pending``, ``runs/release-1.4.rst``):

::

  FAIL  goals        9 of 10 items passed, 0 s
          fail setup_slack_func_SS_ns: 0.019313 (at least 0.0534) [open: +19.3 ps against +53.4 ...]
  SIGNOFF FAIL sabzevar_lpm_eco2-north (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

Ends of the other reports:

::

  SIGNOFF PASS lpm_lane_r13-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lpm_leaf_r13-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS sabzevar_lpm_r13-base: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS sabzevar_lpm_eco2-base: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS lpm_lane_r13-north: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lpm_leaf_r13-north: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS sabzevar_lpm_r13-north: 31 passed; not applicable: antenna, rebuilt, faults

Own checks of the part. Every one passed; the figures equal those of
``runs/release-1.3.rst`` and ``runs/release-1.4.rst``:

======================================= ================================ ================================
Check                                   Base                             North
======================================= ================================ ================================
Flat timing 1.3, SS setup / FF hold     +39.7 / +3.7 ps                  +58.4 / +4.5 ps
Flat timing 1.4, SS setup / FF hold     +39.7 / +4.1 ps                  +16.3 / +4.6 ps
Twelve chains, both releases            694, 695 (x4), 1704, 1704,       the same
                                        1868, 276 flops; 0 wrong bits
Spare reach, lane / leaf / top          45.1 / 49.1 / 48.6 um            46.3 / 49.4 / 46.2 um
Spare area, lane / leaf / top           2.76 / 2.90 / 2.92%              2.78 / 2.95 / 2.77%
Spares used by release 1.4              88                               83
Swapped-tap equivalence test            PASS                             PASS
Four-state reset, clock slew            PASS                             PASS
======================================= ================================ ================================

``make handoff RELEASES="1.3 1.4"`` delivered release 1.3 in both
revisions: 40 files for the base and 41 for the north, with the spare maps.
It also delivered release 1.4's base (40 files). It stopped at release
1.4's north revision, as it should: that run is not PASS.

::

  HANDOFF FAIL: sign-off run sabzevar_lpm_eco2-north ends FAIL, not PASS (goals/setup_slack_func_SS_ns)

Part b, first attempt: releases 1.0 to 1.2 (release-1.4-b), stopped on a full disk
-----------------------------------------------------------------------------------

The part started at 12:30 UTC, right after part a's last sign-off run. It
built the ten layouts of releases 1.0 to 1.2 of both revisions from the
clean checkout. Each has a final DEF with the same SHA-256 as the layout
that release 1.2's release run (release-1.2-b) judged: for example, release
1.2's tops are d55229f54c54 (base) and cf7e2fe546b0 (north). The part
then judged the base revision and the north revision's first three runs,
all with the release bars:

========================= ======= ======== ======== ======== ========= ============ ======== ==========
Run                       Verdict Passed   Setup SS Hold FF  Power     Cell area    Record   Time
========================= ======= ======== ======== ======== ========= ============ ======== ==========
lpm_lane-base             PASS    29       +62.8 ps +8.2 ps  53.93 mW  1,113.8 um2  equal    4 min
lpm_leaf-base             PASS    29       +35.7 ps +3.9 ps  55.87 mW  2,847.2 um2  equal    7 min
sabzevar_lpm-base         PASS    30       +16.0 ps +3.6 ps  277.05 mW 1,988.7 um2  equal    17 min
sabzevar_lpm_eco1-base    PASS    31       +16.0 ps +5.3 ps  277.13 mW 2,032.9 um2  equal    19 min
sabzevar_lpm_r12-base     PASS    31       +40.7 ps +5.4 ps  277.04 mW 1,751.9 um2  equal    17 min
lpm_lane-north            PASS    29       +57.1 ps +6.2 ps  53.85 mW  1,107.6 um2  equal    3 min
lpm_leaf-north            PASS    29       +36.2 ps +7.6 ps  55.87 mW  2,820.2 um2  equal    6 min
sabzevar_lpm-north        PASS    30       +37.7 ps +10.0 ps 276.75 mW 2,029.7 um2  equal    13 min
sabzevar_lpm_eco1-north   none    n/r      n/r      n/r      n/r       n/r          n/r      crashed
sabzevar_lpm_r12-north    not run
========================= ======= ======== ======== ======== ========= ============ ======== ==========

The base revision's floorplan checks found no failure. The base's own
checks of all three releases passed, with the flat timing of release 1.2's
record (SS setup and FF hold): +15.8 and +3.5 ps for 1.0, +15.8 and +5.1 ps
for 1.1, and +40.2 and +5.3 ps for 1.2. The twelve chains shifted clean.

At 14:31 the disk that holds the build folders filled up: part a's build
(30 GB) and the working build were still on it. Release 1.1's north
sign-off run then failed to write its timing, bench and gate-level builds,
and stopped while writing its report, so it gave no verdict. Nothing after
it ran: release 1.2's north run, the north revision's floorplan and own
checks, and ``make handoff RELEASES="1.0 1.1 1.2"``. So this part is not a
release run of record. It must run again from a clean checkout of af1c0b3
with enough free space: a part's build folder reaches about 30 GB. The
figures above show only that the rebuilt layouts and the runs that
finished agree with release 1.2's records.

Part b again: releases 1.0 to 1.2 (release-1.4-c)
-------------------------------------------------

Part b was made again from a new clone of main at af1c0b3, with
``build/`` a link to a new, empty folder under ``/var/cache`` and 78 GB
free on the disk (the working build's sign-off folders of releases 1.0 to
1.2 were cleared first; no other build ran beside it). It started at 15:11
UTC on 2026-12-25. ``make signoff SIGNOFF_FLAGS=--release RELEASES="1.0
1.1 1.2"`` ended with status 0 after 140 minutes, and ``make handoff
RELEASES="1.0 1.1 1.2"`` with status 0 after 4. The disk kept 47 GB free
at the end; the part's build folder reached 33 GB.

It built the ten layouts of releases 1.0 to 1.2 of both revisions. Each
final DEF has the same SHA-256 as the layout of the working build that
release 1.2's runs of record judged:

================== ============ ============
Layout             Base         North
================== ============ ============
lane (1.0)         787538174781 70c3bff201dd
leaf (1.0)         732c8335324e 66f894281549
top (1.0)          f12c3e90cc81 82674b45e8f3
top (1.1, eco1)    a5b403f18060 e67183150fc0
top (1.2, r12)     d55229f54c54 cf7e2fe546b0
================== ============ ============

All ten sign-off runs end SIGNOFF PASS under the release bars:

========================= ======= ======== ======== ======== ========= ============ ======== ==========
Run                       Verdict Passed   Setup SS Hold FF  Power     Cell area    Record   Time
========================= ======= ======== ======== ======== ========= ============ ======== ==========
lpm_lane-base             PASS    29       +62.8 ps +8.2 ps  53.93 mW  1,113.8 um2  equal    4 min
lpm_leaf-base             PASS    29       +35.7 ps +3.9 ps  55.87 mW  2,847.2 um2  equal    7 min
sabzevar_lpm-base         PASS    30       +16.0 ps +3.6 ps  277.05 mW 1,988.7 um2  equal    18 min
sabzevar_lpm_eco1-base    PASS    31       +16.0 ps +5.3 ps  277.13 mW 2,032.9 um2  equal    17 min
sabzevar_lpm_r12-base     PASS    31       +40.7 ps +5.4 ps  277.04 mW 1,751.9 um2  equal    18 min
lpm_lane-north            PASS    29       +57.1 ps +6.2 ps  53.85 mW  1,107.6 um2  equal    3 min
lpm_leaf-north            PASS    29       +36.2 ps +7.6 ps  55.87 mW  2,820.2 um2  equal    6 min
sabzevar_lpm-north        PASS    30       +37.7 ps +10.0 ps 276.75 mW 2,029.7 um2  equal    13 min
sabzevar_lpm_eco1-north   PASS    31       +37.3 ps +8.9 ps  276.83 mW 2,076.9 um2  equal    13 min
sabzevar_lpm_r12-north    PASS    31       +59.7 ps +6.2 ps  276.58 mW 1,738.0 um2  equal    13 min
========================= ======= ======== ======== ======== ========= ============ ======== ==========

"Record equal" means that each run's ``record`` check passed against
``runs/signoff.csv``; every figure in the table equals release 1.2's
record (``runs/release-1.2.rst``) to the last digit. ``not_run`` is empty
in all ten reports. Not applicable: ``antenna``, ``rebuilt`` and
``faults`` at every level, ``levels`` at the partitions, and ``frozen`` in
the runs of release 1.0, which has no earlier layout. The times are those
of each run's folder, first file to last.

::

  SIGNOFF PASS lpm_lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lpm_leaf-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sabzevar_lpm-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS sabzevar_lpm_eco1-base: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS sabzevar_lpm_r12-base: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS lpm_lane-north: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lpm_leaf-north: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sabzevar_lpm-north: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS sabzevar_lpm_eco1-north: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS sabzevar_lpm_r12-north: 31 passed; not applicable: antenna, rebuilt, faults

The floorplan checks of both revisions passed. The own checks of all
three releases passed in both revisions: four-state reset on the RTL and
the netlist, the twelve chains with 0 wrong bits (694, 695 (x4), 1704,
1704, 1868 and 276 flops in releases 1.1 and 1.2; release 1.0's top
chains 10 and 11 hold 1852 and 274, as in release 1.2's record), clock
slew, and flat timing with the figures of release 1.2's record:

======= ======== ============ ============
Release Revision SS setup     FF hold
======= ======== ============ ============
1.0     base     +15.8 ps     +3.5 ps
1.1     base     +15.8 ps     +5.1 ps
1.2     base     +40.2 ps     +5.3 ps
1.0     north    +37.6 ps     +7.6 ps
1.1     north    +37.3 ps     +7.6 ps
1.2     north    +59.6 ps     +6.2 ps
======= ======== ============ ============

``make handoff RELEASES="1.0 1.1 1.2"`` delivered all three releases of
both revisions into ``build/handoff/RELEASE/REV``, each from PASS runs of
every level: 36 files listed in each base manifest and 37 in each north
one, as in release 1.2's record. The north pin map came out equal to the
committed ``doc/north_pin_map.rst`` (the same SHA-256), and releases 1.1
and 1.2 printed that their pins equal release 1.0's.

Not run or not checked
----------------------

- Release 1.4's north revision is not signed off: setup at SS misses its
  goal, and the hand-off of that revision is withheld.
- Part b's first attempt (release-1.4-b) did not finish; its second
  (release-1.4-c) did, and is the record of releases 1.0 to 1.2 at
  af1c0b3.
- As in each release's own record, no check analyses glitch (functional)
  noise. The used spare flops of release 1.4 are not scan-tested. The
  SRAM-based figures are estimates.
