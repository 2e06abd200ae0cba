Sabzevar-LPM interface
======================

This document gives everything that can be seen at the block's ports and
registers. It is written so that the block can be verified from it alone.
The design behind it is in the specification.

Top-level ports
---------------

All signals are active high unless the name ends in ``_n``. ``N`` is the
lane, 0 to 3.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ====== ===========================================
Port               Dir   Width  Description
================== ===== ====== ===========================================
clk                in    1      Core clock, 943 ps
axi_clk            in    1      AXI clock, ``clk`` divided by 2, rising edges
                                aligned with every other rising edge of
                                ``clk``
rst_n              in    1      Core reset, asynchronous, active low
axi_rst_n          in    1      AXI reset, asynchronous, active low
scan_en            in    1      Scan shift enable, 0 in functional mode
scan_mode          in    1      Scan test mode, 0 in functional mode
scan_in            in    12     Scan chain inputs
scan_out           out   12     Scan chain outputs
================== ===== ====== ===========================================

Key ports (west edge), clocked by ``clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ====== ===========================================
Port               Dir   Width  Description
================== ===== ====== ===========================================
keyN_valid         in    1      A key is offered
keyN_ready         out   1      The lane takes a key; driven by a register
keyN_addr          in    32     IPv4 destination address
keyN_tag           in    8      Tag returned with the result
================== ===== ====== ===========================================

A key is transferred at a rising edge of ``clk`` where ``keyN_valid`` and
``keyN_ready`` are both high. ``keyN_valid`` may rise and fall at any time,
and ``keyN_ready`` may fall without a transfer.

Result ports (east edge), clocked by ``clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ====== ===========================================
Port               Dir   Width  Description
================== ===== ====== ===========================================
resN_valid         out   1      A result is offered; driven by a register
resN_ready         in    1      The action stage takes the result
resN_nexthop       out   16     Next-hop index; on a miss, the value of
                                MISS_NEXT_HOP that the result took
resN_hit           out   1      1 when a route matched
resN_tag           out   8      The key's tag
================== ===== ====== ===========================================

A result is transferred at a rising edge where ``resN_valid`` and
``resN_ready`` are both high. Once ``resN_valid`` is high, it and the result
fields hold until the transfer, unless a core reset drops the result. ``resN_ready`` may change at any time.
Results of a lane leave in the order in which the lane accepted its keys,
and every accepted key produces exactly one result. The lanes are
independent: a result on one lane never waits for another lane's port.

AXI4-Lite port (north edge), clocked by ``axi_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port is AXI4-Lite with a 12-bit address and 32-bit data, without the
protection signals. ``s_axi_awaddr`` and ``s_axi_araddr`` are byte
addresses; bits 1:0 are ignored.

================== ===== ====== ===========================================
Port               Dir   Width  Description
================== ===== ====== ===========================================
s_axi_awvalid      in    1      Write address valid
s_axi_awready      out   1      Write address ready
s_axi_awaddr       in    12     Write address
s_axi_wvalid       in    1      Write data valid
s_axi_wready       out   1      Write data ready
s_axi_wdata        in    32     Write data
s_axi_wstrb        in    4      Write byte strobes
s_axi_bvalid       out   1      Write response valid
s_axi_bready       in    1      Write response ready
s_axi_bresp        out   2      Write response: 0 OKAY, 2 SLVERR
s_axi_arvalid      in    1      Read address valid
s_axi_arready      out   1      Read address ready
s_axi_araddr       in    12     Read address
s_axi_rvalid       out   1      Read data valid
s_axi_rready       in    1      Read data ready
s_axi_rdata        out   32     Read data
s_axi_rresp        out   2      Read response: 0 OKAY, 2 SLVERR
================== ===== ====== ===========================================

The port handles one write and one read at a time, independently of each
other. The write address and write data may arrive in either order or
together. Counted in rising edges of ``clk`` from the edge A at which a
write has had both its address and data accepted, an ``axi_clk`` edge, the
write executes at the next ``axi_clk`` edge (A+2), and its response
follows. A read of UPDATE_TARGET or UPDATE_DATA0 to 5 accepted at or
before A+2 returns the value before the write, and one accepted at A+4 or
later the value written. The next write address or data is accepted only after
the response has been transferred. A read is answered before the next read
address is accepted. When a read and a write of the same register are
accepted at the same edge, the read returns the value before the write.
All ready and valid outputs of the port are driven by registers, gated by
the AXI domain's internal reset.

