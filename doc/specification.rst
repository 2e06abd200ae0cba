Sabzevar-LPM specification
==========================

Sabzevar-LPM is the longest-prefix-match engine of the virtual-switch DPU.
It resolves four IPv4 destinations per cycle at 1.06 GHz in ASAP7. Each of
four lanes walks its own copy of a population-count compressed multibit
trie, and the four lanes share one leaf table that holds the next hops.
What the ports and registers do is in the interface document. This one
describes how the block does it, for the designers and for anyone who
reads the RTL.

The block is a two-level hierarchy:

============ ============= ========= ==========================================
Level        Module        Instances Contents
============ ============= ========= ==========================================
top          sabzevar_lpm  1         key ingress, result egress, AXI4-Lite
                                     registers and counters, update engine,
                                     reset synchronizers
lane         lpm_lane      u_lane0-3 DPT stage, four level stages, stall and
                                     write-token handling
leaf         lpm_leaf      u_leaf    return buffers, bank arbiters, request and
                                     return crossbar, eight leaf banks, leaf
                                     write barrier
============ ============= ========= ==========================================

The lanes are instantiated without parameter overrides, so one hardened
lane serves all four.

============ ===================== ======================= ===============
Level        Synthesized cells     Placed cells, each copy Planned
============ ===================== ======================= ===============
lane         4,842                 about 13,400            about 5,000
leaf         16,573                about 24,100            16,000
top          8,219                 about 25,900            10,000
block        about 44,000          about 104,000           114,000 placed
============ ===================== ======================= ===============

The synthesized counts are the sign-off command's (``synth_cells`` of run
clean-1). The top of release 1.1, with MISS_NEXT_HOP, synthesizes to 8,702.

The first plan gave the lane 22,000 cells, which came from an estimate of
its datapath before the RTL existed. The lane with its function complete
needs about 5,000: five register stages a level, a 16-bit population count
per bitmap quarter and the base adders, with the word registers making up
most of it and the tables held in the macros. We add no logic to reach a
size, so the lane is planned at about 5,000 cells and the block comes to
about 104,000 placed cells (taps, scan, clock trees and repair included)
against the first estimate of 114,000. The leaf's size is set by
``RETURN_DEPTH``, chosen at 14 to come nearest its 16,000.

Lookup
------

The top 12 address bits index the direct-pointing table (DPT) of 4,096
16-bit entries. An entry is a miss, a leaf or a level-1 node. From a node,
each of four levels takes 6 address bits as a position in the node's two
64-bit bitmaps, as the interface document gives. If the child bit at the
position is set, the lookup moves to the child node; otherwise, if the leaf
bit is set, it has found its leaf; otherwise it misses. The table is
leaf-pushed by software, so the first leaf found is the longest match and
the hardware never keeps an earlier one. Once a lookup has its answer, the
later stages carry it along without reading their memories.

For example, with the route 10.1.0.0/16 the DPT entry of 10.0.0.0/12 points
to a level-1 node, whose position ``addr[19:14] = 0x04`` has its leaf bit
set. If that node's leaf bitmap has two set bits below position 4 and the
node's leaf base is 100, the leaf index is 100 + 3 - 1 = 102, which lies in
bank 6, word 1, entry 4 of the leaf table.

Memories
--------

All 48 memories are the kit's single-port SRAMs, each behind a wrapper that
forces its chip and write enables low in scan shift. Neither macro has a
write mask, so every write is a whole word and software keeps a shadow copy
of the tables.

============= =============== ======== ====== ====== ===================================
Table         Macro           Per lane Lanes  Total  Word
============= =============== ======== ====== ====== ===================================
DPT           fakeram_256x128 2        4      8      eight 16-bit entries
Level bitmaps fakeram_256x128 4        4      16     child bitmap 127:64, leaf 63:0
Level bases   fakeram7_256x34 4        4      16     child base 33:17, leaf base 16:0
Leaf banks    fakeram_256x128                 8      eight 16-bit next hops
============= =============== ======== ====== ====== ===================================

