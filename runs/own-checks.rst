Own checks on the routed layouts
================================

``make own-checks`` ran the project's four checks beside the sign-off on the
routed layouts of every level (commit after the RTL freeze, with the scan
run of the bench fixed), in about 10 minutes on four threads. Every check
passed.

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
