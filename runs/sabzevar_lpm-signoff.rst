Top sign-off on the routed layout
=================================

Last run: SIGNOFF PASS
----------------------

The top's configuration was then corrected (the AXI addresses' byte-offset
bits allowed as unread, the shift-mode crossing entry narrowed to rst_n),
the partitions passed their whole runs, and the top was signed off whole
again by ``signoff run signoff/sabzevar_lpm.toml --record`` on the same
routed layout at commit 9b27182, in 19 minutes. The verdict is SIGNOFF PASS
with 29 checks passing, levels among them, and nothing pending: setup +25.1
ps at SS, hold +1.2 ps at FF, 11,106 timed endpoints, power 276.7 mW on the
workload window, IR drop 2.34% of the 2.7% allowed. The run just before it
failed only on the stale pending row of the levels check, which the run
reads at its start. The earlier runs below are kept as they were recorded.

Earlier runs
------------

The top was routed by ``make gds-sabzevar_lpm`` with the partitions as
blocks (their routed abstracts and one timing view per corner) and signed
off whole by ``signoff run signoff/sabzevar_lpm.toml --record``, about
15 to 19 minutes a run. The last run's verdict is OPEN: 26 checks pass,
timing, clocks, drop, DRC and LVS among them, and what stays open are two
items of the configuration and the levels check, which waits on whole
partition runs that pass.

Results
-------

============================== ============================================
Figure                         Value (last run)
============================== ============================================
Die                            334.544 x 448.080 um, 150,625 um2
Cells placed (taps, fill out)  14,065 of the top's own (8,219 from
                               synthesis), with four lanes and the leaf
Utilization                    81.2% with the partitions' outlines
Setup slack, func, SS          +25.1 ps (update engine to ``u_lane3``)
Hold slack, func, FF           +1.2 ps
Clock latency, skew            527 ps (balanced against the partitions'
                               insertion), 55 ps; port registers within
                               39 ps of their mean (limit 47 ps)
Clock slew at registers, TT    46 ps (limit 60)
IR drop, VSS                   2.34% (limit 2.7%)
Router and deck                0 router violations, 0 DRC rules beyond the
                               stock blocks'
Global route overflow          2 (cleared by the detailed router)
SLVT share                     3.7% of the top's logic cells
============================== ============================================

From the last run's report::

  slack setup/func/SS 0.025117 ns (at least 0), u_update_engine.upd_data[51]$_DFF_P_/QN to u_lane3/upd_data[51]
  slack hold/func/SS 0.010689 ns (at least 0), u_leaf/rsp_valid[3] to g_port[3].u_egress.res_valid$_SDFFE_PP0P_/D
  clocks port_skew/func/SS/clk 0.038927 ns (at most 0.04715), g_port[1].u_egress.res_tag[5]$_DFFE_PP_/CLK at 0.4443, mean 0.4832
  ir drop/VSS 2.3357 % (at most 2.7), 16.4 mV at u_lane3 (126.792, 50.733)

Routing the top
---------------

The first global route overflowed 7,000 times in the north-west corner.
The congestion report put all of it in the 8.64 um north strip and at the
die's north edge (horizontal, with the AXI write data among the nets) and
in the 5.6 um west strip (vertical, the update word on its way to the
lanes' west pins). The picture showed the north strip full of cells. The
strips were sized at 45% utilization for the synthesized logic alone, so
they are now sized at 25% with at least 10.8 um, which gives a north strip
of 12.96 um and west and east strips of 10.8 um. Overflow fell to 8, setup
at global route went from -174 ps to +12 ps, and SLVT from 24.6% to 5%.

The detailed router then found no access to 660 partition pins. The
floorplan's 14 um channels leave lanes 1 and 2 and the leaf off the 48 nm
track pitch of M4 and M5. The clock tree stage now moves each partition
by at most 24 nm onto the grid and lays the grid's via stacks onto its
supply pins again.

The clock tree put ``axi_clk``, which enters on its own port, about 280 ps
ahead of ``clk``, whose registers are balanced against the partitions'
internal registers, and hold repair on the AXI-to-core transfers took
2,000 buffers. Delay buffers at the ``axi_clk`` root now bring it 40 ps
after ``clk``.

Runs
----

=========== ========= ========= ================ ============================
Run         Setup SS  Hold FF   Port registers   Open items beyond config
=========== ========= ========= ================ ============================
first       +25.1 ps  -50.4 ps  52 ps (limit 47) hold at FF (21 ends), hold in
                      (shift)                    shift (24), port skew
second      +25.1 ps  -0.15 ps  39 ps            hold at one key input
third       +25.1 ps  +1.2 ps   39 ps            none
=========== ========= ========= ================ ============================

After the first run the hold ECO on the routed database was extended. It
now delays each register leaf that extracted wires leave more than 35 ps
ahead of the clock's mean (the egress registers, 20 to 50 ps ahead, which
the estimate at the tree had within 12 ps), puts as many delay cells in
front of an end as its miss asks for, and runs again with the shift
constraints, which the reset synchronizers' first stages missed by 50 ps.
The second run missed one key input by 0.15 ps, which the flow's own
extraction had at +6 ps, so the ECO's margin is now 10 ps.

Failing items
-------------

``structure`` lists ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` as
unread. The AXI register file takes word addresses, and the configuration
has no ``[[allow]]`` for them.

``crossings`` fails ``other/rst_n``: the shift entry names ``axi_rst_n``,
which the shift constraints time as a synchronous input on ``axi_clk``.

``levels`` waits for whole runs of both partitions that pass. The lane's
fails the scan gate-level test alone, and the leaf's also its testbench
(``runs/lpm_lane-signoff.rst``, ``runs/lpm_leaf-signoff.rst``).

Not checked
-----------

The top is timed through the partitions' Liberty views, not flat, so its
slack leaves out paths inside them. The SRAMs have a typical view only,
and power and drop rest on ``power.macro_mw``, so they are estimates.