The DPT index splits into macro (bit 11), word (bits 10:3) and entry
(bits 2:0). The leaf index splits into bank (bits 2:0), word (bits 13:6)
and entry (bits 5:3), so the leaves of one node spread over all eight
banks. Read data leaves a macro about 240 ps after the clock at the slow
corner. In the lanes it is registered before any further logic, and in the
leaf the selected 16-bit next hop goes straight into its return-buffer
entry. A read with the chip
enable low leaves the macro's output unknown, so every stage keeps its own
valid bit and never uses read data that it did not ask for.

Lane pipeline
-------------

A lane is a chain of gated register stages. Every register and macro of a
lane is clocked through one of the lane's clock gates, whose enable is
``~stall | rst``. While ``stall`` is high the whole lane holds, each macro
keeps the word it read for the lookup in front of it, and a write token in
front of a macro writes only once. The core reset opens the gates, so the
lane is emptied at the same edge as the rest of the core, and it forces
every macro enable low, so a held token cannot write during the reset.

The cycle table counts edges from the key transfer at the port (edge 0),
for a lookup that meets no bank conflict:

===== ========= ==================================================
Edge  Where     What is registered
===== ========= ==================================================
0     top       key in the ingress register
1     lane      the DPT macro chosen by bit 31 reads; key and tag
2     lane      the selected 16-bit DPT entry
3     lane      level-1 macros sample the node address
4     lane      level-1 node word and bases
5     lane      level-1 masked counts of each bitmap quarter, selects
6-8   lane      level 2, as edges 3 to 5
9-11  lane      level 3
12-14 lane      level 4
15    lane      leaf request in the lane output register
16    leaf      request written into the lane's return buffer
17    leaf      granted address in the bank's address register
18    leaf      bank macro samples the address
19    leaf      next hop written back into the return buffer
20    leaf      in-order result in the leaf output register
21    top       result in the egress register, seen at the port
===== ========= ==================================================

The receiver takes the result at edge 22, one cycle inside the limit of 23.
Each level has three cycles: the macro read, the masked population counts
of the four 16-bit quarters of each bitmap, and the add of the base and
those counts that forms the next macro address. The counts take only the
bits below the position, which is the population count less one whenever
the bit at the position is set, the only case that uses the sum. Partition
outputs are registered, and each partition input goes through one short
top-level hop into a register, a macro pin or a clock-gate enable, so every
path between the levels is one cycle.

Lane ports
~~~~~~~~~~

============== ===== ===== =====================================================
Port           Dir   Width Description
============== ===== ===== =====================================================
clk            in    1     core clock
rst            in    1     core reset, synchronous, active high
scan_en        in    1     scan shift enable
scan_in        in    2     scan chain inputs
scan_out       out   2     scan chain outputs
stall          in    1     hold every stage of the lane
in_valid       in    1     an item enters the lane
in_kind        in    2     0 lookup, 1 update token, 2 clear token
in_key         in    32    the address, or for a clear token the word in 7:0
in_tag         in    8     the key's tag
upd_table      in    3     the update's table
upd_index      in    11    the update's word index
upd_data       in    162   the update's data
out_valid      out   1     an item leaves the lane
out_kind       out   2     as ``in_kind``
out_hit        out   1     a lookup found a leaf
out_index      out   14    the leaf index, or for a clear token the word in 7:0
out_tag        out   8     the key's tag
============== ===== ===== =====================================================

The lane takes its input at every edge at which it is not held, and its
output register loads at the same edges. ``out_valid`` therefore stays high
while the lane is held, and the leaf takes a lane's output at edge ``e+1``
only if the lane was not held at edge ``e``.

Write tokens
~~~~~~~~~~~~

An update token travels down the lane with the lookups. Each stage compares
``upd_table`` with its own table, and the stage that owns it writes
``upd_data`` at ``upd_index`` when the token arrives at its macros: the DPT
stage writes one DPT macro (selected by ``upd_index[8]``), and a level stage
writes its bitmap macro and its base macro with the same token. A clear
token writes zero at its word in every macro of the lane. Both kinds leave
the lane like a lookup, so the leaf learns that the lane has passed them.

Leaf crossbar and return buffers
--------------------------------

