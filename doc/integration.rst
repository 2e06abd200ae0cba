Sabzevar-LPM integration notes
==============================

These notes are for the owner of the chip level that places two copies of
Sabzevar-LPM, one per packet pipeline. The block is one hardened cell,
``sabzevar_lpm``. Its four lanes are stacked from north (lane 0) to south
(lane 3) with the leaf column along their east ends, keys enter on the west
edge, results leave on the east edge, and the register port, clocks, resets
and scan pins are on the north edge. The ports and registers are in the
interface document, and the files of the hand-off in the hand-off document.

Timing, clock and IR figures name the sign-off run that gave them, where
``LEVEL-base`` and ``LEVEL-north`` are the whole runs of each level in the
two revisions, from the clean-checkout run (``runs/signoff-clean.rst``).
Outlines and pin positions are those of the layouts that the runs
judge, as the abstracts in the hand-off give them.

Revisions
---------

Both revisions are built from the same synthesized netlist, so they have the
same ports, function, constraints and scan chains. The north revision gives
up a strip along the north edge to the packet-buffer block north of it. Its
die is 39.84 um lower, which is 8.8% of the base die's height. The
floorplan takes 8% of the height up to the core's north edge and rounds the
new height down to a multiple of 2.16 um.

=================== ======================= ======================= =========
Figure              Base                    North                   Unit
=================== ======================= ======================= =========
Die                 334.544 x 450.240       334.544 x 410.400       um
Area                150,625                 137,297                 um2
Lane partition      227.664 x 97.200        229.936 x 90.180        um
Leaf partition      66.960 x 430.800        68.688 x 390.720        um
Channel             14.0                    10.0                    um
=================== ======================= ======================= =========

Coordinates are from the die's south-west corner. In both revisions the west
and east pins keep their positions, and the north pins keep their order and
x positions on the lower north edge.

Pick the base revision unless the packet buffer's larger capacity is
approved, and the north revision if it is. Moving from the base to the north
revision moves the north pins down by 39.84 um and changes nothing at the
west and east edges. The two revisions must not be mixed. Both name their top
``sabzevar_lpm`` and their partitions ``lpm_lane`` and ``lpm_leaf``, but the
partitions' outlines differ, so a chip library takes every file from one
revision's folder and none from the other.

Pins
----

========== ===== ========================== ============================================
Edge       Layer Ports                      Position
========== ===== ========================== ============================================
west       M4    ``keyN_*``                 y = 366.7 to 387.1 um
                                            (lane 0), 255.7 to 277.1 (lane 1), 142.8
                                            to 165.2 (lane 2), 34.6 to 61.1 (lane 3)
east       M4    ``resN_*``                 y = 338.9 to 344.6 um (lane 0), 227.5 to
                                            234.9 (lane 1), 174.2 to 183.6 (lane 2),
                                            87.8 to 90.3 (lane 3)
north      M5    ``s_axi_*``, ``clk``,      x = 5.1 to 329.4 um, on the north edge
                 ``axi_clk``, ``rst_n``,    (y = 450.24 um in the base revision and
                 ``axi_rst_n``, ``scan_*``  410.40 um in the north revision)
south            none
========== ===== ========================== ============================================

Every west and east pin lies below y = 387.1 um, out of the strip that the
north revision gives up. ``clk`` is at x = 105.996 um and ``axi_clk`` at
x = 9.420 um. The exact position of every pin is in the top's abstract and in
the north-pin map.

NoC bands
---------

The chip's NoC crosses the block on M7 and takes a third of its tracks. The
block keeps 17 vertical bands free for it, each 6.4 um wide on a 19.2 um
period, over the whole height of the die. Band k covers x = 12.8 + 19.2k to
19.2 + 19.2k um, for k = 0 to 16, so the first starts at 12.8 um and the
last ends at 326.4 um. The bands lie at the same x in both revisions. All of
the block's M7 wires and supply straps stand between them, and the top's
abstract obstructs M7 only between them.

Power
-----

The block's supply pins are its M9 straps, 2.0 um wide and 55 to a rail.
The ``VSS`` straps are centred from x = 4.16 um and the ``VDD`` straps from
x = 7.16 um, each rail on a 6 um pitch. Every strap runs from y = 2.151 um
to 447.939 um in the base revision and to 408.249 um in the north revision.
Under them an M8 mesh runs east to west with the same width and pitch, and
M7 straps of 0.544 um between the NoC bands take the supply down to the
partitions' M6 pins and the top's own rows.

