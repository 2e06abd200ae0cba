Sabzevar-LPM constraints
========================

Each level has one SDC file per mode in ``constraints/``:
``LEVEL.func.sdc`` for functional operation and ``LEVEL.shift.sdc`` for scan
shift, for the top ``sabzevar_lpm`` and the partitions ``lpm_lane`` and
``lpm_leaf``. Times are in ps and loads in fF, the units of the ASAP7
libraries. The files are arranged by clock and then by interface, and the
same files serve synthesis, layout and sign-off.

Clocks
------

======== ======= ========= ========== ==========================================
Clock    Mode    Port      Period     Definition
======== ======= ========= ========== ==========================================
clk      func    clk       943 ps     primary clock
axi_clk  func    axi_clk   1,886 ps   generated, ``clk`` divided by 2, defined
                                      at its own port
clk      shift   clk       10,000 ps  primary clock, from the tester
axi_clk  shift   axi_clk   10,000 ps  primary clock, from the tester, in phase
======== ======= ========= ========== ==========================================

Every clock has a setup uncertainty of 30 ps and a hold uncertainty of 8 ps.
The two clock ports come from the chip's clock generator by separate routes,
and the integration notes allow them up to 30 ps of skew in either
direction. We add that skew to every path between ``clk`` and ``axi_clk``
in both modes, so those paths carry 60 ps for setup and 38 ps for hold. The
AXI register file and the core exchange data on ordinary one-cycle paths,
so there is no exception between the clocks.

Derates
-------

Cells and nets are derated by 5% early and late. The SRAM macros have a
typical view only, so their delays are derated by 10% both ways, and their
setup and hold times are lengthened by 10% (an early derate of 1.10 on the
checks, since a smaller hold time would help). At the slow corner this
gives about 240 ps from clock to read data and 55 ps of setup.

Ports
-----

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives
8 fF, at every level and in both modes. The partitions' timing views are
written with ``LPM_VIEWS`` set in the environment, which leaves the driving
cells out, because a view would otherwise count the driver's delay into
every arc. Port delays count from the mean clock arrival at the level's own
registers (``at_mean_arrival`` of the sign-off helper), so a budget does
not move with the clock tree's latency. Every minimum delay is 0.

Top-level budgets are the specification's limits:

=================================== ======== ============ ============= =======
Ports                               Clock    Input, max   Output, max   Mode
=================================== ======== ============ ============= =======
``keyN_*``                          clk      380 ps       380 ps        both
``resN_*``                          clk      425 ps       425 ps        both
``s_axi_*``                         axi_clk  940 ps       940 ps        both
``scan_in``, ``scan_out``           both     4,000 ps     4,000 ps      shift
``scan_in``, ``scan_out``           both     100 ps       100 ps        func
``rst_n``, ``axi_rst_n``            own      4,000 ps                   shift
=================================== ======== ============ ============= =======

Chains 0 to 10 are clocked by ``clk`` and chain 11 by ``axi_clk``, as the
interface document lists them. In functional mode the scan pins are plain
register pins that nothing drives or samples, and the nominal 100 ps budget
keeps them timed without an exception. In shift, ``scan_mode`` bypasses the
reset synchronizers and the tester drives each reset like a scan input, so
the resets take the 4.0 ns scan budget there.

Partition budgets
-----------------

A partition's port budget is its share of a path that starts in one level
and ends in another. Every such path is one cycle long: partition outputs
are registered, and a partition input reaches a register, a macro pin or a
clock-gate enable after one short top-level hop. Of the 943 ps cycle, 30 ps
of setup uncertainty leaves 913 ps for the path. We split it between the
driving side (clock to its pin), the top's hop, and the receiving side (pin
to capture), so that the three shares add up to 913 ps. A partition input
delay is then the driver's share plus the hop, and a partition output delay
is the hop plus the receiver's share.

