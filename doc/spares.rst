Spare cells
===========

From release 1.3 every level carries spare cells in its base layers, so
that a later functional change can be made in the metal layers alone. The
spares are physical cells only: no RTL names them, and their outputs are
open. This document gives the rule that places them, which is the same at
the lane, the leaf and the top, the repeaters that release 1.5 adds to it,
and how they are connected. How a change is made through them is in the
metal-only change guide.

The rule
--------

Clusters
  The spares stand in clusters. Every synthesized logic cell of a level
  (a cell that the level's synthesized netlist names) lies within 50 um,
  Manhattan, of every cell of at least one complete cluster. A gate that an
  ECO builds from spares can then sit beside the logic that it changes,
  and its wires stay as short as those of the synthesized logic around it.

Grid
  The clusters sit on a 20 um grid over the standard-cell area. Each
  square of the grid that holds synthesized cells gives one candidate, the
  centre of its cells, and clusters are taken from the candidates in turn,
  each time the one that reaches the most cells not reached yet, until
  every cell is reached. The reach used in this choice starts at 50 um and
  is lowered in steps of 2 um until the placed clusters, whose cells spread
  a few um round their centre, meet the rule.

Area
  The spares take 3% of the level's cell area, against a range of 2 to 4%.
  The tie cells come on top and are counted apart. Every cluster gets the
  least mix below, and the rest of the area is shared out in proportion to
  the synthesized cells that lie nearer to a cluster than to any other.
  The clusters beside dense logic, such as the top's AXI registers and
  update engine, are then several times the size of those on a quiet edge,
  which is where a change is most likely to need gates.

Mix
  Each cluster holds the kinds below, in proportion to the functions of
  the level's routed netlist, with the least count in the second column.
  A kind stands for a group of functions: the NAND2 for NAND and AND gates
  of any width, the AOI22 for every and-or and or-and gate, the XOR2 for
  XOR, XNOR and the adder cells, and the delay cell for the hold cells and
  for the buffers that hold repair inserted.

  ============ =========== ===========================================
  Kind         Least count Cell
  ============ =========== ===========================================
  flop         2           SDFHx1, the scan flop of the design
  inv          1           INVx2
  nand         1           NAND2xp5
  nor          1           NOR2xp33
  aoi          1           AOI22xp5
  xor          1           XOR2xp5
  buf          1           BUFx8, a strong buffer
  hold         1           HB2xp67, a hold delay cell
  ============ =========== ===========================================

  A cluster is grown from the least mix, keeping the proportions, to the
  largest size whose area stays within its share of the 3%. Each level
  also holds one spare clock gate (ICGx2, the design's own), in the cluster
  nearest the middle of its registers.

Spare flops follow the clock domain of the synthesized flops nearest to
their cluster: of the 50 nearest, each domain that holds a fifth or more
gets at least two spare flops. At the top that gives clusters near the AXI
registers flops of both ``clk`` and ``axi_clk``. A domain gets no more than
two spare flops for each of its clock leaves with a register within 15 um
of the cluster, because a leaf that takes more spares, or one far away,
is slowed by several picoseconds. Where the registers are sparse, as
between the leaf's banks, a cluster therefore holds only two. A cluster
with no register within 25 um, which the reach rule puts beside a lone
synthesized cell in a channel or a corner, holds no flops at all: a spare
flop there would need a clock branch of 100 um or more, which broke the
clock slew limit and shorted to a partition's supply pin in a trial of the
north top. Such a cell lies at least 100 um from any register, so a change
there that needs a register takes it from the nearest cluster that holds
one.

Function counts
---------------

The counts below are of each level's routed netlist in the base revision,
with the least and the largest cluster that they give. Spare plan of run
r13-1.

============ ====== ====== ====== ====== ====== ====== ====== ====== ======
Level        flop   inv    nand   nor    aoi    xor    buf    hold   gates
============ ====== ====== ====== ====== ====== ====== ====== ====== ======
lane         1,389  886    942    644    616    490    656    2,205  6
leaf         3,408  4,571  715    685    8,204  77     840    1,520  0
top          2,144  4,914  623    840    2,509  54     866    1,203  2
============ ====== ====== ====== ====== ====== ====== ====== ====== ======

============ ======== ========= ===== ===== ===== ===== ===== ===== ===== =====
Level        Clusters Cluster   flop  inv   nand  nor   aoi   xor   buf   hold
============ ======== ========= ===== ===== ===== ===== ===== ===== ===== =====
lane         12       least     2     2     2     1     1     1     1     4
\                     largest   7     4     4     3     3     2     3     10
leaf         12       least     2     1     1     1     1     1     1     1
\                     largest   25    34    5     5     60    1     6     11
top          21       least     2     1     1     1     1     1     1     1
\                     largest   9     22    3     4     11    1     4     5
============ ======== ========= ===== ===== ===== ===== ===== ===== ===== =====

The flop column is the mix's count. A cluster holds fewer flops where
its clock leaves can't take them, as described below. In all, the spares
take 31.4 um2 of the lane (2.82% of its 1,113.8 um2 of cells), 83.4 um2
of the leaf (2.93%) and 51.9 um2 of the top (2.97%), with 2.8, 9.5 and
4.9 um2 of tie cells.

The leaf is made mostly of and-or gates and flops (the return buffers'
multiplexers and registers), so its clusters are rich in AOI22 cells,
while the lane's many hold buffers on its SRAM inputs give it more delay
cells than gates.

Repeaters of release 1.5
------------------------

Release 1.4 showed that the top's clusters can't repeat a long net as
fast as the repair buffers of the layout tool. In the north revision,
lane 3's lookup enable leaves the AXI registers in the north strip, turns
at the north-west corner and runs down the west strip to lane 3's ingress:
430 um of route from the AO32 that makes it to the OA211 at the D input of
``key_ready``. Repair put these cells on it (positions from the final DEF
of release 1.3's north top, stage delays from the final timing report of
run eco2-2 at SS, each the wire into the cell and the cell):

============== ================ ============== ============== ==========
Cell           Master           At (um)        Wire in (um)   Stage (ps)
============== ================ ============== ============== ==========
rebuffer4524   BUFx2, SLVT      81.3, 397.2    18.5           48.4
_15298_        AND2x4, SLVT     11.1, 386.6    80.8           64.6
rebuffer2512   BUFx3, SLVT      9.4, 302.7     85.6           82.2
rebuffer6319   BUFx2, SLVT      9.4, 209.5     93.2           83.8
rebuffer6320   BUFx2, LVT       9.5, 136.1     73.4           77.4
_15305_        OA211x2, SLVT    9.4, 57.5      78.6           81.7
============== ================ ============== ============== ==========

The chain takes 438 ps from the AO32's output to the OA211's, about
1 ps/um, with a buffer every 73 to 93 um standing on the route itself,
since the west strip is only 10 um wide. The release 1.3 clusters along
the same route stand at y = 35, 133, 152, 237, 292, 352 and 396 um, with one
BUFx8 each. The change repeated the four lanes' next-state nets with a
spare buffer within 60 um of a point every 100 um, and two inverters where
none was left. Built that way, the worst setup slack came out at
-70.6 ps on lane 3's ready, 129 ps below release 1.3's (the try "Lane
enables made in the north west and repeated" in the release 1.4 record).
We see three causes:

* A spare 60 um off the route adds up to 120 um of wire, and the clusters
  along the strip leave gaps of 98 and 86 um.
* One strong buffer in a cluster serves one net, so the four nets ran
  short of buffers, and where none was left within 60 um the chain took
  two inverters.
* The BUFx8 is a slow repeater in this kit, because its input stage is
  small. At 40 ps input slew and 11.5 fF, about the load of a 60 um wire,
  the kit's LVT library at SS gives it 40 to 44 ps (rise and fall),
  against 33 to 35 ps for a BUFx6f and 28 to 31 ps for a BUFx12f.

Release 1.5 keeps the rule above and adds repeaters to it:

Repeater sites
  At a level that holds partitions (the top), sites of two BUFx6f
  repeaters stand on the centre lines of the strips and channels, so that
  no point of a centre line lies more than 30 um, Manhattan, from a site.
  Along a strip the sites are then at most 60 um apart, closer than the
  repair buffers above, and on the route. One net can take a repeater at
  every site, two nets can share them, and four nets (the four lanes'
  enables, for example) take every other site, 120 um apart. A site holds
  its repeaters and one tie cell and nothing else, so it is not a cluster
  in the sense of the reach rule.

Strips and channels
  They are found from the level's rows, which stop at the partitions.
  Rows of equal runs are joined into bands. A run narrower than 30 um
  starts a vertical strip (the west and east strips and the channel
  between the lanes and the leaf), and its centre line goes on through
  every band that covers it. Wider runs of touching bands make a channel
  across (the channels between the lanes and the north strip). At the
  base top that gives three vertical lines of 446 um and four across, of
  251 um between the lanes and 330 um in the north strip.

Every cluster
  Every cluster of every level holds one BUFx6f (kind ``rep``) besides
  its mix, sized within the cluster's share. It keeps its BUFx8 (kind
  ``buf``), whose small input (0.82 fF) suits it as the driver of a weak
  spare gate.

Drive
  A 60 um wire carries about 11 fF, and its own resistance sets much of a
  stage's delay. The BUFx12f's stronger output is largely spent on its
  input capacitance (2.26 fF against the BUFx6f's 1.16 fF), which loads
  the end of the wire before it, and it takes 1.8 times the area. We use
  the BUFx6f for that reason.

The repeaters are named ``spare_cNN_rep_I``. Sites are numbered on from
the last cluster of the level, so ``get_cells spare_*_rep_*`` gives every
repeater. The sites come on top of the clusters' 3%, so the top's spares
take about 3.5% of its cell area, within the range of 2 to 4%. The
partitions have no strips, and their clusters stay within 3%.

The table gives the plan of release 1.5 on the starts of release 1.3
(release 1.0's partitions and release 1.2's top), made by
``scripts/spare_plan.py --rule 1.5`` with the release 1.3 plan's
arguments, and the share of release 1.3's plan on the same starts:

======== ======== ======== ===== ========== ========== ================ ================
Level    Revision Clusters Sites Repeaters  Spares     Share, 1.5       Share, 1.3
======== ======== ======== ===== ========== ========== ================ ================
lane     base     12       0     12         31.62 um2  2.84%            2.76%
lane     north    12       0     12         31.11 um2  2.81%            2.78%
leaf     base     12       0     12         83.02 um2  2.92%            2.90%
leaf     north    10       0     10         80.80 um2  2.87%            2.95%
top      base     21       41    103        62.87 um2  3.59%            2.92%
top      north    18       41    100        60.45 um2  3.48%            2.77%
======== ======== ======== ===== ========== ========== ================ ================

The sites take 11.96 um2 in both revisions of the top (0.68% of its cell
area), and no point of a centre line is farther than 29.2 um from one.
Along each line of the base top:

========================== ========== ===== ===========
Line                       Length     Sites Largest gap
========================== ========== ===== ===========
West strip, x = 7.0        446 um     8     57.5 um
Lane and leaf, x = 247.6   446 um     8     57.0 um
East strip, x = 327.5      446 um     8     57.6 um
Across, y = 106.4          251 um     4     56.9 um
Across, y = 217.5          251 um     4     56.9 um
Across, y = 328.7          251 um     6     57.0 um
North strip, y = 440.9     330 um     8     57.0 um
========================== ========== ===== ===========

Sites at a junction count on both lines. In the north top the lines are
406 um and 250 um long, and their largest gaps are 56.9 to 57.2 um.

No layout has been made with this rule yet, so its timing is not
measured: whether a spare chain now beats lane 3's repair chain will show
only in a change on a release 1.5 top. Release 1.5's own partitions are new
layouts, so their plans will differ from the table. The leaf's north plan
reaches its farthest cell at exactly 50.0 um.

Connections
-----------

Ties
  Every input of a spare, other than a flop's clock, is tied low through a
  TIELOx1 of its own cluster, eight inputs to a tie cell. The clock gate's
  clock pin is tied too. To use a spare, an ECO cuts the input's branch
  off the tie net and wires the input to its new driver, which is a change
  in the metal layers only. Every kind drives a constant with its inputs
  low, so no spare output floats. An AOI22 with A1 joined to A2 and B1 to
  B2 is a NOR2, and with all four joined an inverter, so the AOI22 cells
  stand in for NOR2 cells where a change needs more.

Outputs
  Every output is open. The spares are marked dont_touch in the layout
  database, so that no later repair of the block resizes or removes them,
  and the hand-off carries a constraint file that marks the spares and
  their tie nets dont_touch for the chip's own tools, beside the map of
  each level.

Clocks
  Each spare flop's clock pin is on a leaf of its domain's clock tree, so
  that a change needs no clock wiring, and the flop is clocked like the
  registers beside it. The candidates are the leaves with a register
  within 15 um of the cluster (at least the three nearest), ungated leaves
  first where the domain has them. In the lane every register sits behind
  one of the six stage clock gates, so its spare flops share the gate of
  the stage around them, as a register added there would. Of the
  candidates a flop takes the nearest whose registers have 10 ps more
  setup slack (as starts) and hold slack (as ends) than the level's worst,
  one spare to a leaf while the candidates allow. A spare load delays its
  leaf by a picosecond or two, and this keeps that delay off the paths
  that set the level's slack.

Scan
  The spare flops are not in the scan chains, and the twelve chains keep
  release 1.2's lengths. Stitched into a chain, a spare would stay there
  when an ECO rewires its D, and its faults would be tested. We leave them
  out all the same, because the spares go into routed layouts: stitching
  them in would reroute every chain net on the way and take new hold
  cells in scan shift at every level, where the insertion otherwise keeps
  every existing net as it is. The cost is that a spare flop which an ECO
  puts to use is not scanned, and its faults are not covered by the scan
  test. Each ECO lists those flops.

Names
  Every spare is named ``spare_cNN_KIND_I``: cluster NN, kind as in the
  table (``tie`` and ``icg`` besides), and an index. A query such as
  ``get_cells spare_c07_*`` gives a cluster and ``get_cells spare_*_nand_*``
  every NAND2 of a level.

How the spares go in
--------------------

The spares are inserted into each level's routed layout of the release
before (1.0's partitions and 1.2's top) by a scripted stage, rather than
placed before placement with the level's flow run again. What placement
and routing showed decided it:

* The rows are far from full. Outside the macros, the lane's cells fill
  about an eighth of its row area, the leaf's a fifth and the top's about
  7%, and fill cells hold every free site. Every cluster found room within
  a few um of its grid point, and no cell of the routed layout had to move.
* The new nets are short: each tie net stays inside its cluster, and each
  spare flop joins a leaf whose registers are within 15 um. They routed
  with no violation in a few minutes at each level, against 30 to 40
  minutes for a layout of the top from its netlist.
* A new layout would move every cell and rebuild every tree, and the top's
  hold closure of release 1.2 took twenty layouts. Inserted spares leave
  each level's timing as it was but for the leaves that gained a load.

The stage places the cells on the plan's sites, which were fill, ties
their inputs, hangs the flops on their leaves, and routes only what is
new. The leaves keep their wires, and the router adds a branch to each
spare flop: rerouted whole, a leaf came out up to 3 ps slower. Fill goes
back into the gaps in the level's final stage.

The map
-------

``scripts/spare_map.py`` reads a level's final DEF and measures the rules
above: that every cluster is complete, every input tied by a spare tie
cell and every spare flop on a clock leaf, that every synthesized cell
lies within 50 um of a complete cluster, and that the spares take 2 to 4%
of the cell area. It writes the map that goes into the hand-off, a row
per cluster with its position, its cells by kind, how many of each are
still free, and how many synthesized cells it alone reaches. ``make
spare-check`` runs it on every level, and ``make spare-check-test`` shows
it refusing the lane's layout with the cluster removed that alone reaches
the most cells.

With ``--rule 1.5`` the map also measures the repeaters: every cluster
must hold its free repeater, every site two, and every point of every
strip's centre line must lie within 30 um of a site with two free
repeaters. It prints the sites along each line and the largest gap
between them, the share counts the sites, and the map gains the columns
``site``, ``rep`` and ``rep_free``. ``make
spare-check-r15-test`` plans release 1.5's rule on the top's start of
release 1.3, writes the start's DEF with the planned cells placed and tied
(``--placed-def``, without routing), and shows the check passing it and
refusing it once without the repeaters of the middle site of the west
strip and once without the repeater of cluster 0.
