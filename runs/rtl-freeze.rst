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

Not yet answered by a test and not shown equivalent:

* Leaf #16: the token-parity bit of return-buffer position 12 of lane 3 is
  lost on a double issue. Showing it needs lane 3 nearly full of waiting
  requests when it issues two at once, and then to be the last lane the
  barrier waits for. A draft pass in ``updates`` did not catch it on two
  seeds.
* Lane #25: level 1's child count of quarter 2 stuck below 16. It needs a
  node with a full quarter 2 and a child above bit 47, which is 17 children,
  one more than the bench's node ring writes.

Both are listed as weaknesses of the bench; the bars pass without them.