Registers
---------

Unlisted addresses read as zero with SLVERR, and a write to them has no
effect and gets SLVERR. Bits not listed read as zero and ignore writes.
Writes honour ``s_axi_wstrb`` on the byte lanes of read-write registers.
A write to a read-only register gets OKAY and does nothing, and COMMAND
reads as zero with OKAY.

========= ================ ===== ==========================================
Address   Name             Type  Contents
========= ================ ===== ==========================================
0x000     ID               RO    0x4C504D31
0x004     CONTROL          RW    Bit 0 LOOKUP_ENABLE, bit 1 COUNTER_CLEAR,
                                 bits 7:4 LANE_DISABLE (release 1.4)
0x008     STATUS           RO    Bit 0 BUSY, bit 1 CORE_RESET, bit 2
                                 LOOKUP_ENABLE
0x00C     COMMAND          WO    Bits 7:0 operation: 1 commit, 2 clear
0x010     UPDATE_TARGET    RW    Bits 18:16 TABLE, bits 10:0 INDEX
0x014     MISS_NEXT_HOP    RW    Bits 15:0, the next hop of a miss
                                 (release 1.1)
0x020     UPDATE_DATA0     RW    Staged data bits 31:0
0x024     UPDATE_DATA1     RW    Staged data bits 63:32
0x028     UPDATE_DATA2     RW    Staged data bits 95:64
0x02C     UPDATE_DATA3     RW    Staged data bits 127:96
0x030     UPDATE_DATA4     RW    Staged data bits 159:128
0x034     UPDATE_DATA5     RW    Staged data bits 161:160 in bits 1:0
0x100     LANE0_LOOKUPS    RO    Keys accepted on lane 0
0x104     LANE0_HITS       RO    Results with ``hit`` 1 transferred on lane 0
0x108     LANE0_MISSES     RO    Results with ``hit`` 0 transferred on lane 0
0x10C     LANE0_STALLS     RO    Core cycles with lane 0 held by the leaf
0x110     LANE0_CONFLICTS  RO    Core cycles with a lane 0 request refused
                                 by its bank
0x120     LANE1_*          RO    As lane 0, at 0x120 to 0x130
0x140     LANE2_*          RO    As lane 0, at 0x140 to 0x150
0x160     LANE3_*          RO    As lane 0, at 0x160 to 0x170
========= ================ ===== ==========================================

CONTROL
  A write sends LOOKUP_ENABLE and LANE_DISABLE to the core, where they open
  or close the key ports, and a 1 in COUNTER_CLEAR sets every counter to
  zero. A write that takes effect sets both fields, so software that
  changes one of them reads CONTROL first and writes the other back as it
  was read. COUNTER_CLEAR reads as zero, so such a write leaves the
  counters alone. COUNTER_CLEAR wipes the keys and results transferred up
  to edge A+3; those transferred at A+4 or later are counted.
  LOOKUP_ENABLE and LANE_DISABLE read back the core's values, which a core
  reset clears. While the core is in reset a write to CONTROL has no
  effect and gets SLVERR, whatever its strobes. A write with
  ``s_axi_wstrb[0]`` low gets OKAY and does nothing.

