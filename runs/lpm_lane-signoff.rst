Lane sign-off on the routed layout
==================================

Last run: SIGNOFF PASS
----------------------

After the testbench's scan run was made to leave shift as the tester does
(both resets low in scan mode before ``scan_en`` falls) and the RTL's checks
were armed by the first reset, the same routed layout was signed off whole
again by ``signoff run signoff/lpm_lane.toml --record`` at the RTL freeze.
The verdict is SIGNOFF PASS with 27 checks passing and nothing pending
(setup +62.8 ps at SS, hold +8.2 ps at FF, power 53.9 mW, the figures of the
runs below otherwise unchanged). The earlier runs below are kept as they
were recorded.

Earlier runs
------------

The lane was routed by ``make gds-lpm_lane`` and signed off whole by
``signoff run signoff/lpm_lane.toml --record`` four times as the RTL's
assertions and the testbench changed (4 min 30 s for the last). The last
verdict is FAIL on one item: 26 checks pass, every layout, timing,
electrical, drop and deck check among them, and ``gatesim`` fails the
scan test on the routed netlist. The run before it, with the testbench of
an hour earlier, failed on nothing but the pending rows written before
any level was routed, which are now gone.

Results
-------

============================== ============================================
Figure                         Value
============================== ============================================
Cells placed (taps, fill out)  7,853 (4,839 logic cells from synthesis)
Utilization                    54.0% of a 20,744 um2 core
Setup slack, func, SS          +62.8 ps (``out_index[8]`` register to port)
Hold slack, func, FF           +8.2 ps
Clock latency, skew            210 ps, 19 ps; port registers within 12 ps
                               of their mean (limit 47 ps)
Clock slew at registers, TT    19.8 ps (limit 60)
IR drop, VSS                   0.266% (limit 0.3%)
Router and deck                0 router violations, 0 DRC rules beyond the
                               stock blocks' (17,976 stock markers)
Global route overflow          0
SLVT share                     0.2% of the logic cells
Wire                           114 mm, 71,000 vias
============================== ============================================

From the report::

  slack output_setup/func/SS 0.062794 ns (at least 0), out_index[8]$_DFF_P_/QN to out_index[8]
  slack hold/func/SS 0.02978 ns (at least 0), u_level1.index_b[4]$_DFF_P_/QN to u_level1.leaf_base_c[1]$_DFF_P_/SI
  ir drop/VSS 0.26571 % (at most 0.3), 1.86 mV at clkbuf_leaf_7__02296_ (128.682, 5.4)
  routing opens 0 of 9423 signal nets open

Failing items
-------------

``gatesim`` fails ``test=scan`` on the routed netlist (seeds 1, 2, 3 and
ones), since the testbench change that models the two-lane leaf
arbitration: after the shift, lane 2 misses keys that hit before it. The
synthesized netlist has no scan chains, so its shift changes nothing,
while the routed one's stitched chains load random state. The test
releases ``scan_en`` four cycles before it pulses the resets, and a random
write in the table update path can reach the SRAMs in those cycles. The
routed netlist is proved equal to the RTL with ``scan_en`` at 0, and the
leaf fails the same test the same way. Whether the test or the write path
should change is for the RTL and testbench owners.

Two earlier failures are gone. ``gatesim`` failed at an assertion of the
update engine, at time 0 of every run from a random state, until the RTL's
checks waited for a first reset. ``structure`` listed ``upd_index[9]`` and
``upd_index[10]``, which only the leaf reads, until the configuration
allowed them.

Drop
----

The first routed lane dropped 0.51% on VDD, against 0.3%. The SRAMs draw
most of the lane's 54 mW, and their current reaches the M6 supply pins
through the M5 and M6 straps at 5.4 um. With the straps at 2.7 um the drop
fell to 0.23% on VDD, and 0.31% on VSS beside the SRAMs' clock buffers,
which were BUFx12f at the SRAM edge. A BUFx4 in their place gave the
figures above.

============ ============ ============ ====================================
Run          VDD drop     VSS drop     Grid and SRAM clock buffer
============ ============ ============ ====================================
first        0.514%       0.511%       straps at 5.4 um, BUFx12f
second       under 0.3%   0.312%       straps at 2.7 um, BUFx12f
third        0.25%        0.286%       straps at 2.7 um, BUFx4
last         0.25%        0.266%       as the third, routes from M2
============ ============ ============ ====================================

The last run also routes from M2 up, as the other levels do, after the
leaf's first run showed one ``V0.M1.AUX.3`` marker where an M1 routing
patch widened a cell's M1 around its V0.

A first run also failed ``port_buffers`` on ``upd_data[142]``: setup repair
in the placement stages had split the port's net. The stages after the
tree now put every port back on a buffer of its own and keep its net from
later repair.

Not checked
-----------

The SRAMs have a typical Liberty view only, and power and drop rest on
``power.macro_mw``, so those figures are estimates. Mode ``shift`` only
shifts the chains and was not searched for paths beyond them.