Each lane has a return buffer of ``RETURN_DEPTH`` entries in the leaf. An
arriving item takes the next entry in arrival order. A lookup that found a
leaf waits there for its bank; a miss is complete at once; a token waits for
the leaf write barrier. Each cycle a lane offers its two oldest waiting
requests to their banks, or only the older one when both need the same
bank. Each bank grants one of the lanes that offer to it, by a rotating
priority that moves past the lane it granted, and a lane issues every grant
it gets, so a return buffer has two write ports. The granted word address is
registered in the bank's address register and the macro reads it at the next
edge. The next hop returns to its entry two edges after the grant. Results
leave each buffer in order, one per cycle, into the leaf output register,
and tokens leave without a result.

The loop from a buffer's waiting bits through the offer and the grant back to
its issued bits closes in one cycle, so the issue state of all four buffers
and the eight arbiters sit together at the leaf's mid-height. The request
hop from each lane and the address and data paths to the banks carry the
distance.

Stall
~~~~~

The leaf sets a lane's ``stall`` register while two or fewer entries of that
lane's buffer are free. Two requests can still be on their way when
``stall`` rises: the one in the lane's output register and the one that the
lane loads at the same edge. ``stall`` drives the lane's clock gates and the
top's ingress with no further register, so neither request is lost.

Results and credits
~~~~~~~~~~~~~~~~~~~

The egress of each lane is a buffer of four entries whose head drives the
result port from registers. The leaf sends a result only while it holds a
credit for that lane. It starts with four, spends one for each result, and
gets one back from the top for each result transferred at the port, so no
result is lost when ``resN_ready`` falls and the port still runs at one
result per cycle.

Leaf ports
~~~~~~~~~~

Lane ``n``'s field of a vector port is at ``[n*W +: W]``, where ``W`` is the
field's width.

============== ===== ===== =====================================================
Port           Dir   Width Description
============== ===== ===== =====================================================
clk            in    1     core clock
rst            in    1     core reset, synchronous, active high
scan_en        in    1     scan shift enable
scan_in        in    2     scan chain inputs
scan_out       out   2     scan chain outputs
req_valid      in    4     each lane's ``out_valid``
req_kind       in    8     each lane's ``out_kind``
req_hit        in    4     each lane's ``out_hit``
req_index      in    56    each lane's ``out_index``
req_tag        in    32    each lane's ``out_tag``
stall          out   4     hold the lane, registered
upd_table      in    3     the update's table
upd_index      in    11    the update's word index
upd_data       in    128   the update's data
upd_done       out   1     one-cycle pulse: a set of four tokens has retired
rsp_valid      out   4     a result for the egress, registered
rsp_hit        out   4     the result's hit
rsp_nexthop    out   64    the result's next hop
rsp_tag        out   32    the result's tag
rsp_credit     in    4     one-cycle pulse: the egress freed an entry
conflict       out   4     registered: an offer of the lane was refused
============== ===== ===== =====================================================

Table updates
-------------

Software stages an update in the AXI registers and commits it. The update
engine in the core domain captures the whole staged word into its broadcast
register, which feeds all four lanes and the leaf and stays unchanged until
the update has finished. The word passes a second register on its way, which
the placer puts between the north strip and the far lanes. At the edge that
loads it, the engine queues one write token in each lane's ingress, behind every key that the lane has accepted, and no key is accepted
on that lane until the token has entered the lane. A lookup accepted on a
lane before that lane's token sees the old lane tables, and one accepted
after sees the new.

A leaf barrier holds each lane's token in its return buffer. When every lane
has a token there with no waiting request older than it, the four tokens
retire together, and for a leaf update the write takes its bank for that
cycle, through the same address register as a grant. Every lookup accepted
before its lane's token therefore sees the old leaf, every lookup issued
after the write sees the new one, and one accepted after its lane's token
but issued before the write may see either. The barrier then raises
``upd_done`` for one cycle for each set of tokens it retires, so the pulses
of a clear can follow each other in consecutive cycles. The barrier tracks
the order of tokens and lookups by one parity bit per waiting lookup, so
with two or more tokens pending in a lane a younger lookup can delay the
barrier until it issues. The delay is bounded and never breaks the order.
The engine accepts the next commit only after that pulse, so the broadcast
register never changes under a pending write.

