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
========= ======== ================================================ ================================================ ==============================================

DR-13 to DR-15 come from the second review, and DR-16 to DR-23 from the
review of the release 1.1 change (MISS_NEXT_HOP), before its RTL.
Covered-by entries name the bench runs of the top-level testbench and the
checks of the flow; a run that has not been made yet says so.
