Release 1.4: LANE_DISABLE in the metal layers
=============================================

Release 1.4 adds LANE_DISABLE (CONTROL bits 7:4, see the interface
document) to release 1.3's routed top of both revisions, built from the
top's spare cells and new wires. No cell is added, removed, moved or
resized. The RTL change is ``eco/eco2_lane_disable.patch`` on release 1.1's
patched RTL, with the bench change ``eco/eco2_lane_disable_bench.patch``;
``make eco2-tree`` applies both to a copy. ``flow/eco2.tcl`` makes the
change on ``build/sabzevar_lpm_r13[-north]/final.odb`` into
``build/sabzevar_lpm_eco2[-north]``, ``make eco2`` builds both revisions,
and ``signoff/sabzevar_lpm_eco2.toml`` judges them on the 1.3 partitions.
The plan is the document "Release 1.4: LANE_DISABLE through spare cells",
reviewed before layout work (DR-24 to DR-35 in the design review).

Figures come from sign-off runs eco2-1 (base) and eco2-2 (north) on the
layouts of commit 0fb8a50's tree.

The release run at commit af1c0b3 (part release-1.4-a,
``runs/release-1.4-run.rst``) rebuilt these layouts from a clean
checkout with the same final DEF sums and judged them with the release
bars, every figure equal to its record.

The change
----------

Every register of the design is an SDFH with QN alone, so the change is
built in inverted logic. Per lane, an AOI22 beside the AXI write registers
makes ``lane_disable_next`` from ``control_write``, ``write_data[4+N]`` and
the register, an inverter and a NOR2 put the core reset in, and a spare
``clk`` flop holds ``LANE_DISABLE[N]``. The next-state net is repeated
down the west strip with spare buffers (inverter pairs where no buffer
lies within 60 um) to the lane's ingress, where an inverter and a NOR2
gate the D input of ``key_ready``. The read-back joins each read-data
multiplexer through its hold product (``~take & q``), so that the address
path keeps its gates and delay cells; the gates of a bit come from the
cluster nearest the multiplexer.

Getting there took these tries, judged by the flow's final timing (SS
setup and FF hold in ps, worst path in brackets):

================================================================ ========================== ==========================
Try                                                              Base                       North
================================================================ ========================== ==========================
Release 1.3                                                      40.6 / 6.0                 58.4 / 4.5
Read term in series with the multiplexer's output, no repeaters  -1003.7 / -38.9 (ready 3)
Repeaters, read term through the hold product                    -275.1 / -11.0 (rdata[6])
Gates of a read bit from one cluster, one delay cell             41.1 / 4.8                 15.5 / 4.5 (ready 3)
Ready gate in place of lane 3's last repair buffer                                          20.5 / 4.5 (ready 3)
Same with a strong spare buffer after it                                                    -302.1 / 4.6 (ready 3)
Lane enables made in the north west and repeated                 -154.0 / 6.0 (rdata[7])    -70.6 / 4.5 (ready 3)
Ready gate at D, drivers and two delay cells on the read-back    40.6 / 5.9                 16.3 / 4.6 (ready 3)
================================================================ ========================== ==========================

Sign-off also found the slew of a weak spare gate driving a cluster's
distance to its load (up to 427 ps against 320 ps at SS), so every gate
that drives more than 15 um has a spare driver, and the register's value
leaves it through a delay cell and an inverter.

In the north revision lane 3's path from ``control_write`` to its
``key_ready`` runs 400 um from the north-west corner through repair
buffers, with about 70 ps of slack. It starts at an ``axi_clk`` register
and ends at a ``clk`` one, so the clock follow also takes about 113 ps of
its 943 ps at SS: ``axi_clk``'s mean latency behind that of ``clk`` in
release 1.2's north top (580.8 against 468.0 ps), whose tree release 1.3
keeps within 0.5 ps and this change keeps as it is. Every way of adding
its gate there from spares cost 40 to 50 ps, so setup misses its target
(+53.4 ps) at sign-off. The miss stands in ``signoff/pending`` with the tries above.

Sign-off
--------