A clear queues 256 clear tokens in each lane, for words 0 to 255 in order.
Each writes zero at its word in every lane macro, and each set of four
retires at the barrier by writing zero at that word in all eight banks. The
engine counts 256 ``upd_done`` pulses before it is idle again.

Commit handshake
~~~~~~~~~~~~~~~~

The AXI domain and the core domain are synchronous, so commands cross as
toggles on timed one-cycle paths. A write to COMMAND that is not refused
flips the AXI request toggle at an ``axi_clk`` edge. The core captures the
command, with the staged data, at the next ``clk`` edge, flips its capture
toggle, and sets BUSY. The AXI side sends OKAY once it sees the capture
toggle flipped. If it sees the core in reset first, it sends SLVERR. A core
reset clears the core's copy of the toggle, and the AXI side clears its
request toggle whenever it sees the core in reset, so the two agree when the
core leaves reset and a request is never taken twice. The internal core
reset lasts longer than one ``axi_clk`` cycle, so the AXI side always sees
it. The AXI reset leaves the request toggle alone, because the core may
capture a request in the same cycle.
CONTROL writes cross as a level held for one ``axi_clk`` cycle, which the
core applies at both of the ``clk`` edges it spans; the writes are
idempotent, so this is harmless.

Counters
~~~~~~~~

The counters are in the core domain and the AXI read path samples them
directly, on a timed path. Each counts one event per cycle at most.

