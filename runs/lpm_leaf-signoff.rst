Leaf sign-off on the routed layout
==================================

Last run: SIGNOFF PASS
----------------------

After the testbench's scan run was made to leave shift as the tester does
(both resets low in scan mode before ``scan_en`` falls) and the RTL's checks
were armed by the first reset, the same routed layout was signed off whole
again by ``signoff run signoff/lpm_leaf.toml --record`` at the RTL freeze.
The verdict is SIGNOFF PASS with 27 checks passing and nothing pending
(setup +35.7 ps at SS, hold +3.9 ps at FF, power 55.9 mW, the figures of the
runs below otherwise unchanged). The earlier runs below are kept as they
were recorded.

Earlier runs
------------

The leaf was routed by ``make gds-lpm_leaf`` from the netlist of the
return buffers of 14 entries, and signed off whole by ``signoff run
signoff/lpm_leaf.toml --record`` three times as the testbench and the RTL's
assertions changed (8 min 49 s, 7 min 41 s for the last). The verdict is
FAIL. Every layout, timing, electrical, drop and deck check passes. The
failing items are the testbench's, and one gate-level scan test that needs
a look at the leaf's behaviour after a shift.

Results
-------

============================== ============================================
Figure                         Value
============================== ============================================
Cells placed (taps, fill out)  20,020 (16,573 cells from synthesis)
Utilization                    53.2% of a 26,705 um2 core
Setup slack, func, SS          +35.7 ps (return buffer register to
                               ``rsp_nexthop[25]``)
Hold slack, func, FF           +3.9 ps
Clock latency, skew            232 ps, 24 ps; port registers within 16 ps
                               of their mean (limit 47 ps)
Clock slew at registers, TT    24.5 ps (limit 60)
IR drop                        0.157% (limit 0.3%)
Router and deck                0 router violations, 0 DRC rules beyond the
                               stock blocks' (34,974 stock markers)
Global route overflow          0
SLVT share                     5.8% of the logic cells
Wire                           201 mm
============================== ============================================

From the report::

  slack output_setup/func/SS 0.035662 ns (at least 0), g_lane[1].u_buffer.rsp_nexthop[9]$_DFFE_PP_/QN to rsp_nexthop[25]
  slack hold/func/SS 0.021759 ns (at least 0), g_lane[2].u_buffer.rsp_hit$_DFFE_PP_/QN to g_lane[2].u_buffer.rsp_tag[2]$_DFFE_PP_/SI
  clocks port_skew/func/SS/clk 0.016165 ns (at most 0.04715), u_barrier.write_data[123]$_DFFE_PP_/CLK at 0.248, mean 0.2318
  ir drop/VSS 0.15671 % (at most 0.3), 1.1 mV at clkbuf_3_5__f_clk (33.858, 216.54)

Failing items
-------------

In the last run, ``bench`` fails ``test=latency`` on the RTL, with "burst
would fill a return buffer to 11 entries" at edge 2825, after the
testbench's latency passes began to rotate the bank pairs over the lanes.
``coverage`` and ``mutants`` can't run while a bench run fails, and
``gatesim`` fails ``test=latency`` alike on both netlists. The run before
caught 24 of 30 mutants (80%, at least 85%).

``gatesim`` also fails ``test=scan`` on the routed netlist alone (seeds 1,
2 and ones): after the shift, lookups on all four lanes return next hop
``e001`` where the tables hold ``0000``. The synthesized netlist has no
scan chains, so its shift changes nothing, while the routed one's stitched
chains load random state into the leaf. The test releases ``scan_en``
four cycles before it pulses the resets, and a random write in the leaf's
update path can reach a bank in those cycles. The equivalence check, with
``scan_en`` held at 0, passes on the routed netlist. Whether the test or
the leaf's write path should change is for the RTL and testbench owners.

Runs
----

============ ======== ======== ======== ====== ============================
Run          Setup    Hold     Drop     DRC    Change
============ ======== ======== ======== ====== ============================
first        +35.5 ps +2.6 ps  not run  1      bench did not build (no
                                                ``fakeram7_256x34`` entry)
second       +35.7 ps +3.9 ps  0.157%   0      routes from M2, the
                                                configuration's new entry
third        +35.7 ps +3.9 ps  0.157%   0      same layout, the RTL's
                                                assertions and bench changed
============ ======== ======== ======== ====== ============================

The first run's one marker, ``V0.M1.AUX.3`` at (41.45, 289.57) um, lay in
an AO21x1 whose M1 a routing patch had widened around its V0. The router
no longer routes on M1, as the other levels' settings already said, and
the marker is gone.

Not checked
-----------

The SRAMs have a typical Liberty view only, and power and drop rest on
``power.macro_mw``, so those figures are estimates.
