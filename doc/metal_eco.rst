Metal-only changes on Sabzevar-LPM
===================================

From release 1.3 every level of the block carries spare cells in its base
layers (see the spare cell document). A fix found after the base masks are
made can then be built from those cells and new wires, and only the metal
and via masks that the wires use are made again. This guide is for the chip
team that makes such a change on its own copy of the block.

Finding spares near a point
---------------------------

The hand-off holds a map of each level (``spares/LEVEL.csv``), a row per
cluster: its number, the centre of its cells in um from the level's
origin, its cells by kind and how many of each are still free, and how
many synthesized cells it alone reaches. Take the cluster nearest the
logic that the change touches, then the next nearest if it runs short. The
cells are named ``spare_cNN_KIND_I``, so in a session with the layout

::

    get_cells spare_c14_*          ;# every cell of cluster 14
    get_cells spare_c14_aoi_*      ;# its AOI22 cells
    get_cells spare_*_flop_*       ;# every spare flop of the level

A spare is free while all its inputs are on its cluster's tie nets and
its outputs drive nothing. ``scripts/spare_map.py --used`` reads a changed
DEF and writes the map again with what is left, and it names the spares
in use.

Building the logic
------------------

============ ================ ==========================================
Kind         Cell             Notes
============ ================ ==========================================
flop         SDFHx1           QN only, no reset: put the reset in D
inv          INVx2
nand         NAND2xp5
nor          NOR2xp33
aoi          AOI22xp5         A1 joined to A2 and B1 to B2 makes a NOR2;
                              all four joined, an inverter
xor          XOR2xp5
buf          BUFx8            repeater for a long new net
hold         HB2xp67          hold delay
icg          ICGx2            one a level, its clock pin tied too
============ ================ ==========================================

Every register of the design is an SDFH with QN alone, so the complement
of a register is at hand at its QN pin, and most changes come out simplest
in inverted logic. A spare flop's clock pin is already on a clock leaf of
its cluster's domain, so a register added from spares needs no clock
wiring and is clocked like the registers around it. Spare flops are not in
the scan chains, so a register built from one is not scanned: list it
with the change.

Freeing a spare
---------------

Each input of a spare hangs on a net ``spare_cNN_tie_K_net`` that a
``spare_cNN_tie_K`` cell (TIELOx1) drives. To use the input, take its
branch off that net and connect the input to its new driver. The tie cell
keeps its other loads, and a tie with none left stays where it is. In an
OpenROAD session on the routed database:

::

    set input [[[block] findInst spare_c14_aoi_2] findITerm A1]
    $input disconnect
    $input connect [[block] findNet new_net]

Disconnect a load pin of an existing net in the same way, connect the new
driver's output to it, and leave every other cell where it is: a change
that adds, removes, moves or resizes a cell is no longer metal-only.

Layers
------

The spares' pins are on M1, like every cell's. A short change routes on M1
to M4, and a net that crosses a strip of the top on M4 and M5. Keep the
router below M6 (``detailed_route -top_routing_layer M5``) and hold every
net that the change does not touch, so that the upper metals, the
partitions' supply pins on M6 and the top's M7 to M9 grid stay as they
are. The router moves neighbours to clear its violations unless they are
held, and a moved neighbour changes a mask that the change did not need.
Count the wires that changed on each layer against the release's DEF and
name the masks that changed.

Checks
------

A change is finished when all of these pass on the changed layout:

* equivalence of the routed netlist with the changed RTL (``make
  equivalence-LEVEL`` with the changed netlist);
* the sign-off run of the level, with a ``[frozen]`` table against the
  release's final DEF that keeps the base layers, ports, pins, pin order,
  outline and every unchanged layer, and goals of no cell added, moved or
  resized;
* the testbench of the changed RTL on the routed netlist (gatesim);
* setup at SS and hold at FF at sign-off, every path and not only the new
  ones, since a rerouted neighbour moves its slack too;
* the spare map with ``--used``, which lists the spares the change took.