Miss next hop (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds MISS_NEXT_HOP, a next hop that software sets for misses.
It is a late change to a signed-off block, so it is made as an engineering
change order (ECO) on the routed top of each outline revision, and the lane
and leaf partitions are reused unchanged. The RTL, model and testbench of
release 1.0 stay as they are, and the change to them is a patch in
``eco/`` that the build applies to a copy.

The register is 16 bits in the update engine, next to LOOKUP_ENABLE, and
crosses from the AXI side the same way. A write to 0x014 that is not
refused sets one level bit for each written byte (``s_axi_wstrb[0]`` and
``[1]``) for one ``axi_clk`` cycle, and the core loads that byte from the
AXI write-data register at both ``clk`` edges that the level spans. The
write-data register cannot change then, because the next write data is
accepted only after the response. The AXI side refuses the write with
SLVERR when it sees the core in reset, as for CONTROL. A core reset clears
the register. The read path samples it directly, as it does the counters.

Each lane's egress replaces the next hop of an arriving result whose
``hit`` is 0 with the register, ahead of both the queue and the head
register, so a result takes the value once, when it enters the buffer, and
the port fields stay stable while ``resN_valid`` is high. The leaf sends a
next hop of zero with every miss, so with the register at zero the results
are those of release 1.0.

With the write's address and data both accepted at ``axi_clk`` edge A, the
write executes in the next ``axi_clk`` cycle, the level is high in the
cycle after that, and the register takes the new value at the ``clk`` edge
in its middle, three ``clk`` edges after A. The response can be transferred
at the end of that cycle at the earliest (edge B, at least four ``clk``
edges after A). A result transferred at or before A entered the buffer
before the change. A key accepted at or after B has its result enter the
buffer at least 18 edges later (21 for a hit, 18 for a miss, which skips
the leaf's banks), so after the change. This gives the order
table in the interface document.

The change adds, in each revision's top, two AXI-side level registers, the
write decode and the read multiplexer's new word, 16 register bits with
their byte enables and reset, and one 2-to-1 multiplexer per next-hop bit of
each lane (64). The new registers are scan flip-flops on the top's chains 10
(``clk``) and 11 (``axi_clk``), next to the chain register nearest them.

Clocks, resets and modes
------------------------

========= ========= ======== =========================================
Clock     Port      Period   Notes
========= ========= ======== =========================================
clk       clk       0.943 ns core; closed at SS (0.63 V, 100 C), hold
                             also at FF
axi_clk   axi_clk   1.886 ns generated from ``clk`` divided by 2 at the
                             port, in phase with it
========= ========= ======== =========================================

Both clocks come from the chip's clock generator by separate routes. The
integration notes give the largest skew allowed between the two ports, and
every path between the clocks carries it as extra uncertainty. In scan shift
both ports run at 100 MHz. The modes are ``func`` and ``shift``; ``scan_en``
and ``scan_mode`` select shift, and the functional constraints hold both at
zero.

Each reset is synchronized in its own domain by a two-flop synchronizer
behind a wrapper, on assertion and on release, then registered once more
and used as a synchronous reset, so every register of a domain enters and
leaves reset at the same edge. The port handshake registers reset on the
synchronizer's output, one edge ahead, so they are low exactly while the
domain's reset is asserted and no port output depends on the reset through
logic. Only control registers are reset; data registers are qualified by
them. The minimum lengths in the interface document cover the synchronizer,
one edge at which every lane clock gate is open, and a second edge so that
the AXI domain sees the core reset. In scan mode the synchronizer is
bypassed, so the reset is controllable from its port.

Test
----

Full scan with muxed scan flops, stitched by location per partition and per
clock domain, with no chain mixing clocks. Each partition has its own chains
and scan ports, and the top brings every chain to its own pins. Every clock
gate is an integrated clock gate whose test enable is ``scan_en``.

Floorplan and clocking
----------------------

Data flows from west to east. The four lanes are stacked from north (lane 0)
to south (lane 3), each a horizontal strip whose pipeline runs west to east,
with its ten macros in a row along its south edge in pipeline order and their
pin edges facing west. The leaf is a tall column along the east ends of the
lanes, its eight banks in two columns of four whose pins face a centre
channel holding the return buffers and arbiters. The top's own logic lies in
a north strip (AXI, counters, update engine), a west strip (ingress) and an
east strip (egress). The outline, the partition sizes and the channels are
derived in the floorplan scripts from the synthesized cell areas.

Each partition's core is sized for 52% starting utilization (cells of the
synthesized netlist with their scan flops, against the core area), and the
top's strips for 25%, at least 10.8 um, because the AXI and update nets
crowd them. The core margin is 2.16 um, eight rows, at every level. Every
partition's corner sits on the 48 nm pitch of the M4 and M5 tracks, where
its pins lie, so a channel comes out up to 48 nm under its target.

Outline revisions
-----------------

Both revisions are built from the same synthesized netlist of every level.
The north revision gives up a strip along the north edge for the packet
buffer to our north. Its height is 92% of the base's height up to the
core's north edge (448.08 um), rounded down to 2.16 um, which gives up
39.84 um, 8.8% of the base die. The width, the strips and the west and east
pins stay as they are, and the north pins keep their order and x positions
on the new edge. Key and result pins are placed in both revisions within
the rows that their lane has in both.

To fit the lanes and the leaf into the lower height, the partitions get
shorter and wider. The channels shrink from 14 um to 10 um, the lane height
is what is left of the die for four lanes and three channels, and the width
between the strips is shared between the lane and the leaf so that both
start at the same utilization, which must stay at or below 56%. The lane
keeps its macros in pipeline order from west to east, and the leaf its two
bank columns.

================================= ===================== =====================
Figure                            Base                  North
================================= ===================== =====================
Die                               334.544 x 450.240 um  334.544 x 410.400 um
Die area                          150,625 um2           137,297 um2
West, east and north strips       10.8, 10.8, 15.12 um  10.8, 10.8, 15.12 um
Lane outline                      227.664 x 97.200 um   229.936 x 90.180 um
Lane starting utilization         52.0%                 55.7%
Leaf outline                      66.960 x 430.800 um   68.688 x 390.720 um
Leaf starting utilization         51.8%                 55.6%
Channels (target)                 13.968 um (14)        9.968 to 9.996 um (10)
================================= ===================== =====================

The power grid is the same mesh over each outline. The top's M8 and M9
straps keep their pitch, so the north die has proportionally fewer of
them, which draws the same current from 92% of the area. Sign-off judges
the static drop of each revision against the same limits.