LANE_DISABLE
  A 1 in bit 4+N of CONTROL holds ``keyN_ready`` low, so port N takes no
  key, in the way that LOOKUP_ENABLE at 0 closes all four ports. Keys that
  port N accepted before are looked up as usual, and their results leave
  result port N in order. The other lanes keep taking keys at full rate.
  Write tokens enter every lane whatever its bit, so a commit or a clear
  finishes while lanes are disabled, and the order of lookups and updates
  given below holds on every lane. ``keyN_ready`` can be high only while
  LOOKUP_ENABLE is 1 and bit 4+N is 0, and it is still low, as in release
  1.1, while a write token waits to enter lane N or a key waits in the
  ingress behind a held lane. The reset value is 0, with which the block
  behaves as release 1.1. Release 1.1 ignores these bits of a write and
  reads them as zero.

  The field belongs to the core as LOOKUP_ENABLE does. A core reset sets
  it to zero and an AXI reset leaves it alone. It is written with the rest
  of CONTROL, so a write with ``s_axi_wstrb[0]`` low leaves it unchanged,
  and the other strobe bits are ignored.

  The rules below count rising edges of ``clk`` from the edge (A) at which
  the CONTROL write has had both its address and data accepted. A is also
  an ``axi_clk`` edge, so the next ``axi_clk`` edges are A+2 and A+4. The
  write's response transfer (B) is at A+4 at the earliest. The core
  applies the write at edges A+3 and A+4, and ``keyN_ready`` shows the new
  setting from edge A+3 on. The edge of a key transfer decides which
  setting it meets:

  ================================== ==============================
  Key transfer on port N             Bit 4+N that applies
  ================================== ==============================
  at or before edge A+3              the value before the write
  at edge A+4 or later (B included)  the value written
  ================================== ==============================

  So a port that is being disabled can still take a key at A+3 and none
  from A+4 on. After a re-enable ``keyN_ready`` rises at A+3, unless it is
  held low for one of the other reasons above, and the first key can be
  taken at A+4. LOOKUP_ENABLE, written by the same write, changes at the
  same edges.

  The write gets SLVERR and has no effect when the core reset acts at edge
  A+2, the first ``axi_clk`` edge after A. Otherwise it gets OKAY. A core
  reset that acts at A+3 or later clears the field all the same, so after
  it the field is zero whatever the response said. An AXI reset that acts
  at A+2 cuts the write short before it reaches the core, and the write
  then has no effect and no response. An AXI reset that acts first at A+4
  or later leaves the write to take effect as in the table, although its
  response may be dropped.

  A read of CONTROL returns the core's values as they were just before the
  edge that accepts the read address. A read accepted at or before A+2
  returns the value before the write, and one accepted at A+4 or later the
  value written. A read accepted at the same edge A as the write therefore
  returns the value before the write. A read accepted after the first edge
  at which a core reset acts returns zero in bits 7:4, until the next
  write.

MISS_NEXT_HOP
  The next hop that a result with ``hit`` 0 carries in ``resN_nexthop``,
  so that the action stage can steer misses to its slow path without a
  multiplexer of its own. Its reset value is 0, with which every result is
  that of release 1.0. Results with ``hit`` 1 are not changed. The
  register belongs to the core as LOOKUP_ENABLE does: a core reset sets it
  to zero and an AXI reset leaves it alone. A write gets OKAY and honours
  ``s_axi_wstrb[0]`` and ``s_axi_wstrb[1]`` on bits 7:0 and 15:8, unless
  the core reset acts at edge A+2, the first ``axi_clk`` edge after A.
  Then it gets SLVERR and has no effect.
  A core reset that starts later still clears the register, whatever the
  response said. A write cut short by an AXI reset takes effect if the
  AXI reset acts first at A+4 or later, and has no effect otherwise. A
  read returns the core's value, sampled at the edge that accepts the read
  address, so a read accepted after the first edge of a core reset returns
  zero. Release 1.0 answers
  this address as an unlisted one, with SLVERR.

STATUS
  BUSY is 1 from the edge at which the core captures a commit or a clear
  until the update has finished in every lane and in the leaf. CORE_RESET
  is 1 while the core is in reset. LOOKUP_ENABLE is the core's lookup
  enable. A read returns STATUS as it was just before the edge that
  accepts the read address, so CORE_RESET is 1 exactly when the core
  reset acts at that edge. A core reset ends the update in progress and
  clears BUSY at the first edge at which it acts.

COMMAND
  Operation 1 commits the staged update and operation 2 clears every table.
  The write gets SLVERR and changes nothing when BUSY is 1, when the core is
  in reset, when the operation is neither 1 nor 2, when a commit names
  TABLE 6 or 7, or when ``s_axi_wstrb[0]`` is 0. Otherwise the core
  captures the operation, with every staged bit, before the write response
  is sent with OKAY, and BUSY reads 1 from then on.

Counters
  Each counter is 32 bits wide and wraps. The counters belong to the core
  and are cleared by a core reset and by COUNTER_CLEAR. A read accepted at
  edge R counts the keys and results transferred up to edge R-2 since the
  last clear. A conflict cycle is a core cycle in which at least one of the
  lane's offered requests was not granted by its bank.

Tables
------