======================== ====================== ======== ======== ====== ========= ============ ===========
Run                      Verdict                Setup SS Hold FF  Drop   Power     Cells moved  Nets rerouted
======================== ====================== ======== ======== ====== ========= ============ ===========
sabzevar_lpm_eco2-base   PASS (30 checks)       +40.2 ps +4.1 ps  2.27%  277.70 mW 0            274
sabzevar_lpm_eco2-north  OPEN (29 pass, goals)  +19.3 ps +4.5 ps  2.17%  277.25 mW 0            202
======================== ====================== ======== ======== ====== ========= ============ ===========

Every figure of ``frozen`` is zero in both revisions: no cell added,
removed, resized or moved. The base meets every target of release 1.4:
setup within 5 ps of release 1.3's +40.2 ps (the goal is +35.1), hold
closed, and power, drop, cell area (1,808.0 um2) and the port-register
spread as in release 1.3. The north revision fails only the setup goal,
which is on the pending list, so its verdict is OPEN. The bench figure
``enabled_port_lookups_per_cycle`` (1 key a cycle on every open port with
lanes disabled) comes from the bench's workload run. Flat timing across
the hierarchy (``make own-checks ECO2=1``) gave +39.7 ps setup and +4.1 ps
hold in the base and +16.3 and +4.6 ps in the north, and the twelve chains
shifted clean with release 1.3's lengths in both.

``frozen`` keeps, against release 1.3's final DEF of the same revision,
the base layers (every cell, fill included, in its place), ports, pins,
pin order, outline, placement, the clock tree, and the layers M8, M9, V7
and V8, and passed with 0 cells added, removed, moved or resized.
Equivalence (``equiv`` and ``rtl``) passed against the patched RTL and
its synthesis, with the four spare flops taken as the lane-disable
registers, and the patched bench, the LANE_DISABLE tests among them, ran
on the routed netlist (``gatesim``).

The project's own equivalence run, ``make eco2-tap-swap-test``, proved
the routed netlist of each revision equal to the patched RTL (22 s, the
spare flops paired by behaviour) and refused a copy of it in which the
gates that make lane 0's and lane 1's next state take each other's
write-data bit (``scripts/swap_taps.py``): the run found a difference at
``key0_ready`` and ended NOT EQUIVALENT, which the test requires, since a
run without an answer would be no refusal. Both revisions were run on
the layouts of the runs above.

Masks
-----

``scripts/layer_changes.py`` compares the routed wires of release 1.3's and
release 1.4's DEF, segment by segment:

========= ============ ========== ========== ============= =========== ==========
Mask      Base removed Base added Base nets  North removed North added North nets
========= ============ ========== ========== ============= =========== ==========
M1        233          315        175        214           293         154
V1        233          315        175        214           293         154
M2        1,057        1,388      239        926           1,384       184
V2        522          712        233        447           717         182
M3        755          1,203      253        496           1,025       190
V3        236          471        188        121           377         131
M4        364          964        195        180           716         139
V4        118          417        132        54            312         87
M5        211          1,062      139        82            649         89
V5        48           325        89         20            193         52
M6        82           536        91         17            305         52
V6        30           235        55         2             132         21
M7        27           130        55         2             68          21
M8 to V8  0            0          0          0             0           0
========= ============ ========== ========== ============= =========== ==========

A row counts route segments (or vias) of the DEF that are gone and new,
and the nets they belong to. Most nets that changed are the new ones and
the tie nets that gave up a branch; the rest are neighbours that the
router moved to clear its violations.

The change needs M1 to M7 and their vias (V1 to V6): the spares' pins are
on M1, and the router carries the long nets on M4 to M7. M8, M9, V7 and V8
are unchanged, which ``frozen`` confirms. A trial that kept the router to
M6 ended with 129 violations, and one kept to M5 with 311, in the
north-west corner where release 1.2's global route had overflowed.

Spares used
-----------

``make spare-map-eco2`` writes the map of the changed top: per cluster,
the spares used and those left. The base used 88 spares (the north 83):

