First synthesis and the return-buffer depth
===========================================

The first synthesis of each level (``make synth``, slow corner, LVT, every
register kept) gave the counts below. The top is counted without its five
partition instances.

============= ======== ====== ============= ========== ===========
Level         Cells    Flops  Macros        Planned    Limit file
============= ======== ====== ============= ========== ===========
lpm_lane      4,852    1,389  10            22,000     44,000
lpm_leaf      19,837   3,935  8             16,000     32,000
sabzevar_lpm  8,093    1,926  (5 blocks)    10,000     20,000
============= ======== ====== ============= ========== ===========

The lane is far below its planned 22,000 cells. Its logic is what the
function needs: five register stages a level, a 16-bit counter tree per
bitmap quarter and the base adders, with the word registers dominating. We
add no logic to reach a size, so the whole block comes to about 47,000
synthesized cells (lane 4,852 four times, leaf, top) against the plan's
114,000 placed cells, and the placed count after taps, scan and repair is
in the placement records.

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
the conflict-free latency stayed at 22 cycles. The leaf's no-overflow proof
was run at depths 8, 16 and 24 and not at 14; the bench's back-pressure run
passes at 14.
