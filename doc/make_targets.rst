Sabzevar-LPM make targets
=========================

Every step of the flow, and every check that the project runs beside the
sign-off command, is a target of the top-level Makefile. All output goes
to ``build/``, which may be a link to a folder elsewhere and is never
committed. ``NORTH=1`` selects the north revision wherever a target builds
or reads one revision, and its folders are ``build/LEVEL-north``.

Building and judging
--------------------

``make ci``
  The test command, which continuous integration runs: design, testbench,
  coverage and mutant checks of every level, lock, design and bench checks
  of the patched tops of releases 1.1 to 1.5 and of every 1.3 and 1.5 level, the
  lane's flow through placement with its floorplan and scan check and
  equivalence with the RTL, early sign-off of every level, the return
  buffer's proof, the layer comparison's test, and the test of the clock
  gates' test-enable rewrite on the leaf's gated synthesis.

``make synth``
  Synthesis of the three levels into ``build/LEVEL/synth.v``, and of the
  patched tops and the clock-gating tries' levels beside them.

``make place``, ``make gds``
  Layout of every level to placement, or to GDS and the partitions' views.
  ``NORTH=1`` builds the north revision into ``build/LEVEL-north``.

``make floorplan-check``
  Utilization, channels, pin sides and edges, macro order and orientation,
  chains, layers and SLVT share of each level's final DEF. With
  ``NORTH=1`` it also checks against the base revision's DEF.

``make signoff``
  Both revisions from a clean checkout to GDS with every release, the
  sign-off command on each level (partitions first) and on each later
  release's layouts, the floorplan checks, the project's own checks of
  every release, the spare rules and release 1.4's swapped-tap equivalence
  test. ``NORTH=1`` or ``NORTH=0`` runs one revision. ``RELEASES="1.3
  1.4"`` (any of 1.0 to 1.5) judges only the releases named, after building
  every layout that they start from. ``SIGNOFF_FLAGS=--release`` applies
  the release bars.

``make own-checks``
  Scan shift, four-state reset, flat timing and clock slew on the routed
  layouts. ``NORTH=1`` selects the north revision, and ``ECO=1``,
  ``R12=1``, ``R13=1``, ``ECO2=1`` and ``R15=1`` select releases 1.1 to
  1.5.

``make handoff``
  Views, netlists, parasitics, constraints and report summaries of both
  revisions of every release, or of those that ``RELEASES`` names, in
  ``build/handoff/RELEASE/REVISION``, with the spare maps from release 1.3
  on. A revision whose runs fail only on rows of the pending list is
  delivered marked NOT SIGNED OFF, as the hand-off document describes, and
  any other failure stops it. ``make handoff-release HANDOFF_RELEASE=1.2``
  delivers one release. ``make handoff-pending-test`` shows the check
  passing a pending run and refusing three altered copies of it.

``make equivalence-LEVEL``
  Equivalence of a level's netlist with its RTL. ``EQ_NETLIST_LEVEL`` names
  a routed one.

``make formal``
  Proof that a return buffer never overflows, at depths 8, 14 and 24.

``python3 model/generate_cases.py``
  Rebuilds the testbench's route cases in ``tests/cases/``.

Later releases
--------------

``make eco``
  Release 1.1's ECO on the routed top of both revisions, into
  ``build/sabzevar_lpm_eco1`` and ``build/sabzevar_lpm_eco1-north``.

``make r12``, ``make r12-equivalence``
  Release 1.2's top of a revision, and its routed netlist's equivalence
  with the patched RTL.

``make r13``, ``make spare-check``
  Release 1.3's layouts of every level with spare cells, and the reach,
  area and tie rules of each. ``make spare-check-test`` shows the check
  refusing a layout with a cluster removed and one with an open spare pin.

``make eco2``, ``make spare-map-eco2``
  Release 1.4's metal-only change on the 1.3 top of both revisions, and the
  map of the spares it used.

``make r15``, ``make r15-equivalence``, ``make spare-check-r15``
  Release 1.5's layouts of every level of both revisions, the routed
  netlists' equivalence with the RTL (the top with release 1.4's patched
  RTL), and the spare map of every 1.5 level by the 1.5 rule. ``make
  spare-check-r15-test`` shows the check refusing a plan with one strip
  site's repeaters or one cluster's repeater removed. ``make r15-images``
  draws the routed levels with their spares marked.

``make r15-gds-lpm_leaf R15_LEAF_GATES=all``, ``make signoff-lpm_leaf_r15_gates R15_LEAF_GATES=all``
  Release 1.5's tries of the leaf with clock gates from synthesis, which
  are not release 1.5's layouts: ``all`` gates every register enable,
  ``idle`` all but the return buffers' every-cycle registers, and
  ``R15_LEAF_TREE=wide`` adds wider sink clusters to the tree. Each try has
  its own synthesis level and layout folders, and lays out the leaf alone
  (``NORTH=1`` for the north revision). ``make r15-gates-equivalence``
  proves a try's routed netlist against the RTL, ``make
  cell-classes-gates`` counts the tries' cells, and ``make
  gate-test-enable-test`` shows the gates' test-enable rewrite refusing a
  gate whose test enable is on ``rst``.

``make layer-changes``, ``make eco2-tap-swap-test``
  Release 1.4's wires and vias changed on each layer against release
  1.3's DEF, and the routed netlist's equivalence with the patched RTL
  beside its refusal of a copy with two lanes' write-data taps swapped
  (``NORTH=1`` for the north revision). ``make layer-changes-test`` shows
  the comparison reading a known change and refusing two broken DEFs.

Measurements
------------

``make clock-error CLOCK_LAYOUT=L``, ``make clock-stages ... CLOCK_TREE_GROUP=G``
  The clock tree estimate's error at every sink of layout ``L`` (a top or
  a partition, for example ``sabzevar_lpm_r12`` or ``lpm_lane_r13``) by
  group, and stage by stage above group ``G``. ``make clock-stages-test``
  shows the stage script refusing altered trees.

``make hold-paths CLOCK_LAYOUT=L``
  The hold cells of layout ``L`` by the launch and capture of the paths
  that they serve, with each end's need and the terms of its check.
  ``make hold-paths-test`` shows the script refusing three bad inputs.

``make power-groups POWER_LAYOUT=L``, ``make recovery-candidates POWER_LAYOUT=L``
  A partition's sign-off power by cell group, the SRAMs' clock pins and
  the per-macro estimate apart, and the cells with setup slack to spare by
  threshold voltage and drive. ``make power-groups-test`` shows the split
  refusing a cut table.

``make cell-classes``
  Cells of every level's final DEF by class, spares among them, for
  releases 1.0 to 1.5. ``make cell-classes-test`` shows it refusing an
  unclassified cell.

``make coupling-share``
  Coupling share of the top's clock leaves and partition inputs from
  sign-off's parasitics. ``make coupling-share-test`` shows it refusing a
  cut SPEF.

``make view-corners``
  Every partition and hand-off timing view: each delay arc faster at fast
  than at typical, and there than at slow. ``make view-corners-test``
  shows it refusing the slow view written as the fast one.

North revision and integration
------------------------------

``make north-pin-map``
  The north pin map document from both revisions' final DEFs. It fails if
  a pin moved.

``make bump-sources``
  The top's supply feed points at the chip's bumps, for sign-off.

``make north-faults``
  The north revision's floorplan checks and the pin map, each seen failing
  on an altered DEF.