======== ======= ========== ============================================= ======================================================================
Revision Cluster At (um)    Used                                          Left
======== ======= ========== ============================================= ======================================================================
base     c00     8, 52      1 inv, 1 aoi                                  3 flop, 6 inv, 1 nand, 1 nor, 2 aoi, 1 xor, 1 buf, 2 hold
base     c01     11, 92     1 buf                                         2 flop, 1 inv, 1 nand, 1 nor, 1 aoi, 1 xor, 0 buf, 1 hold
base     c03     9, 149     1 inv, 1 nor, 1 buf                           3 flop, 6 inv, 1 nand, 0 nor, 3 aoi, 1 xor, 0 buf, 2 hold
base     c06     10, 237    1 buf                                         2 flop, 6 inv, 1 nand, 1 nor, 3 aoi, 1 xor, 0 buf, 1 hold
base     c07     7, 314     1 inv, 1 nor, 1 buf                           4 flop, 7 inv, 1 nand, 0 nor, 4 aoi, 1 xor, 0 buf, 2 hold
base     c09     7, 330     2 buf                                         6 flop, 14 inv, 2 nand, 2 nor, 7 aoi, 1 xor, 1 buf, 3 hold
base     c14     7, 410     16 inv, 3 nand, 1 nor, 9 aoi, 4 buf, 3 hold   9 flop, 6 inv, 0 nand, 3 nor, 2 aoi, 1 xor, 0 buf, 2 hold
base     c15     51, 437    1 flop, 7 inv, 1 nand, 1 nor, 5 aoi, 2 buf, 3 hold 5 flop, 5 inv, 1 nand, 1 nor, 1 aoi, 1 xor, 0 buf, 0 hold
base     c16     70, 438    3 flop, 8 inv, 1 nor, 4 aoi, 2 buf, 2 hold    2 flop, 1 inv, 1 nand, 0 nor, 0 aoi, 1 xor, 0 buf, 0 hold
north    c00     10, 35     1 inv, 1 aoi                                  3 flop, 7 inv, 1 nand, 1 nor, 3 aoi, 1 xor, 1 buf, 2 hold
north    c02     11, 133    1 buf                                         2 flop, 3 inv, 1 nand, 1 nor, 1 aoi, 1 xor, 0 buf, 1 hold
north    c03     9, 152     1 inv, 1 aoi                                  3 flop, 6 inv, 1 nand, 1 nor, 2 aoi, 1 xor, 1 buf, 1 hold
north    c07     10, 237    3 inv, 1 aoi, 1 buf                           3 flop, 5 inv, 1 nand, 1 nor, 3 aoi, 1 xor, 0 buf, 2 hold
north    c08     11, 292    1 buf                                         2 flop, 8 inv, 1 nand, 1 nor, 4 aoi, 1 xor, 0 buf, 2 hold
north    c12     7, 352     1 inv, 1 nor, 2 buf                           9 flop, 21 inv, 3 nand, 3 nor, 11 aoi, 1 xor, 2 buf, 5 hold
north    c13     29, 396    7 inv, 1 nand, 3 aoi, 2 buf, 1 hold           4 flop, 4 inv, 0 nand, 2 nor, 2 aoi, 1 xor, 0 buf, 1 hold
north    c14     47, 395    5 inv, 1 nand, 3 aoi, 1 buf, 1 hold           2 flop, 0 inv, 0 nand, 1 nor, 0 aoi, 1 xor, 0 buf, 0 hold
north    c15     110, 397   4 flop, 12 inv, 2 nand, 1 nor, 13 aoi, 5 buf, 6 hold 8 flop, 16 inv, 2 nand, 4 nor, 1 aoi, 1 xor, 0 buf, 0 hold
======== ======= ========== ============================================= ======================================================================

The changes come mostly from the clusters beside the AXI registers (14 to
16 in the base, 13 to 15 in the north) and from the buffers of the west
strip, which repeat the four next-state nets. Cluster 16 of the base and
15 of the north have no delay cell or buffer left.

Not done or not checked
-----------------------

- North setup at SS misses its target (+53.4 ps), see above and
  ``signoff/pending``.
- The four LANE_DISABLE registers are spare flops outside the scan chains,
  so scan does not test them or their next-state gates.
- No check analyses glitch (functional) noise; sign-off times the coupled
  delay only.
- The SRAM-based timing, power and IR figures are still estimates.
