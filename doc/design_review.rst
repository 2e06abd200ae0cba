Sabzevar-LPM design review
==========================

The plan was reviewed against the requirements before design work began,
and a second review of the plan followed. Each finding below was worked as a
concrete failing case, and the plan or the specification was changed. The
IDs are the ones that tests and run records refer to. Severity is serious
where the case loses or corrupts a lookup, a table or a sign-off limit, and
minor otherwise.

========= ======== ================================================ ================================================ ==============================================
ID        Severity Failing case                                     Fix                                              Covered by
========= ======== ================================================ ================================================ ==============================================
DR-1      serious  A lane stalls one cycle after a macro sampled    Every lane register and macro is clocked         Bench run ``backpressure``: random and long
                   lookup W's node address; the macro samples       through the stage clock gate, enable             ``resN_ready`` low periods, stalls starting in
                   again and W resumes with the next lookup's word. ``~stall | rst``, so a held macro keeps its      every pipeline phase, every result checked.
                                                                    word and a held token writes once.
DR-2      serious  The last return-buffer entry is taken at the     ``stall`` rises while two or fewer entries are   Bench run ``backpressure``, every accepted key
                   edge ``stall`` rises; a second register on       free and drives the lane's clock gates and the   counted out; an assertion in the leaf that a
                   ``stall`` would hand over one more request with  ingress with no further register; the ingress    taken request always finds a free entry.
                   no entry, and a registered ready would drop a    is a two-entry skid buffer.
                   key.
DR-3      serious  The egress holds a result while ``resN_ready``   The egress is a four-entry buffer and the leaf   Bench runs ``backpressure`` and ``workload``
                   is low; the leaf sees it a cycle late and a      sends results only against its credits.          (throughput figure).
                   result is lost, or throughput halves.
DR-4      serious  A leaf write waits for a request in another      The engine accepts the next commit only after    Bench run ``updates``: back-to-back commits to
                   lane; the next commit reloads the broadcast      the leaf reports the update done, its write      leaf words under bank conflicts, every word read
                   register and the write stores its data.          included.                                        back by lookup.
DR-5      serious  A lane held for hundreds of cycles after a leaf  The order is specified by window: before the     Bench run ``updates``: one lane held during a
                   commit; a key on another lane after its token    token old, after the write new, in between       leaf write, each window checked.
                   still reads the old next hop.                    either.
DR-6      serious  A reset reaches some flops one edge before       Assertion and release are both synchronized in   Bench runs ``reset_core``, ``reset_axi``,
                   others, so a half-cleared commit or index        each domain and used as a synchronous reset; the ``reset_both``: in traffic and mid-update, in
                   slips through.                                   minimum length counts the synchronizer.          each cycle of a commit, at minimum length,
                                                                                                                     then the first access after release.
DR-7      serious  The north revision draws the same current from   Drop split 2.7% top and 0.3% per partition; the  Sign-off drop check at every level in both
                   92% of the area and breaks the 3% drop limit.    top grid aims at 2.5% in the base revision.      revisions, fed at the bumps: top 2.27% and
                                                                                                                     2.16%, lane 0.27% and 0.23%, leaf 0.16% and
                                                                                                                     0.15% (run clean-1).
DR-8      serious  The arbitration loop across a 498 um leaf is     Issue state and arbiters sit together at the     Placed timing of the leaf at the slow corner,
                   1,022 ps against 943.                            leaf's mid-height; the bank address is           read on the arbitration paths.
                                                                    registered after the grant.
DR-9      minor    A node's bitmap and base take two commits and a  One token writes both words of a node.           Bench run ``updates``: node rewrites under
                   lookup between them mixes new and old.                                                            traffic.
DR-10     minor    Scan shift writes random words into the tables.  SRAM enables are forced off while ``scan_en`` is Bench run ``scan``; the scan shift simulation
                                                                    high.                                            of every chain (``make check-scan``).
DR-11     minor    The leaf's flops make 0.10 um2 a cell too small  The leaf is sized from its synthesized area.     First synthesis and the floorplan check.
                   and start it above 52%.
DR-12     minor    The throughput figure for one offer and one      Figures corrected; two offers and two issues     Bench run ``workload``, ``lookups_per_cycle``.
                   issue was misquoted.                             stand.