Sign-off feeds the top at the chip's power bumps, as the chip is built. On
every 50 um by 50 um cell of the die, counted from its south-west corner,
the ``VDD`` bump stands at (12.5, 25) um and the ``VSS`` bump 25 um east of
it, at (37.5, 25) um. Each bump feeds its rail through the M9 straps under
its 16 um pad, at three points on each strap (the pad's centre line and
8 um either side). Bumps whose centre lies off the die are left out, which
gives 63 ``VDD`` and 54 ``VSS`` bumps in the base revision and 56 and 48 in
the north revision. The points are written from each revision's final DEF
by ``make bump-sources`` into ``signoff/sabzevar_lpm.bumps-REVISION.toml``.
A chip whose bumps stand elsewhere needs a new drop analysis of the block.
The drop above the bumps belongs to the chip's own analysis. The limit of
3% is shared out as 2.7% of the supply for the top and 0.3% for each
partition, since their drops add.

====== =============================== ================================= ======
Level  Base                            North                             Limit
====== =============================== ================================= ======
top    2.27% (``sabzevar_lpm-base``)   2.16% (``sabzevar_lpm-north``)    2.7%
lane   0.27% (``lpm_lane-base``)       0.23% (``lpm_lane-north``)        0.3%
leaf   0.16% (``lpm_leaf-base``)       0.15% (``lpm_leaf-north``)        0.3%
====== =============================== ================================= ======

Each figure is the worse of the two rails. All are estimates, since the SRAMs
count with the specification's power per macro. The north revision draws the
same current from less area.

Clocks
------

``clk`` runs at 1.06 GHz (943 ps) and ``axi_clk`` at half that rate, with
its rising edges aligned to every other rising edge of ``clk``. The two
domains exchange data on timed one-cycle paths with no synchronizers, so the
skew between the two clock ports is part of every such path.

============================================= ===========
Requirement at the block's clock ports        Value
============================================= ===========
Skew between ``clk`` and ``axi_clk``, either  30 ps max
direction, at every corner
Duty cycle of ``clk``                         50 %
Scan shift frequency, both ports              100 MHz
============================================= ===========

The block's constraints add the 30 ps to the setup and hold uncertainty of
every path between the two clocks (60 ps for setup and 38 ps for hold), so a
chip that keeps the skew within 30 ps needs no further margin on those paths.
A larger skew needs a new sign-off of the block.

The block's own tree takes each clock from its port to the registers. Its
port budgets count from the mean arrival at the port registers, so the
chip's tree must bring the clock to the block's pin earlier than to the
registers on the other side of the ports, by the latency below, as for the
insertion delay of any hard macro. The block's timing views carry the same
latency in their arcs.

======== ======== ================================ =================================
Clock    Corner   Base (ps)                        North (ps)
======== ======== ================================ =================================
clk      SS       548.4 (``sabzevar_lpm-base``)    484.4 (``sabzevar_lpm-north``)
clk      TT       418.0 (``sabzevar_lpm-base``)    366.1 (``sabzevar_lpm-north``)
clk      FF       343.0 (``sabzevar_lpm-base``)    298.7 (``sabzevar_lpm-north``)
axi_clk  SS       539.2 (``sabzevar_lpm-base``)    502.9 (``sabzevar_lpm-north``)
axi_clk  TT       398.1 (``sabzevar_lpm-base``)    371.7 (``sabzevar_lpm-north``)
axi_clk  FF       313.6 (``sabzevar_lpm-base``)    293.3 (``sabzevar_lpm-north``)
======== ======== ================================ =================================

The figures are the runs' ``clock_arrival`` figures, the mean latency from
the clock port to the port registers in functional mode. Shift mode has the
same tree.

Resets
------

Both resets are asynchronous at the ports and synchronized inside the
block. After power-up both must be asserted, ``rst_n`` for at least 4
cycles of ``clk`` and ``axi_rst_n`` for at least 4 cycles of ``axi_clk``,
with both clocks running. Either can later be asserted alone, and the
interface document says what each does. After a core reset the tables are
still in the SRAMs but lookups are disabled until software sets
LOOKUP_ENABLE, and an update cut short by the reset must be repeated. After
power-up and after scan test the tables hold random data and must be cleared
(COMMAND 2) and reloaded.