Software stages an update in UPDATE_TARGET and UPDATE_DATA0 to 5 and then
writes COMMAND with operation 1. Every write is a whole word of the target
memory.

===== ============= ============ ===========================================
TABLE Table         INDEX bits   Data
===== ============= ============ ===========================================
0     DPT           8:0          Bits 127:0, eight 16-bit entries
1 - 4 Level 1 to 4  7:0          Bits 127:64 child bitmap, 63:0 leaf
                                 bitmap, 161:145 child base, 144:128 leaf
                                 base
5     Leaf          10:0         Bits 127:0, eight 16-bit next hops
===== ============= ============ ===========================================

Index bits above those listed are ignored. Data bits 161:128 are ignored for
tables 0 and 5.

DPT word ``i`` holds the entries for the top 12 address bits
``{i, e}``, entry ``e`` (0 to 7) in data bits ``16e+15:16e``. An entry is
decoded by its bits 15:14:

========== ========= ==================================================
Bits 15:14 Meaning   Payload
========== ========= ==================================================
00         miss      none
01         node      bits 7:0, the level-1 node
10         leaf      bits 13:0, the leaf index
11         miss      none (reserved)
========== ========= ==================================================

A level node's bitmaps are indexed by a 6-bit position. Level 1 takes
address bits 19:14, level 2 bits 13:8, level 3 bits 7:2, and level 4 takes
``{addr[1:0], 4'b0000}``. With ``mask`` the bits at and below the position:

* at levels 1 to 3, if the child bit at the position is set, the next node
  is ``(child_base + popcount(child_bitmap & mask) - 1) mod 256``;
* otherwise, if the leaf bit at the position is set, the leaf index is
  ``(leaf_base + popcount(leaf_bitmap & mask) - 1) mod 16384``;
* otherwise the lookup misses.

Level 4 ignores its child bitmap and child base. Leaf word ``w`` holds the
next hops of the leaf indices ``{w[10:3], e, w[2:0]}``, entry ``e`` in data
bits ``16e+15:16e``, so that leaf index ``x`` lies in bank ``x[2:0]``, word
``x[13:6]`` and entry ``x[5:3]``. A lookup that reaches a leaf returns its
next hop with ``hit`` 1, whatever its value. A miss returns ``hit`` 0 and
the next hop in MISS_NEXT_HOP.

The clear operation writes zero to every word of every table. A zero DPT
entry is a miss, so every lookup after a clear misses.

Order of lookups and updates
----------------------------

A lookup sees either the tables before an update or the tables after it in
each memory it reads. Which one follows from when its key was accepted:

============================================ ========================= =================
Key accepted                                 DPT and level tables      Leaf table
============================================ ========================= =================
at or before the edge at which the commit's  before                    before
write address and data have both been
accepted
after that and before the commit's write     before or after           before or after
response is transferred
at or after the write response transfer      after                     before or after
at or after the address transfer of a        after                     after
STATUS read that was accepted at or after
the commit's write response transfer and
returned BUSY 0
============================================ ========================= =================

A result takes the value of MISS_NEXT_HOP when it enters its lane's result
buffer, which holds up to four results, and keeps it while it waits there.
So a result that is held behind a low ``resN_ready`` can leave the port
after a write to MISS_NEXT_HOP with the value from before it. Counted from
the edge at which a write of MISS_NEXT_HOP has had both its address and
data accepted (A) and the edge of its response transfer (B), a miss result
carries:

============================================ ==============================
Result                                       MISS_NEXT_HOP value
============================================ ==============================
transferred at or before edge A              before the write
transferred after A, key accepted before B   before or after the write
key accepted at or after edge B              after the write
============================================ ==============================

On each lane the miss results change from the old value to the new one
once, because the results enter the buffer in order: after a miss with the
new value, no later miss on that lane carries the old one. The rows hold
with any ``resN_ready`` pattern and on every lane alike. A read of
MISS_NEXT_HOP accepted at edge A returns the old value, one accepted at or
after edge B the new value, and one accepted in between either value. A
core reset in between drops every result in flight, and the register is
zero afterwards.

A node update writes its bitmap word and its base word together, so no
lookup sees one without the other. A lane held by its result port holds
its own lookups and the leaf write, but never the lookups of another lane,
which keep flowing. While BUSY is 1 from a clear, lookups return a result
of some mix of cleared and old tables, still one result per key and with
its tag.

Resets
------

``rst_n`` and ``axi_rst_n`` may be asserted and released at any time and in
any order. Each is synchronized in its own domain, on assertion and on
release, by two flip-flops followed by the domain's reset register. After power-up both resets must be applied.

========== ========================= ================================================
Reset      Minimum length            What it clears
========== ========================= ================================================
rst_n      4 cycles of ``clk``       lanes, return buffers, ingress and egress
                                     buffers, update engine, counters, lookup
                                     enable, LANE_DISABLE, MISS_NEXT_HOP
axi_rst_n  4 cycles of ``axi_clk``   AXI port state, staged update, CONTROL
                                     and MISS_NEXT_HOP writes pending
========== ========================= ================================================

The internal reset of a domain is asserted from the third of its edges
after its port falls until the third edge after the port rises. Every
ready and valid output of the domain's ports is low while it is asserted, so
no transfer takes place at the first edge at which the reset acts, nor at
any edge before the reset has ended. Lookup tables in the SRAMs are kept by
both resets, except that an update cut short by a core reset may have
reached only some lanes. Software repeats it.

A core reset alone
  ``keyN_ready`` and ``resN_valid`` are low from the first edge of the
  internal reset, every lookup in flight is dropped without a result, and
  the update in progress ends. ``keyN_ready`` stays low after the reset
  until software sets LOOKUP_ENABLE again. The AXI port keeps working:
  STATUS shows CORE_RESET, a counter, LANE_DISABLE and MISS_NEXT_HOP read
  zero, and a write to CONTROL, COMMAND or MISS_NEXT_HOP gets SLVERR. A
  commit whose write response has not been sent when the core enters
  reset gets SLVERR; one that got OKAY may have reached only some lanes.

An AXI reset alone
  The AXI port's ready and valid outputs are low during the internal reset,
  the transfer in progress is dropped without a response (a ``bvalid`` or
  ``rvalid`` that was high falls without a transfer), and the staged
  registers and UPDATE_TARGET return to zero. Lookups go on. A COMMAND
  write is dropped with no effect by an AXI reset that acts at A+2 or A+4;
  one that acts first at A+6 or later lets the update complete, although
  its response may be dropped.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are held at 0. In scan shift
both are 1 and ``clk`` and ``axi_clk`` run at 100 MHz from the tester.
``scan_in[k]`` and ``scan_out[k]`` are chain ``k``:

======= ====================================
Chains  Registers
======= ====================================
0, 1    lane 0
2, 3    lane 1
4, 5    lane 2
6, 7    lane 3
8, 9    leaf
10      top, ``clk`` domain
11      top, ``axi_clk`` domain
======= ====================================

While ``scan_en`` is 1 no SRAM chip or write enable is asserted, so shift
never changes a table. After scan test both resets must be applied, since
the shifted data is left in every register (LOOKUP_ENABLE, LANE_DISABLE and
MISS_NEXT_HOP among them), and the tables must be cleared and reloaded. While ``scan_mode`` is 1 each internal reset is asserted as soon as its
reset port falls, without the synchronizer, and acts at the next edge. Its
release still takes the three edges of the synchronizer.

Latency and throughput
----------------------

A key accepted at edge 0 on a lane whose path to the leaf is free gives its
result with ``resN_valid`` high after edge 21 for a hit and after edge 18
for a miss, which skips the leaf's banks, and transferred at edge 22 or 19
when ``resN_ready`` is high. Bank conflicts between lanes, a full return
buffer and low ``resN_ready`` add cycles. With every ``resN_ready`` high
and keys on every lane, the block accepts close to four keys per cycle on
the random-route workload, and at least 3.5.

The random-route workload is the testbench's workload case, written by the
reference model's case generator: 2,319 routes of /8 to /32 in nine random
/8 regions, most of them /24s, which end at level 2, in tables built as the
reference model builds them, and 16,384 keys, nine in ten drawn uniformly
from a route chosen uniformly and one in ten uniformly random. The figure
needs the keys to spread over the leaf banks, as they do there (hit banks
within 10% of each other). Keys that read one leaf index share its bank,
one key per cycle. The reference model gives the DPT entries of a route
one shared leaf index, so on tables of short routes with uniformly random
keys the block falls well below 3.5; software gives every DPT leaf entry
a leaf index of its own.
