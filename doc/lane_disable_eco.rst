Release 1.4: LANE_DISABLE through spare cells
==============================================

Release 1.4 adds LANE_DISABLE (CONTROL bits 7:4, see the interface
document) to the routed top of release 1.3 as a metal-only change. No cell
is added, removed, moved or resized: the change connects spare cells of the
top's clusters and rewires the nets that it touches. The lanes and the
leaf are release 1.3's. This is the plan of the change, written before any
layout work.

The change at gate level
------------------------

The patched RTL adds four core registers and three small pieces of logic.
With ``CW`` for ``u_axi_regs.control_write``, ``WD[k]`` for
``u_axi_regs.write_data[k]``, ``RST`` for the core reset and ``LD[N]`` for
the new register of lane N:

============================= ==============================================
Signal                        Function
============================= ==============================================
``lane_disable_next[N]``      ``CW ? WD[4+N] : LD[N]``
``LD[N]`` next state          ``~RST & lane_disable_next[N]``
lane N's ``key_ready`` input  ``lookup_enable_next & ~lane_disable_next[N]``
``s_axi_rdata[4+N]`` input    ``read_value[4+N] | (CONTROL read & LD[N])``
============================= ==============================================

The ingress uses its lookup enable only in the D input of its
``key_ready`` register, which already holds the reset and the other terms.
So the change of lane N's enable is made at that register's D input:
``D = D_old & ~lane_disable_next[N]``. The read data registers take
``read_value`` when a read address is accepted and hold otherwise, so the
read term is added at their D inputs with the accept in it:
``D = D_old | (accept & CONTROL read & LD[N])``. Both keep every existing
gate of release 1.3 as it is.

Gate mapping
------------

Every register of the design is an SDFH flop with QN alone, so the
inverted values are the ones at hand: ``~CW``, ``~WD[k]`` and ``~LD[N]``
come from the flops' QN pins. Per lane:

================== ========= ==============================================
Gate               Spare     Function
================== ========= ==============================================
next               AOI22     ``~(CW & ~WD[4+N] | ~CW & ~LD[N])``, which is
                             ``lane_disable_next[N]``
next inverted      INV       ``~lane_disable_next[N]``
register D         NOR2      ``~(RST | ~lane_disable_next[N])``
register           SDFHx1    ``LD[N]``, QN gives ``~LD[N]``
ready D inverted   INV       ``~D_old`` of ``key_ready``
ready D            NOR2      ``~(~D_old | lane_disable_next[N])``
read term          NOR2      ``~(~(accept & CONTROL read) | ~LD[N])``
read D             NOR2      ``~(D_old | read term)``
read D inverted    INV       the new D of ``s_axi_rdata[4+N]``
================== ========= ==============================================

Shared by the four lanes are ``CW`` itself (an INV on ``~CW`` if no net
carries it), ``RST``, and one NAND2 for ``~(accept & CONTROL read)``, with
the CONTROL read decode taken from the gates that already select
LOOKUP_ENABLE into read data bit 0, or built from ``s_axi_araddr[11:2]`` if
no single net carries it. That is four flops, about 30 gates, of which 16
are NOR2.

The top's clusters hold one NOR2 each, so most NOR2 functions are made
from AOI22 cells, of which each cluster holds four: an AOI22 with A2 and
B2 high is a NOR2 of A1 and B1. The high level comes from a free spare
inverter of the same cluster, whose input stays tied low. XOR2 and buffer
spares can serve as inverters or repeaters where a cluster runs short.

Where the gates go
------------------

Each gate is taken from the cluster nearest the pins that it drives:

* the four registers and their next-state gates from the clusters of the
  north strip beside the AXI registers and the update engine, which hold
  flops of both clocks (``clk`` spares for ``LD[N]``);
* each lane's ready gates from the cluster of the west strip nearest that
  lane's ingress ``key_ready`` register;
* the read gates from the north strip clusters nearest
  ``u_axi_regs.s_axi_rdata[7:4]``.

``lane_disable_next[N]`` runs from the north strip to lane N's ingress,
up to about 400 um for lane 3. It is timed as a ``clk`` path, as
``lookup_enable_next`` is today, and is driven through spare BUFx8 cells
on the way where the wire needs them.

Timing and hold
---------------

The new paths are of kinds that the design has: from the ``axi_clk``
registers ``control_write`` and ``write_data`` to ``clk`` registers within
one ``clk`` cycle, and core register to register. Hold is repaired with
the clusters' spare delay cells and with routing only. Setup at SS must
stay within 5 ps of release 1.3's and hold must close at FF, both at
sign-off.

Layers
------

The change needs the lower metals: each used spare's input is cut off its
tie net and each used pin is reached from M1, and the long nets run on M4
and M5 as the top's signals do. The router is kept to M1 to M5, and every
net that the change does not touch is held as it is, so that M6 and up
and their vias are unchanged. The sign-off configuration keeps the base
layers, M6 to M9 and V5 to V8, and the run record names the masks that
changed with the wires changed on each.

Checks
------

* The routed netlist is proved equivalent to the patched RTL.
* The release 1.4 bench, LANE_DISABLE tests included, runs on the routed
  netlist of both revisions (gatesim).
* ``frozen`` shows no cell added, removed, moved or resized, and the base
  layers and the upper layers unchanged.
* The spare map after the change lists the spares used, by cluster, and
  what each cluster has left.

The four LANE_DISABLE registers are spare flops outside the scan chains,
so scan does not test them. That is listed as a known gap of release 1.4.
If the change cannot be made from release 1.3's spares, that is a finding
against the spare plan: the plan is fixed and 1.3 made again, and no cell
is added in 1.4.