The shares are estimated from the floorplan in the specification ("Floorplan
and clocking"). We take the first plan's sizes: a lane of about 205 by
114 um, a leaf column of about 52 by 498 um at the lanes' east ends,
channels of 14 um, a north strip of 18 um and west and east strips of 5 um.
The longest top-level route, from the north strip to lane 3, is then about
400 um. These figures are at the slow corner with LVT cells and the 5% late
derate:

================================================ ==============
Element                                          Delay
================================================ ==============
Flop, clock to output, with its port buffer      60 ps
Buffer stage (BUFx4 with a moderate load)        35 ps
Buffered wire on the upper layers                0.53 ps per um
Flop setup                                       20 ps
Clock-gate enable setup (ICGx2)                  50 ps
SRAM setup, derated                              55 ps
================================================ ==============

The wire figure is the one the design review used for the leaf's
arbitration loop (DR-8: 337 ps for 636 um). A channel hop of about 15 um
with one buffer is taken as 40 to 45 ps.

Lane inputs:

=================== ============================= ========= ===========================
Port                Driver and hop                Input     Lane's share and its use
=================== ============================= ========= ===========================
``in_*``            ingress head register in the  120 ps    793 ps to the DPT macros'
                    west strip, 60 + 45                     address pins
``upd_*``           broadcast register in the     360 ps    553 ps to the write data of
                    north strip, 60 + 212 for                macros spread over 205 um
                    400 um + 70 for the fanout to            (about 210 ps needed)
                    five partitions
``rst``             reset synchronizer, 60, scan  380 ps    533 ps to every stage clock
                    bypass mux 25, 400 um 212,              gate and the reset gates
                    fanout 70                               (about 305 ps needed)
``stall``           leaf's stall register within  290 ps    623 ps to every stage clock
                    250 ps of its pin, channel              gate across the lane (about
                    hop 40                                  230 ps needed)
``scan_in``         top's scan pin, 4,000 + about 4,400 ps  shift only
                    400 of top route
=================== ============================= ========= ===========================

Lane outputs:

=================== ============================= ========= ===========================
Port                Lane's share                  Output    Hop and receiver
=================== ============================= ========= ===========================
``out_*``           output register within 150 ps 763 ps    channel hop 40, then 723 ps
                    of the east pins (60 + 35                inside the leaf to the
                    and margin)                              return buffers at mid-height
                                                             (about 350 ps needed)
``scan_out``        end of chain                  4,400 ps  top route and the top's
                                                             4,000 ps scan budget
=================== ============================= ========= ===========================

Leaf ports:

=================== ===== ========= ================================================
Port                Dir   Budget    Derivation
=================== ===== ========= ================================================
``req_*``           in    190 ps    lane's 150 ps to its pin and the channel hop of
                                    40 ps, which leaves 723 ps inside the leaf
``upd_*``           in    360 ps    as for the lane
``rst``             in    380 ps    as for the lane
``rsp_credit``      in    120 ps    egress register in the east strip, 60 + 45
``rsp_*`` results   out   763 ps    output register within 150 ps of the east
                                    pins, which leaves 763 ps for the east-strip
                                    hop and the egress buffer write (about 160 ps)
``stall``           out   663 ps    stall register within 250 ps of its pin, so it
                                    may sit with the buffers' issue state at
                                    mid-height, 190 um away (about 230 ps). The
                                    rest carries the channel hop into the lane and
                                    the 225 um route over the lane to the ingress
                                    in the west strip with its skid-buffer logic
                                    (about 360 ps)
``upd_done``,       out   663 ps    barrier and arbiter registers at mid-height,
``conflict``                        within 250 ps of the pins; the rest carries the
                                    route to the update engine and counters in the
                                    north strip
``scan_in``,        both  4,400 ps  as for the lane
``scan_out``
=================== ===== ========= ================================================

In functional mode both partitions give their scan pins the nominal 100 ps
budget, as the top does. The partitions' configurations in ``signoff/``
state the same budgets, so the sign-off constraint check holds the SDC
files to them. When the first placed layouts replace these estimates, the
budgets are moved between the two sides of a path, and their sum stays at
913 ps.

Exceptions
----------

Every exception in the constraints is listed here, with its reason. There
is no false path, multicycle path or clock group within a clock or between
``clk`` and ``axi_clk``.

====== =============================== =============================== ===============================================
Mode   Constraint                      Objects                         Reason
====== =============================== =============================== ===============================================
func   ``set_case_analysis 0``         ``scan_en``, ``scan_mode``      The test controller holds them low outside
                                       (top), ``scan_en`` (partitions) scan test. This selects the functional data
                                                                       path of every flop and the reset synchronizers.
shift  ``set_case_analysis 1``         the same                        The tester holds them high for the whole shift.
                                                                       This selects the scan input of every flop,
                                                                       opens every clock gate and holds the SRAM
                                                                       enables off.
func   ``set_max_delay 943             from ``rst_n``, ``axi_rst_n``   The resets are asynchronous and feed only the
       -ignore_clock_latency``                                         first flop of their own two-flop synchronizer.
                                                                       The bound keeps the wire to that flop within
                                                                       one core cycle.
func   ``set_false_path -hold``        from ``rst_n``, ``axi_rst_n``   An asynchronous input has no hold requirement.
====== =============================== =============================== ===============================================
