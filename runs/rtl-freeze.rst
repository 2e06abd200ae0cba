RTL freeze
==========

The RTL is frozen at commit 58d8e5d ("RTL checks start after the first
reset and pause in scan shift"). From here on an RTL change needs a reason
from a report, a review finding or a failing test, stated in its commit
message and in a record here, and coverage and the mutant draw run in CI at
every level.

What led up to it
-----------------

The last RTL changes before the freeze each came from a run:

============================================= =========================================
Change                                        Reason
============================================= =========================================
Tokens leave the return buffer's head at once Bench run ``updates``: free lanes gave 29
                                              results in 300 cycles while lane 3 was held
Port handshakes reset one edge early from     Placed top: ``resN_valid`` combinational
registers                                     from the reset missed by 108 ps
Reset bypass as a kit NOR2; broadcast word    Placed top: -154 ps through the merged
registered twice                              bypass, -19 ps on the broadcast word
RETURN_DEPTH 14                               First synthesis, nearest the leaf's plan
Checks armed after the first reset and        Whole sign-off of the lane and the leaf:
paused in scan shift                          gatesim failed from random starts
============================================= =========================================

Coverage and mutants at the freeze
----------------------------------

From ``signoff run ... --only coverage`` and ``--only mutants`` on the bench
at commit 7457f08 (the default draw):

============= ============= ============ ================ =================
Level         Lines         Branches     Mutants, all     Mutants, control
============= ============= ============ ================ =================
sabzevar_lpm  100%          99.5%        27 of 30         20 of 20
lpm_lane      100%          100%         28 of 30         19 of 20
lpm_leaf      100%          100%         28 of 30         17 of 20
============= ============= ============ ================ =================

The one branch not reached at the top is the AXI side waiting more than one
cycle for the core to capture a command (the register file's capture wait).
The core always captures at the next ``clk`` edge, because a command is
accepted only while BUSY is 0, so only a reset shorter than the specified
minimum could reach it.

Survivors
---------

Judged equivalent after reading each mutated netlist: the lost resets of
``kind_a`` and ``kind_2`` (every use also needs the valid bit, which is
reset), the output clock gate of lane 2 held open (the leaf takes a lane's
output only after an edge at which the lane was not held, and level 4 does
not move while the lane is held), the level-4 gate enable without the
reset term (the stall register clears at the first reset edge), and leaf
mutants #12, #94, #96 and #98 (a return write or a leaf write that lands
only during reset, and result fields while ``rsp_valid`` is low).

For release 1.2 the top's three survivors were put to the equivalence
checker (``make mutant-equivalence``, ``tests/mutants/top_survivors.txt``),
each at the lane level, where its mutation sits, against the unmutated
lane. Each is compared without a reset first, then from a reset of 4
cycles with the lane behind a wrapper that stretches every reset to two
cycles, as the top's reset synchronizer does.

====== ============================================= ======================= ============
Mutant Mutation                                      Verdict                 Time
====== ============================================= ======================= ============
#1     ``u_lane1.u_level2.kind_a`` without its reset EQUIVALENT from reset   2 s and 36 s
#13    ``u_lane2``'s output clock gate always open   differs (listed miss)   2 s and 7 s
#14    the same gate's test enable stuck at 1        differs (listed miss)   3 s and 7 s
#110   ``done_a`` of lane 3's level 2 inverted,      differs, as it must     3 s and 6 s
       a caught mutant as the check's bad input
====== ============================================= ======================= ============

#1 is equivalent from reset, though not for the reason read before: its
input, level 1's ``kind_c``, is cleared by the same reset one edge earlier.
Without the two-cycle wrapper the checker finds a one-cycle reset while
``kind_c`` holds 3, after which the mutant's ``kind_a`` takes 3.

#13 and #14 are not equivalent at the lane's ports, so the earlier reading
of them was wrong there. While ``stall`` is high the original output
register keeps the item already sent, and the mutant loads level 4's next
item at every held edge. In a side-by-side simulation of the RTL with
lookups of tags 4 to 7 and the lane held in cycles 20 to 22, the original
shows tag 5 in cycles 20 to 23 and the mutant tag 5 in cycle 20 and tag 6
in cycles 21 to 23. Whether the top's ports can show it is not settled:
the leaf takes a lane's request only after an edge at which the lane was
not held, so both hand over tags 4 to 7 once each, but two proofs over the
whole top ended INCONCLUSIVE within their 1,800 s budgets. The testbench is
locked for this job, so both stay listed as misses, with this failing case
at the lane, for a later job to test.

Lane #25 is level 1's child count of quarter 1 stuck below 16. Bit 14 of the
flattened ``child_count_c`` is bit 4 of quarter 1, which we first read as
quarter 2. The directed case now holds a level-1 node under 60.0.0.0/12 with
children at positions 0 to 49, so a walk through position 48 or 49 adds three
full quarters of 16, and the case generator fails a case in which fewer than
four keys pass a child above each full quarter 0 to 2. The directed run
catches #25 in the default draw.

Leaf #16 loses the token parity of the request that moves from position 12
to position 10 of lane 3's waiting queue when the lane issues two requests at
once. It shows only with 13 requests waiting at a double issue, older than a
leaf write's token in lane 3, when lane 3 is the last lane the barrier waits
for. The barrier then sees the request with the wrong parity at the head,
retires the write early, and the older lane-3 requests behind it read the
new next hop. The buffer stalls its lane at 12 of 14 entries and rotating
priority serves a waiting lane at least every fourth cycle, so ordinary
traffic almost never gets there (none of the 12 runs did, nor 1,600 variants
of a directed pass that held a leaf write behind a full lane 3).

We searched fixed bank patterns per lane with a cycle model of the buffers
and arbiters and kept one that reaches the state again and again. The
directed run now ends with that traffic. Lanes 0 to 2 repeat ``CBBCBBD``,
``CCCDB`` and ``BCBCC`` and lane 3 repeats ``WCWWWWW``, where W reads the
busiest leaf word of the directed case, B that word's bank, C a second bank
and D a bank of the lane's own. A write of the word is committed at ten
points 15 cycles apart, which spans the traffic's period of about 120 cycles,
and each point is committed twice so that the token takes both parities.
Every lane-3 key accepted before a commit must read the old next hop. In the
run lane 3 issues two requests with 13 waiting 34 times and is the last lane
at all 20 retires. The directed run grows from 19,787 to 29,545 cycles
(0.5 s).

============ =============== =============== ================================
Level        Mutants, before Mutants, after  Caught by
============ =============== =============== ================================
lpm_lane     28 of 30        29 of 30        #25 by ``+test=directed``
lpm_leaf     28 of 30        29 of 30        #16 by ``+test=directed``
top          27 of 30        27 of 30
============ =============== =============== ================================

The figures come from ``signoff run signoff/LEVEL.toml --only mutants`` on
each level in the default draw, whose ``mutants.csv`` names the run that
caught each mutant. Outside the sign-off, #16 is also caught with the bench
seeds 1 to 10 and with the directed case as it stood before #25's node was
added, so the catch does not rest on one alignment of the traffic. The
leaf's remaining survivors are #12 in the main draw and #94, #96 and #98 in
the control draw, all judged equivalent above.

The control draws are unchanged (lane 19 of 20, leaf 17 of 20, top 20 of 20),
and the top's bench and coverage pass (lines 100%, branches 99.5%).