Port timing
-----------

The block is timed with these external budgets, counted from the mean clock
arrival at the block's port registers:

============================ ===================== ===================
Ports                        Input delay, max      Output delay, max
============================ ===================== ===================
``keyN_*``                   380 ps                380 ps
``resN_*``                   425 ps                425 ps
``s_axi_*`` (on ``axi_clk``) 940 ps                940 ps
``scan_*`` (shift only)      4.0 ns                4.0 ns
============================ ===================== ===================

Each input is driven by the equivalent of a BUFx4 cell, and each output
drives 8 fF. Every minimum delay is 0. The summaries in the hand-off give
the worst slack through each group of ports in each revision.

Scan
----

The block has twelve scan chains with their own pins. The chip's test
controller must drive ``scan_en`` and ``scan_mode`` to 1 in shift and to 0
in functional mode, and no SRAM is written while ``scan_en`` is 1. Both
clocks run at 100 MHz from the tester in shift.

====== ======== ========== ======================================
Chains Clock    Flops      Registers
====== ======== ========== ======================================
0, 1   clk      694, 695   lane 0
2, 3   clk      694, 695   lane 1
4, 5   clk      694, 695   lane 2
6, 7   clk      694, 695   lane 3
8, 9   clk      1,704 each leaf
10     clk      1,852      top, ``clk`` domain
11     axi_clk  274        top, ``axi_clk`` domain
====== ======== ========== ======================================

The longest chain, 10, takes 1,852 shift cycles (18.5 us at 100 MHz) to
load. The lengths are from the scan stitch reports (``scan_chains.rpt``)
of both revisions' layouts, which agree.

Release 1.1
-----------

Release 1.1 adds the MISS_NEXT_HOP register (address 0x014, see the
interface document) by an engineering change order on release 1.0's routed
top, in both revisions. For the chip it changes little:

- The outline, every pin's layer, shape and position, the NoC bands, the
  power grid and the bump pattern are release 1.0's, and so are the lane
  and leaf partitions with their GDS, abstracts and timing views. The
  north pin map of release 1.1 is made again from the ECO's layouts and
  equals release 1.0's.
- The top's GDS, abstract, timing views, netlist and parasitics are new
  files, from the runs ``sabzevar_lpm_eco1-base`` and
  ``sabzevar_lpm_eco1-north``.
- Chain 10 grows to 1,868 flops and chain 11 to 276, since the register's
  16 bits and its two AXI-side level registers are scan flip-flops on
  them. A shift of chain 10 then takes 1,868 cycles (18.7 us at 100 MHz),
  and the tester's patterns must be made again from the release 1.1
  netlist.
- After scan test both resets must be applied, so that LOOKUP_ENABLE and
  MISS_NEXT_HOP start from zero.

Software that never writes MISS_NEXT_HOP sees the results of release 1.0
(a miss carries next hop 0). A read of 0x014 answers OKAY in release 1.1,
where release 1.0 answered SLVERR.

Release 1.2
-----------

Release 1.2 has release 1.1's function in a new layout of the top of each
revision, with the same outline, pins, NoC bands, power grid, bump pattern
and partitions. For the chip it changes two things:

- The top's GDS, abstract, timing views, netlist and parasitics are new
  files, from the runs ``sabzevar_lpm_r12-base`` and
  ``sabzevar_lpm_r12-north``. The north pin map is made again from the new
  layouts and equals release 1.0's.
- The clock latencies to the port registers are new, since the top has a
  new tree, and ``axi_clk`` now reaches its registers about 50 ps after
  ``clk`` at the fast corner by design. The chip's trees must meet these
  figures in place of those above, and the 30 ps limit on the skew between
  the two clock ports stands.

======== ======== ================================== ===================================
Clock    Corner   Base (ps)                          North (ps)
======== ======== ================================== ===================================
clk      SS       490.5 (``sabzevar_lpm_r12-base``)  468.0 (``sabzevar_lpm_r12-north``)
clk      TT       374.6 (``sabzevar_lpm_r12-base``)  352.7 (``sabzevar_lpm_r12-north``)
clk      FF       308.1 (``sabzevar_lpm_r12-base``)  286.9 (``sabzevar_lpm_r12-north``)
axi_clk  SS       616.8 (``sabzevar_lpm_r12-base``)  580.8 (``sabzevar_lpm_r12-north``)
axi_clk  TT       455.6 (``sabzevar_lpm_r12-base``)  429.0 (``sabzevar_lpm_r12-north``)
axi_clk  FF       359.7 (``sabzevar_lpm_r12-base``)  339.3 (``sabzevar_lpm_r12-north``)
======== ======== ================================== ===================================