DR-13     serious  A lane held by a full buffer has its clocks off  The core reset opens every lane clock gate and   Bench run ``reset_core``: a core reset while a
                   during a one-edge core reset, keeps its          forces every macro enable low; that edge counts  lane is held with a write token inside.
                   lookups, and releases them as results after the  in the minimum reset length.
                   reset; a held token writes at the reset edge.
DR-14     serious  A commit written while an update is unfinished   A commit while BUSY gets SLVERR and changes      Bench run ``updates``: commit while BUSY, then
                   has no defined outcome and can mix two staged    nothing; an accepted commit is captured whole    staged data changed before the first update
                   words.                                           before its OKAY response.                        ends.
DR-15     serious  Skew between the ``clk`` and ``axi_clk`` ports   The integration notes limit the port skew to     Constraints: extra inter-clock uncertainty,
                   is not in the constraints, so a path between the 30 ps and the constraints add it to every        judged by the sign-off timing check.
                   clocks can miss hold on the chip.                inter-clock path's uncertainty.
DR-16     minor    A write of MISS_NEXT_HOP meets a core reset:     The interface ties SLVERR to the axi_clk cycle   Bench run ``reset_core``: writes at 32 offsets
                   the interface named no edge, so a write          after the address and data are accepted, states  around core resets, reads and writes during a
                   accepted in the reset's last cycle, or answered  that a later core reset still clears the         long reset and at the first edge after it
                   before a reset that starts later, had no stated  register, and that a read accepted after the     ends.
                   outcome, and a read at the reset's first edge    reset's first edge returns zero.
                   returned the old value.
DR-17     minor    An AXI reset during a MISS_NEXT_HOP write had    The interface states which AXI reset edges let   Bench run ``reset_axi``: a write at 20 offsets
                   no stated outcome: the register can take the     the write take effect, lists the pending write   around an AXI reset, and the value kept by an
                   value while the response is lost.                in the reset table, and says that an AXI reset   AXI reset alone.
                                                                    leaves the register alone.
DR-18     minor    "With 0 the block behaves exactly as release     The interface claims only that the results are   The whole release 1.0 bench on the patched RTL
                   1.0" is false at 0x014, which now answers OKAY,  those of release 1.0, and says that release 1.0  and on the ECO netlists (sign-off runs
                   and the scan chains are longer.                  answered 0x014 with SLVERR.                      ``sabzevar_lpm_eco1-*``).
DR-19     minor    A read of MISS_NEXT_HOP accepted between the     Such a read may return either value; a read at   Bench runs ``updates``: a read at a random
                   write's acceptance and its response had no       the write's acceptance edge returns the old      offset around each of 112 writes.
                   stated value.                                    one, one at or after the response the new one.
DR-20     minor    The derivation counted at least 20 edges from a  The specification gives 18 for a miss and 21     Bench run ``latency`` (22-cycle conflict-free
                   key to its result entering the egress, which     for a hit. The order table needs only one edge.  latency).
                   misses, skipping the leaf's banks, undercut.
DR-21     minor    The order table's middle row allowed old and     The interface states that on each lane the miss  Bench runs ``updates``: 112 writes with keys
                   new values to alternate on a lane, so a          results change from the old value to the new     on every lane at offsets -36 to +11 edges,
                   multiplexer missing on one of the egress's two   one once.                                        result ports free, held and bursty.
                   paths would pass.
DR-22     minor    After scan test the register holds shifted       The interface asks for both resets after scan    Documented only; scan test is the tester's.
                   data, and misses would carry it, as              test.
                   LOOKUP_ENABLE would be left on.
DR-23     minor    "Zero unless software has set it" ignores the    The sentence now refers to the register's own    Documentation.
                   core reset.                                      description.
DR-24     serious  The read-back puts a NOR2 and an inverter in     Keep the new term out of series with D on bits 6 Sign-off setup at SS in both revisions, read
                   series with the D input of ``s_axi_rdata[6]``    and 7. It can join an input of the bit's read    on ``s_axi_rdata[7:4]``. To add: release 1.3's
                   and ``[7]``. These bits end two of the top's     multiplexer that has slack to spare, or the      worst less 5 ps as a goal of release 1.4's
                   four worst setup paths, from ``s_axi_araddr[3]`` delay can be won back by wiring around one of    configuration.
                   through the read multiplexer and three delay     the bit's delay cells, whose input is then tied
                   cells, with 55.7 and 61.8 ps at SS in release    to a spare tie net. The plan must give the
                   1.3 against a worst of 40.8 ps. The 5 ps rule    expected SS slack of each of
                   leaves them 19.9 and 26.0 ps. A NOR2xp33 and an  ``s_axi_rdata[7:4]`` before layout.
                   INVx2 take over 40 ps at SS before the wire to
                   the nearest cluster, 33 to 38 um away, and back.
