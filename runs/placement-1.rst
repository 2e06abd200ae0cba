Placement of every level at 943 ps
==================================

Each level was taken through floorplan, grid, taps, scan swap, global
placement, scan stitch, repair and detailed placement (``make place``) and
timed at the slow corner with the committed constraints, estimated wires
and ideal clocks. The partitions met from their first placement; the top
needed two RTL changes.

Top: reset bypass and the broadcast word
----------------------------------------

The first placed top missed by 154 ps. The worst paths started at the
reset ports::

    Startpoint: rst_n (input port)
    Endpoint: g_port[3].u_egress.result_miss$_DFF_P_
      ...  _08699_/Y (OA222x2_ASAP7_75t_SL)
      -24.7   slack (VIOLATED)

The reset synchronizer's scan bypass (``scan_mode ? ~rst_n : synchronized``)
had been merged by synthesis into OA222 gates together with other logic, so
the functional case analysis ``scan_mode = 0`` no longer cut the arc from
``rst_n``, and the port was timed through the whole reset tree under its
943 ps maximum delay. A first step (``resN_valid`` gated by the reset) had
also made a port output combinational from the reset, which cost a further
108 ps and was replaced by handshake registers that reset one edge early
on the synchronizer's output. The bypass is now a kit NOR2 of its own, whose
output the case analysis makes constant.

That left 19 ps on the broadcast word of the update engine::

    Startpoint: u_update_engine.upd_data[9]$_DFF_P_
    Endpoint: u_lane3 (rising edge-triggered flip-flop clocked by clk)
      -19.2   slack (VIOLATED)

The 162-bit word crossed from the north strip to lane 3, about 400 um, in
one cycle. It now passes a second register, which the placer puts between
the strip and the far lanes, and the write tokens start one edge later, so
that no token reaches a macro before its data.

=============================== ============ ============
Top at placement                WNS (ps)     TNS (ps)
=============================== ============ ============
first placement                 -154.0       -415.3
reset outputs from registers    -24.7        -24.7
bypass as its own gate          -19.2        -32.9
broadcast word repeated         +81.0        0.0
=============================== ============ ============

The last row is with the leaf at ``RETURN_DEPTH`` 14 and the partitions'
placed views.

Partitions
----------

================ ========== ========== ============ ============ =========
Level            WNS (ps)   Hold (ps)  Utilization  Channels     SLVT
================ ========== ========== ============ ============ =========
lpm_lane         +41.6      +20.1      52.0%        8.7 um       0.1%
lpm_leaf         +33.6      +25.5      51.8%        30.5 um (1)  1.0%
sabzevar_lpm     +81.0      +28.7                   14.0 um      6.7%
================ ========== ========== ============ ============ =========

(1) The leaf's centre channel holds the return buffers and arbiters and is
not a plain channel. Utilization is at the start, standard cells and macros
over the core; the floorplan check (``make floorplan-check``) passes at
every level. The binding paths of both partitions are their registered
outputs under the derived port budgets (``out_valid`` of the lane, the
``rsp_*`` registers of the leaf). Hold at placement is before hold repair
and with ideal clocks, so it says little. Not run at placement: shift mode,
the fast corner, IR drop.
