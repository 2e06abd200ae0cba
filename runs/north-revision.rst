North revision and the base rebuilt
===================================

The north revision gives up the top's north strip from the same
synthesized netlist of every level. ``make gds NORTH=1`` builds it into
the levels' ``-north`` folders with the same scripts as the base, the
outline being the only parameter. The synthesized netlists are shared,
so both revisions start from the same ``synth.v`` of each level (sums in
the clean-checkout record).

Plan
----

=================== ===================== =====================
Figure              Base                  North
=================== ===================== =====================
Die                 334.544 x 450.240 um  334.544 x 410.400 um
Lane                227.664 x 97.200 um   229.936 x 90.180 um
Lane start          52.0%                 55.7%
Leaf                66.960 x 430.800 um   68.688 x 390.720 um
Leaf start          51.8%                 55.6%
Channels            13.968 um             9.968 to 9.996 um
=================== ===================== =====================

The height is 92% of the base's height up to the core's north edge
(448.08 um), rounded down to 2.16 um. The partitions now stand on the
M4/M5 track pitch from the floorplan in both revisions, so the clock-tree
stage only checks that and no longer moves them.

Placement and global route
--------------------------

Both revisions were judged at the tree and at global route before any
detailed routing. Slack is SS setup and FF hold from the flow's own
timing, overflow the global router's first count (the detailed router
cleared every one).

================== ============ ============ ========== ============
Level              After tree   Global route Overflow   Final
================== ============ ============ ========== ============
lane, base         n/r          +41.0/+9.1   40 tracks  +42.5/+8.2
lane, north        +1.1/+5.4    +41.1/+8.3   2 tracks   +36.8/+6.0
leaf, base         n/r          +12.1/+7.3   17 tracks  +19.1/+5.2
leaf, north        +5.2/+5.5    +9.6/+8.5    13 tracks  +14.0/+7.6
top, base          +9.4/+5.1    +32.6/+5.1   6 tracks   +15.9/+10.1
top, north         +12.7/+5.0   +31.3/+5.3   1 track    +37.7/+10.0
================== ============ ============ ========== ============

From the working tree at be630ab with the top grid of 0ee0fb6; the
clean-checkout run rebuilt the same layouts. n/r: not recorded.

First whole runs and their causes
---------------------------------

The first whole runs of every level (working tree between 5d30bfa and
463193d) gave:

================= ========= ======================================================
Run               Verdict   Failing items
================= ========= ======================================================
lpm_lane-base     PASS      none (+62.8 ps, hold +8.2 ps, drop 0.27%)
lpm_leaf-base     PASS      none (+35.7 ps, hold +3.9 ps, drop 0.16%)
sabzevar_lpm-base FAIL      hold at FF -5.3 ps (23 ends, AXI staging to the update
                            engine), port registers 54.6 ps of mean (limit 47.2)
lpm_lane-north    FAIL      drop on VSS 0.318% (limit 0.3)
lpm_leaf-north    PASS      none (+36.2 ps, hold +7.6 ps, drop 0.15%)
================= ========= ======================================================

The top's flow had hold at +8.4 ps and the egress registers 39 ps ahead
of the mean. Reading sign-off's own parasitics into the flow's session
gave -5.4 ps on the same layout, so the gap lay in extraction: the layout
tool extracts without coupling capacitance and without via resistance,
and the top's clock trunks came out up to 22 ps faster than sign-off
reads them (``clkbuf_8_1_0_clk`` 50.7 ps against 61.5 ps)::

  flow    356.7 ps  clock network delay at u_update_engine.broadcast_data[80]
  signoff 378.6 ps  the same pin, sign-off's SPEF
  slack   +18.0 ps  against -5.4 ps

The routed stages (ECO, final report, partition views) now read
parasitics that OpenROAD extracts with coupling and the kit's via
resistances. With them the ECO saw the hold misses and the egress skew,
and also found the update bus to lane 3 7.5 ps short of setup, which the
repair at global route now covers by aiming at 30 ps instead of 10 ps.
The ECO's guard on hold ends was raised to 800 (the north top's first
round had 477 ends under its 10 ps margin, all closed in three rounds).

The north lane's drop sat at a clock buffer in mid-lane. It draws the same
current from 7% less core, so its M5 and M6 straps now stand every
2.16 um (eight rows) instead of 2.7 um.

Sign-off fed the top over every M9 strap along its whole length, which is
not what the chip does. The top is now fed at the chip's power bumps (one
VDD and one VSS bump on every 50 um cell, 25 um apart, each fed through
the M9 straps under its 16 um pad, ``scripts/bump_sources.py``). On the
old mesh that read 2.92% (VDD) and 3.43% (VSS) against 2.7%. The M8 and
M9 straps are now 2 um wide, the layers' maximum, with one of each net
every 6 um, and the base top read 1.94% and 2.27%
(``signoff run signoff/sabzevar_lpm.toml --only power,ir``).

Equivalence
-----------

Each north level's routed netlist (``final.v``, scan stitched, repair
buffers in) was compared with the RTL by ``make equivalence-LEVEL
EQ_NETLIST_LEVEL=build/LEVEL-north/final.v``, with ``scan_en`` (and
``scan_mode`` at the top) held at 0 and the scan outputs taken off. The
netlists are the same files as clean-1's (equal sums).

============ ============ ===================================================
Level        Verdict      Job
============ ============ ===================================================
lpm_lane     EQUIVALENT   mode replace, from 4 ticks of reset
lpm_leaf     EQUIVALENT   mode replace, from 4 ticks of reset, an unknown of
                          the RTL may take any value
sabzevar_lpm EQUIVALENT   mode replace, from 4 ticks of both resets, control
                          rule off (two clocks)
============ ============ ===================================================

The base revision's routed netlists, compared by the same jobs, are
EQUIVALENT at all three levels too.

The leaf first ended INCONCLUSIVE twice: without a reset (no relation
between the registers found) and with it (the search used its 2,600 s).
With registers paired one to one it named 158 register inputs whose
difference rests on an unknown bit of the RTL, and with such unknowns free
to take any value the proof closed in two minutes. The sign-off command's
own equivalence check proves the same netlist equal to the synthesized one
register by register (3,408 registers, 113 outputs, 1,112 macro inputs) in
run clean-1.
