Return buffer no-overflow proof
===============================

``make formal`` proves by k-induction that a lane's return buffer never
overflows. The harness (``tests/formal/return_buffer_harness.sv``) drives
``lpm_return_buffer`` with free inputs under the rules that the lane, the
bank arbiters, the barrier and the egress keep, and the buffer's own
``overflow`` assertion is the property. Each depth has its own job with an
induction length of 8.

Proved depths
-------------

Run at commit 1d79d86 plus this session's working tree (the RTL is the
frozen 58d8e5d), ``make formal``, 11 s in all:

====== ============================================ ==========
Depth  Result                                       Time
====== ============================================ ==========
8      PASS, successful proof by k-induction        1 s
14     PASS, successful proof by k-induction        2 s
24     PASS, successful proof by k-induction        6 s
====== ============================================ ==========

Depth 14 is the shipped ``RETURN_DEPTH``. Depths 8 and 24 are the ends of
the accepted range of 8 to 24 entries, so the stall threshold
(``count_q >= DEPTH - 2``) is proved at both ends and at the shipped point.
No other depth was proved.

Seen failing
------------

A copy of the RTL with the stall threshold one entry later
(``DEPTH - 1``), depth 14, outside the repository:

* with the shipped job (induction length 8) the proof does not close: the
  base case finds no overflow within 8 cycles of reset, induction fails on
  ``dut.overflow``, and the verdict is UNKNOWN (exit 4), so ``make formal``
  fails;
* with the base case extended to 20 cycles it finds a real overflow from
  reset at step 16 and the verdict is FAIL (exit 2).

CI runs ``make formal`` with the rest of ``make ci``.
