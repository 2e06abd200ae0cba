First synthesis and the return-buffer depth
===========================================

The first synthesis of each level (``make synth``, slow corner, LVT, every
register kept) gave the counts below, with the RTL as first written: the
return buffers were then 16 entries deep and still had the write-token
fault that the next commit fixed. The top is counted without its five
partition instances.

============= ======== ====== ============= ========== ===========
Level         Cells    Flops  Macros        Planned    Limit file
============= ======== ====== ============= ========== ===========
lpm_lane      4,852    1,389  10            22,000     44,000
lpm_leaf      19,837   3,935  8             16,000     32,000
sabzevar_lpm  8,093    1,926  (5 blocks)    10,000     20,000
============= ======== ====== ============= ========== ===========

The shipped RTL (frozen at 58d8e5d, return buffers 14 deep) synthesizes
to the counts below, from ``build/LEVEL/cells.txt`` of the current
synthesis. The leaf's 16,581 is the depth-14 row of the table further
down, and the top grew by the reset and scan changes made before the
freeze. The specification now plans the lane at about 5,000 cells.

============= ======== ====== ============= ========== ===========
Level         Cells    Flops  Macros        Planned    Limit file
============= ======== ====== ============= ========== ===========
lpm_lane      4,852    1,389  10            5,000      10,000
lpm_leaf      16,581   3,408  8             16,000     32,000
sabzevar_lpm  8,285    1,946  (5 blocks)    10,000     20,000
============= ======== ====== ============= ========== ===========

The lane is far below the 22,000 cells that the plan first gave it. Its
logic is what the function needs: five register stages a level, a 16-bit
counter tree per bitmap quarter and the base adders, with the word
registers dominating. We add no logic to reach a size, so the whole block
comes to about 44,000 synthesized cells (lane 4,852 four times, leaf, top)
and about 104,000 placed cells after taps, scan, the clock trees and repair
(base revision, run clean-1), against the plan's first estimate of 114,000
placed cells.

Depth
-----

``RETURN_DEPTH`` moves only the leaf, so we chose it to come nearest the
leaf's planned 16,000 cells. The leaf was synthesized at each candidate
depth from the same RTL (commit after the token fix in the return buffer):

====== ======== ====== =============================================
Depth  Cells    Flops  Throughput
====== ======== ====== =============================================
8      10,530   2,284  3.57 a cycle in the leaf's unit simulation
12     15,297   3,032
14     16,581   3,408  4.000 on the bench's workload run
16     19,094   3,788  4.000 on the bench's workload run
24     22,629   5,628  3.999 in the leaf's unit simulation
====== ======== ====== =============================================

Depth 8 was counted by an earlier synthesis of the unit with another
register policy, so its count is only a guide. Depth 14 lies 581 cells
above the plan and depth 12 lies 703 below it, so ``RETURN_DEPTH`` is 14.
The bench's workload run (``+test=workload``, all four lanes, every
``resN_ready`` high) accepted 4.000 keys per cycle at both 14 and 16, and
the conflict-free latency stayed at 22 cycles. The return buffer's
no-overflow proof (``make formal``) is run at depths 8, 14 and 24; the
record of each proof is in ``runs/formal.rst``.