The scan chains are stitched anew by location, so their lengths and the
tester's patterns come from the release 1.2 netlist: chain 10 holds 1,868 flops
and chain 11 276, as in release 1.1, and the other chains keep their
lengths.

Release 1.3
-----------

Release 1.3 has release 1.2's function with spare cells in the base layers
of every level (see the spare cell document), so that a later change can
be made in the metal layers alone. The spares went onto free sites of the
routed layouts, and no cell of release 1.0's partitions or of release
1.2's top moved. For the chip:

- The outline, pins, NoC bands, power grid and bump pattern are those of
  release 1.2, and the partitions keep release 1.0's outline, pins and
  abstract size. The north pin map is made again from the 1.3 tops and
  equals release 1.0's.
- Every level's GDS, netlist and parasitics, the partitions' abstracts and
  timing views, and the top's are new files, from the runs
  ``lpm_lane_r13``, ``lpm_leaf_r13`` and ``sabzevar_lpm_r13`` of each
  revision.
- The hand-off adds ``spares/``: the map of each level's clusters, and
  ``spares.sdc``, which marks the spares and their tie nets dont_touch.
  The chip's own optimization must keep them, or a later change has
  nothing to build from.
- The spare flops are not in the scan chains, so the chains and the
  tester's patterns are release 1.2's.
- The mean clock latencies at the port registers stay within 0.5 ps of
  release 1.2's table above (``clk`` 490.8 ps and ``axi_clk`` 617.1 ps at
  SS in ``sabzevar_lpm_r13-base``), so the chip's trees need no change.

Release 1.4
-----------

Release 1.4 adds LANE_DISABLE (CONTROL bits 7:4, see the interface
document) to release 1.3's top by a change in the metal layers alone: it
connects spare cells and rewires the nets that it touches, and adds,
moves or resizes no cell. Nothing changes at the pins. For the chip:

- The outline, pins, NoC bands, power grid, bump pattern, the top's base
  layers and its upper metals from M8 are release 1.3's, and so are the
  partitions with all their files.
- The top's GDS, abstract, timing views, netlist and parasitics are new
  files, from the runs ``sabzevar_lpm_eco2-base`` and
  ``sabzevar_lpm_eco2-north``.
- Software that never writes a 1 into CONTROL bits 7:4 sees release 1.3's
  block. Release 1.3 reads those bits as zero and ignores them in a write.
- The four LANE_DISABLE registers are spare flops outside the scan chains,
  so the scan test does not cover them, and after scan test both resets
  must be applied as before.

Release 1.5
-----------

Release 1.5 has release 1.4's function in new layouts of every level: the
lane and the leaf from release 1.0's RTL, the top from release 1.4's
patched RTL, each with a new clock tree, routing, hold repair and spares.
Nothing changes at the pins. For the chip:

- The outline, pins, NoC bands, power grid, bump pattern and partition
  outlines and pins are release 1.4's. The north pin map is made again
  from the 1.5 tops and equals release 1.0's.
- Every file of both revisions is new, from the runs
  ``lpm_lane_r15-REV``, ``lpm_leaf_r15-REV`` and ``sabzevar_lpm_r15-REV``.
  The hand-off marks them NOT SIGNED OFF, since every run misses its power
  goal (the hand-off document, section Deliveries not signed off).
- Software sees release 1.4's block.
- The four LANE_DISABLE registers are ordinary scan flops in chain 10,
  which now holds 1,872 flops (1,868 before), so the scan test covers
  them. The tester's patterns must be made again from the release 1.5
  netlists.
- The top's clock insertion delay at SS is 479.0 ps for ``clk`` and
  602.4 ps for ``axi_clk`` in ``sabzevar_lpm_r15-base`` (479.8 and 595.6
  ps in the north revision), 12 to 15 ps earlier than release 1.3's 490.8
  and 617.1 ps. A chip tree balanced to release 1.4 sees the block's
  registers that much earlier.
- The SRAMs are clocked a few ps ahead of their registers inside the
  partitions, which the partitions' timing views include.