DR-25     serious  The plan's timing section names ``axi_clk`` to   Join the term ahead of the existing delay cells  Sign-off hold at FF in both revisions. To add:
                   ``clk`` and ``clk`` to ``clk`` paths only, but   on bits 4 and 5, whose setup slack (220 and 139  a timing of the planned connections before
                   the path from lane N's new register (``LD[N]``)  ps) allows it. Count the delay cells that bits 6 routing that lists the delay cells each new
                   to ``s_axi_rdata[4+N]`` goes from ``clk`` to     and 7 need together with the fix of DR-24. If    path needs.
                   ``axi_clk``. At FF the north strip's ``clk``     clusters 14 to 16 cannot supply them, the spare
                   leaves arrive 56 ps before the read-data flops   plan must place more delay cells there and
                   (0.303 ns at ``lookup_enable`` against 0.359 ns  release 1.3 be made again.
                   in release 1.2's sign-off), and the crossing
                   adds 38 ps of hold uncertainty, so the path
                   needs about 100 ps. A spare flop, two NOR2 and
                   an inverter give about 70 ps. Each bit then
                   needs two HB2xp67 (about 17 ps each at FF),
                   eight in all, and clusters 14 to 16 hold six.
                   The existing path of this kind,
                   ``lookup_enable`` to ``s_axi_rdata[0]``, closes
                   with 16.2 ps through four gates and two delay
                   cells.
DR-26     serious  In the base revision, clusters 14, 15 and 16 are The plan must give, cluster by cluster and in    To add: that count table, checked against the
                   the only ones within 50 um of ``control_write``, both revisions, the spare that takes each        spare map of the changed layout.
                   ``write_data[7:4]``, the core reset register and function and what is left, and what is done if
                   ``s_axi_rdata[7:4]``. Together they hold 3 NOR2, one more gate is needed. Where too little is
                   12 AOI22, 3 NAND2, 24 INV, 3 BUFx8 and 6         left, the spare plan is fixed (DR-28) and
                   HB2xp67, and the four ``clk`` flops of 15 and 16 release 1.3 made again before 1.4, as the plan
                   are the only ones within 50 um of                itself provides.
                   ``control_write``. The plan needs there 4 AOI22,
                   13 NOR2 functions (4 register D, 8 read and lane
                   0's ready), a NAND2, four flops, drivers for the
                   four long nets and repeaters where three of them
                   pass cluster 14. NOR2 and AOI22 give 15 against
                   17, so two NOR2 must come from the last two
                   NAND2 with inverters. That uses every NOR2,
                   AOI22, NAND2, BUFx8 and nearby ``clk`` flop of
                   the three clusters and about 22 of their 24
                   inverters, before any delay cell (DR-25) or
                   later fix.
DR-27     serious  In the north revision the AXI registers and the  Count release 1.4 against the north top's own    ``make spare-check`` in both revisions. To
                   update engine lie at x 96 to 124 um, and the     clusters before layout, and fix the spare plan   add: the count table of DR-26 for the north
                   north top's spare plan has a single cluster (15) for both revisions together (DR-28). The spare   top.
                   within 50 um of ``control_write``,               plan must give the recipe of each revision.
                   ``write_data[7:4]``, the core reset register and
                   ``s_axi_rdata[7:4]``. It holds 1 NOR2, 4 AOI22,
                   1 NAND2 and 8 INV, against the 4 AOI22 and 12
                   NOR2 functions that the registers and the read
                   gates need there, so release 1.4 cannot be made
                   in that revision as planned. The spare plan also
                   says that the north netlists give the base
                   recipe but for a flop, while the north lane has
                   2 AOI22 a cluster against 1, and the north leaf
                   10 clusters against 12, with 26 AOI22 against
                   23.
DR-28     minor    The top's 21 clusters are alike but for their    Share the spare area out in proportion to the    To add: a rule in ``make spare-check`` on
                   flops, yet the number of synthesized cells to    synthesized cells that each cluster serves, with spares per synthesized cell served, and the
                   which each is the nearest runs from 1 (cluster   a least cluster where the logic is sparse. Set   count of release 1.4 on the new plan in both
                   20) to 2,161 (cluster 14). Clusters 14 to 16     the mix from the functions that an ECO builds    revisions.
                   serve 3,854 of the 8,707 synthesized cells (44%) (NAND2, NOR2, AOI22, multiplexer, inverter and
                   with a seventh of the spares, which is why DR-26 flop), and give hold and repair cells a smaller
                   runs short. The mix follows the routed netlist,  share of their own.
                   so repair cells set it. The top gets 8 INVx2 and
                   2 HB2xp67 a cluster against one NAND2 and one
                   NOR2, and the lane 5 delay cells a cluster
                   against one AOI22 and one XOR2. There is no
                   2-to-1 multiplexer, a common ECO function, and
                   no tie-high.
DR-29     minor    The plan lets XOR2 and buffer spares stand in    Correct the substitution rules, and use them in  Equivalence of the routed netlist with the
                   for inverters where a cluster runs short. A      the count of DR-26.                              patched RTL.
                   BUFx8 cannot invert, and an XOR2 inverts only
                   with one input high, which costs another
                   inverter. The high level for an AOI22 used as a
                   NOR2 is not needed at all. With A1 tied to A2
                   and B1 to B2 the AOI22 is a NOR2, which saves an
                   inverter and a new net in each cluster.
DR-30     minor    In the release 1.3 layouts as built, the spare   Tie every input pin of a spare whatever its use, To add: ``make spare-check-test`` with a spare
                   clock gate of every level (``spare_c10_icg_0``   and have the map require each one on a spare tie whose CLK is left open, which the map must
                   at the top, ``spare_c01_icg_0`` in the lane and  cell or a clock leaf. The generator and the map  refuse.
                   ``spare_c06_icg_0`` in the leaf) has ENA and SE  now take clock pins, so the layouts of all three
                   tied but its CLK pin connected to nothing. The   levels must be made again.
                   tie rule took only pins of use SIGNAL, and the
                   ICGx2 clock pin is of use CLOCK. A floating gate
                   input can draw current and leaves the gate's
                   latch undefined, here in six copies. The spare
                   map skipped the same pins, so
                   ``make spare-check`` passed it.
DR-31     minor    Spare flops are kept out of the chains, so the   Stitch the spare flops into their domain's       Scan shift simulation of every chain
                   four LANE_DISABLE registers of release 1.4 and   chains when they are inserted (D tied, SI and SE (``make check-scan``) with the new lengths.
                   their next-state gates are not tested by scan. A wired), so that a used one is a scan flop, and
                   stuck-at-0 on the D of ``LD[2]`` leaves lane 2   give the new chain lengths.
                   enabled except for the two edges of a write, and
                   no production test finds it. The plan's reason
                   does not hold. A spare stitched into a chain
                   when it is inserted stays there when an ECO
                   rewires its D, since the chain uses only its SI,
                   SE and output.
DR-32     minor    The spare plan says that the hand-off            Add dont_touch for the ``spare_*`` cells and     To add: a hand-off check that every spare in
                   constraints mark the spares dont_touch for the   their tie nets to each level's hand-off          the map is marked dont_touch.
                   chip's tools, but no constraint or hand-off      constraints, and deliver the spare map with the
                   script names a spare, and the layout database    hand-off.
                   marks the cells but not their tie nets. An
                   optimization of the delivered netlist may then
                   remove the spares as unloaded cells.
DR-33     minor    In release 1.4 the registers sit in spare flops  Sign off release 1.3's equivalence first. In     Sign-off equivalence (``equiv`` and ``rtl``)
                   (``spare_c15_flop_0``, for example), while the   1.4, state the pairing of each spare flop with   of release 1.4 in both revisions. To add: the
                   patched synthesis names them                     its register, and show the check refusing a      swapped-tap run.
                   ``u_update_engine.lane_disable[0]`` to ``[3]``.  netlist in which two lanes' write-data taps are
                   The frozen placement forbids renaming them, and  swapped.
                   the top carries more than fifty other spare
                   flops with a constant D that the synthesis
                   lacks. Release 1.3 has not been signed off yet,
                   so it is not known that the equivalence check
                   accepts spare registers.
DR-34     minor    Release 1.4's sign-off configuration has no      Give the configuration 1.3's partitions, a       ``signoff validate`` of the configuration,
                   frozen table and no goals, and it says its       frozen table from release 1.3's final layout     then the sign-off run of release 1.4.
                   partitions are release 1.0's, while the plan     that keeps ports, pins, pin order, outline,
                   builds on 1.3's partitions and asks for no cell  placement, base layers and clock tree, with M6
                   added, removed, moved or resized, M6 and up      to M9 and V5 to V8 as frozen layers, and goals
                   unchanged, and setup within 5 ps. As it stands,  of no cell added, moved or resized and the setup
                   sign-off would judge the top against the wrong   floor of DR-24.
                   partition views and check none of these.
DR-35     minor    Release 1.2's global routing of the top          Replace the promise by a measured figure         Sign-off frozen check and timing of release
                   overflowed in 13 places. Ten lie at x 12.5 to    (``nets_rerouted``, with a goal), keep M6 and up 1.4.
                   18.8 um and y 432 to 437 um, beside              under the frozen layers check, and judge the
                   ``s_axi_rdata[7:4]`` and the read multiplexer,   timing of every path after the change, not only
                   and three in the west strip at y 335 and 393 um, of the new ones.
                   where the four new long nets must run. Kept to
                   M1 to M5 there, the detailed router clears its
                   violations by rerouting nets that the change
                   does not touch. The promise that such nets are
                   held cannot be kept, and a rerouted neighbour on
                   the read paths moves their slack.
========= ======== ================================================ ================================================ ==============================================

DR-13 to DR-15 come from the second review, and DR-16 to DR-23 from the
review of the release 1.1 change (MISS_NEXT_HOP), before its RTL.
Covered-by entries name the bench runs of the top-level testbench and the
checks of the flow; a run that has not been made yet says so.

DR-24 to DR-35 come from the review of the spare-cell plan of release 1.3
and of the plan of release 1.4 (LANE_DISABLE through spare cells), before
any layout work on the change. Their figures come from release 1.3's routed
top and spare plans of both revisions, as they stood at the review, and from
release 1.2's sign-off timing, since release 1.3 has not been signed off.
DR-24 to DR-27 must be settled before that layout work starts.

After the review, release 1.3's spare plan was changed and its layouts
made again. The spare area is now shared out in proportion to the
synthesized cells that each cluster serves (DR-26 to DR-28): in the base
top, clusters 14 to 16 hold 21 AOI22, 7 NOR2, 6 NAND2, 43 inverters, 10
delay cells and 8 strong buffers, and in the north top cluster 15 alone
holds 14 AOI22, 5 NOR2, 4 NAND2 and 28 inverters. The tie rule takes every
input pin whatever its use, and the map checks the same (DR-30). The
substitution rules now use an AOI22 with its inputs joined in pairs as a
NOR2 (DR-29). The spare flops stay out of the scan chains, with the reason
rewritten and the cost listed (DR-31), and the spare document no longer
promises hand-off constraints that don't exist (DR-32). DR-24, DR-25 and
DR-33 to DR-35 belong to the layout work of release 1.4 and are open.

At release 1.4's sign-off (runs eco2-1 and eco2-2), DR-24 and DR-25 are
settled by joining the read-back through each read-data multiplexer's hold
product, which keeps the address path's gates and delay cells, and by two
delay cells on the register's path: the base's read paths keep +40.2 ps of
setup, and hold closes at +4.1 ps (base) and +4.5 ps (north). DR-33: the
equivalence checks passed with the four spare flops as the lane-disable
registers. The project's own equivalence run (``make eco2-tap-swap-test``)
proves each revision's routed netlist equal to the patched RTL, with the
spare flops paired by behaviour, and refuses a copy of it in which lane 0's
and lane 1's taps on the write data are swapped, with a difference found at
``key0_ready``; the refusal is checked for a difference found, since a run
without an answer is no refusal. DR-34
is settled in the configuration. DR-35: the router rerouted 274 nets in
the base and 202 in the north, and ``frozen`` holds M8, M9, V7 and V8;
M1 to M7 changed. Lane 3's ready path of the north revision, which no
finding named, misses its setup goal and is on the pending list.
