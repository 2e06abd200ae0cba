Lane sign-off on the routed layout
==================================

The lane was routed by ``make gds-lpm_lane`` and signed off whole by
``signoff run signoff/lpm_lane.toml --record`` (4 min 15 s).
The verdict is FAIL. Every layout, timing, electrical, drop and deck
check passes. Two items fail on causes outside the layout, and the rest
of the failing items were the stale pending rows written before any level
was routed, which are now narrowed to the levels that still need them.

Results
-------

============================== ============================================
Figure                         Value
============================== ============================================
Cells placed (taps, fill out)  7,853 (4,839 logic cells from synthesis)
Utilization                    54.0% of a 20,744 um2 core
Setup slack, func, SS          +61.3 ps (``out_kind[0]`` register to port)
Hold slack, func, FF           +8.2 ps
Clock latency, skew            208 ps, 17 ps; port registers within 12 ps
                               of their mean (limit 47 ps)
Clock slew at registers, TT    19.6 ps (limit 60)
IR drop, VSS                   0.286% (limit 0.3%)
Router and deck                0 router violations, 0 DRC rules beyond the
                               stock blocks' (17,869 stock markers)
SLVT share                     0.2% of the logic cells
============================== ============================================

From the report::

  slack output_setup/func/SS pass 0.061338 ns (at least 0), out_kind[0]$_SDFF_PP0_/QN to out_kind[0]
  clocks port_skew/func/SS/clk pass 0.011912 ns (at most 0.04715), out_tag[3]$_DFF_P_/CLK at 0.1962, mean 0.2081
  ir drop/VSS pass 0.286 % (at most 0.3), 2 mV at clkbuf_leaf_7__02296_ (128.682, 5.4)
  routing opens pass 0 of 9423 signal nets open

Failing items
-------------

``gatesim`` fails in all 20 gate-level runs from seed 3 on, on the
synthesized netlist as on the routed one, at the assertion on line 111 of
``lpm_update_engine.sv`` at time 0. The update engine is top-level RTL, so
the lane's netlists are not its cause. It is for the testbench and RTL
owners.

``structure`` fails on two unread inputs, ``upd_index[9]`` and
``upd_index[10]``. The lane's RTL does not read them, and the configuration
lists no ``[[allow]]`` for them.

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
second       passed       0.312%       straps at 2.7 um, BUFx12f
third        0.25%        0.286%       straps at 2.7 um, BUFx4
============ ============ ============ ====================================

A first run also failed ``port_buffers`` on ``upd_data[142]``: setup repair
in the placement stages had split the port's net. The stages after the
tree now put every port back on a buffer of its own and keep its net from
later repair.

Not checked
-----------

The SRAMs have a typical Liberty view only, and power and drop rest on
``power.macro_mw``, so those figures are estimates. Mode ``shift`` only
shifts the chains and was not searched for paths beyond them.
