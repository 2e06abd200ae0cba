ECO 1: MISS_NEXT_HOP on the routed top (release 1.1)
====================================================

Release 1.1 adds the MISS_NEXT_HOP register, as the interface document
gives it, by an engineering change order on release 1.0's routed top of
each revision. The RTL, model and testbench changes are the patches in
``eco/``, which ``make eco-tree`` applies to a copy of the frozen tree in
``build/eco1``. The layout change is ``flow/eco1.tcl`` (the edit and its
route), ``flow/eco1_hold.tcl`` (hold repair of the change, once per mode)
and ``flow/eco1_final.tcl`` (fill and final views), with the revision as
the only parameter (``NORTH``). ``make eco`` builds both revisions. The
lane and leaf partitions and their runs are release 1.0's.

Targets
-------

The patched top synthesizes to 8,702 cells against release 1.0's 8,219
(sign-off's ``synth_cells``; the synthesis log counts 8,707 and 8,224), so
synthesis adds 483. The ECO's own goals, in
``signoff/sabzevar_lpm_eco1.toml``, are at most twice that (966 cells
added, hold and repair cells included), no start cell moved, and the count
of rerouted nets recorded. The ``[frozen]`` table keeps ports, pins, pin
order, outline and placement against release 1.0's final DEF of the
revision. It leaves out netlist, logic and clock_tree, which a functional
change must alter, and base_layers, since the new cells sit in free rows
and need wires down to M1.

What the change adds
--------------------

======================================================= ====== ======
Cells                                                   Base   North
======================================================= ====== ======
Made by the script: 18 registers, decode, response      182    182
and read logic, 64 multiplexers, buffers on the leaf's
hit pins and the chains' scan enables
Slew and load buffers on the new nets (``load_slew``)   130    142
Hold delay cells and buffers, functional mode           48     76
Hold buffers, scan shift                                1      1
Total (``cells_added``)                                 361    401
======================================================= ====== ======

The script finds every object by name: the leaf's ``rsp_nexthop`` and
``rsp_hit`` pins, the AXI registers (``write_word``, ``write_data``,
``write_strobe``, the handshake flags, ``s_axi_rdata``, ``s_axi_rresp`` and
``s_axi_bresp``), the reset registers and their scan bypass gates, and the
scan chains from their ports. Every load of a leaf next-hop pin moves
behind a new AO22 multiplexer, and the D inputs of the read-data and
response registers move behind the gates that add the new case. The new
registers carry the names that synthesis gives them in the patched RTL, so
sign-off's equivalence pairs them by name. They join chain 10 (16) and
chain 11 (2) next to the chain register nearest them, so both chain ends
stay at their ports; ``make own-checks ECO=1`` shifts 1,868 and 276 flops
through them.

Found on the way
----------------

* Polarity. The first netlist took a register's value from its QN pin. The
  synthesis keeps every register's polarity, so D takes the next value and
  QN gives it inverted, and the bench on the ECO's netlist answered every
  MISS_NEXT_HOP write with SLVERR. The script now builds its logic from
  the inverted outputs, and the netlist is proved equal to the patched RTL.
* Neighbours moved. Six release 1.0 cells beside the new hold buffers
  moved by one site (0.054 um), so ``frozen`` failed on placement. Inserting
  a buffer pushes its neighbours aside before any legalization, so every
  old cell is now locked before the first insertion.
* Long nets. The register sits in the AXI corner, beside its write-data
  and read-data registers, and its outputs cross the die to the egress of
  the far lane within one ``clk`` cycle. A repair that used small buffers
  left the lane 3 path at -21.7 ps; it used HB delay cells when the small
  buffers were barred. The repair now has only buffers of x5 and up, and
  every release 1.0 cell and net is held dont_touch for it, so it changes
  only the new nets. The worst setup slack behind the change is then
  +28 ps (base).
* Hold between the clocks. In the AXI corner ``axi_clk`` arrives about
  40 ps before ``clk`` at FF, against the tree's plan (see
  ``runs/top-cells-1.0.rst``), so the 16 register bits need about 70 ps of
  delay on their D inputs in the base and 30 ps in the north. Delay cells
  (HB4, 30 ps a cell) take 48 cells in the base where the ECO's BUFx2 would
  have taken about 140.
* Scan enable. Sixteen new loads on the scan-enable net of the chain
  register that chain 10 joins broke the slew limit there in the north
  revision (0.358 ns against 0.32 ns at SS). Each chain's new registers
  now take their enable through a buffer of their own.
* The sign-off command's OpenROAD cannot read the layout tool's database
  format, so the frozen start is release 1.0's final DEF of the revision,
  written from the same database.

Results
-------

========================================== =========================== ===========================
Figure                                     ``sabzevar_lpm_eco1-base``  ``sabzevar_lpm_eco1-north``
========================================== =========================== ===========================
Verdict                                    SIGNOFF PASS                SIGNOFF PASS
Setup SS, hold FF                          +16.0 ps, +5.3 ps           +37.3 ps, +8.9 ps
IR drop (estimate)                         2.27% of 2.7%               2.16% of 2.7%
Port registers from their mean             37.3 ps of 47               36.6 ps of 47
Cells added, moved                         361, 0                      401, 0
Nets rerouted                              549                         649
Equivalence with the patched RTL           EQUIVALENT                  EQUIVALENT
(``make equivalence-sabzevar_lpm_eco1``)
Own checks (``make own-checks ECO=1``)     PASS                        PASS
========================================== =========================== ===========================

The base run's worst setup path is release 1.0's (+16.0 ps there too);
the change's own paths have +28 ps. Flat timing across the hierarchy
gives +15.8 ps setup at SS and +5.1 ps hold at FF on the base, and
+37.3 ps and +7.6 ps on the north (``make own-checks ECO=1``, which also
shifts all twelve chains clean, 1,868 flops on chain 10 and 276 on chain
11, and finds no unknown control output after reset). The whole
bench passes on the patched RTL and on the routed netlist (gatesim 24 of
24), coverage of the patched top is 100% of lines and 99.5% of branches,
and mutants on the patched top pass (27 of 30 in the default draw, the
three survivors release 1.0's, listed in ``runs/rtl-freeze.rst``; neither
draw landed on the new logic, so eleven hand-made faults of the new logic
were run against the bench instead, and every one failed it).

Release run
-----------

The two sign-off runs above judged layouts built by ``make eco`` from the
release 1.0 databases in the working build. ``make handoff`` for release
1.1 was first tried on the base revision only there, and stopped, as it
must, because the lane and leaf runs had been made again after the ECO's
run had read them. ``make north-pin-map-eco1`` on the two ECO layouts
printed "north pin map: release 1.1 equals release 1.0".

The release run of 1.1 (run release-1.1, ``runs/release-1.1.rst``) then
rebuilt everything from a clean checkout of 46af3c8 with an empty
``build/``: ``make signoff SIGNOFF_FLAGS=--release`` ended SIGNOFF PASS on
all eight runs, the ECO's two among them with every figure equal to the
record of eco1-2 (the ECO's layouts came out the same), and ``make
handoff`` delivered both releases of both revisions.
