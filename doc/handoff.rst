Sabzevar-LPM hand-off
=====================

Chip integration receives Sabzevar-LPM as one hardened cell, ``sabzevar_lpm``,
with its partitions ``lpm_lane`` (placed four times) and ``lpm_leaf`` inside
it. It comes in two outline revisions built from the same synthesized
netlist: the base revision, and the north revision, whose die gives up a
strip along the north edge. The integration notes say how to place either
one. This document lists the files that go with each revision and the run
behind every file.

Five releases are delivered side by side. Release 1.0 is the block as first
signed off. Release 1.1 adds the MISS_NEXT_HOP register (see the interface
document) as an engineering change order on release 1.0's routed top, so
its top is the ECO's layout and its partitions are release 1.0's own,
unchanged files. Release 1.2 has release 1.1's function in a new layout of
the top, with fewer hold and repeater cells and a new clock tree, on the
same partitions, outline and pins. Release 1.3 gives every level spare
cells in its base layers, and release 1.4 adds LANE_DISABLE to release
1.3's top by a change in the metal layers alone, on release 1.3's
partitions. Release 1.5 lays out every level anew, with release 1.4's
function. None of them changes anything at the pins.

``make handoff`` writes each release into ``build/handoff/RELEASE/REV``
(1.0 to 1.5), for both revisions; ``RELEASES`` limits it to the releases
named, as it does ``make signoff``. A revision that one of the checks
below stops is not delivered, the releases after it still are, and the
command fails at its end. It starts no layout stage. Each level of each
revision needs a whole sign-off run that ends PASS, in
``build/signoff/RUN-REVISION`` (``lpm_lane-base`` to
``sabzevar_lpm-north``, for release 1.1's top ``sabzevar_lpm_eco1-base``
and ``sabzevar_lpm_eco1-north``, and for release 1.2's top
``sabzevar_lpm_r12-base`` and ``sabzevar_lpm_r12-north``, all made by
``make signoff``), and every file is taken from the layout that this run
judged. The one exception is a run whose failed items are all on the
pending list, which is delivered marked NOT SIGNED OFF (see below). The
target stops with ``HANDOFF FAIL`` and the reason when

- a run is missing, or ends other than PASS with a failed item that the
  pending list does not name,
- a file that a run read (layout, partition view, constraints, RTL) has
  changed since,
- the top's routed database no longer gives the DEF that its run judged, or
- a shipped file differs from the one that its run judged.

Release 1.3 takes its files from the runs ``lpm_lane_r13-REV``,
``lpm_leaf_r13-REV`` and ``sabzevar_lpm_r13-REV`` and release 1.4 its top's
from ``sabzevar_lpm_eco2-REV`` with release 1.3's partitions, under the
modules' own names, and both add ``spares/``: ``LEVEL.csv``, the map of a
level's spare clusters (position, cells by kind, cells still free), and
``spares.sdc``, which marks every spare and its tie nets dont_touch. In
release 1.4 the top's map shows which spares the change used. The north
pin maps are made again from each release's tops (``make
north-pin-map-r13``, ``north-pin-map-eco2`` and ``north-pin-map-r15``)
and must equal release 1.0's. Release 1.5 takes its files from the runs
``lpm_lane_r15-REV``, ``lpm_leaf_r15-REV`` and ``sabzevar_lpm_r15-REV``,
with the spare maps of the 1.5 rule.

Runs made before the revisions were named, in ``build/signoff/LEVEL``
without a suffix, are never read.

Deliveries not signed off
-------------------------

The specification lets the hand-off go on from the best routed database
when a target is still missed after three well-founded attempts and stays
on the pending list (``signoff/pending``) with its best figure and cause.
Such a revision is delivered, but it is not signed off, and the hand-off
says so in its manifest and in the level's summary.

We accept a run that does not end PASS only when every item that failed
in its ``report.json`` is covered by a row of the pending list. A row
``NAME:CHECK:ITEM`` covers an item when ``NAME`` is the run's name or the
name of its configuration file (which covers both revisions), ``CHECK`` is
the item's check and ``ITEM`` is the item's name. A row without ``ITEM``
covers the whole check, and only such a row covers a check that failed
without naming an item. A record run ends OPEN on a pending item and a run
under the release bars ends FAIL on the same item, and both are accepted
alike. A run with any other failed item, a run that left checks out, or
one that ends PARTIAL still stops the hand-off, and its inputs and files
are checked as for a PASS run. The manifest is refused if the pending row
has changed since the runs were checked.

The revision's ``MANIFEST.txt`` then names the run, its verdict and each
pending row with the item's figure and the row's reason, in the header
above the file list. The level's summary in ``reports/`` opens with the
same, and ``make handoff`` ends the revision with ``NOT SIGNED OFF`` and
the rows instead of ``from PASS runs of every level``.

Release 1.4's north revision is such a delivery. Its top's run
``sabzevar_lpm_eco2-north`` misses only the setup goal of the functional
mode at SS, with +19.3 ps against +53.4 ps in run eco2-2 (the run record
"Release 1.4: LANE_DISABLE in the metal layers", section Sign-off) and
again in the release run release-1.4-a. Its partitions' runs and the whole
base revision are PASS. ``make handoff RELEASES=1.4`` wrote this header into
``build/handoff/1.4/north/MANIFEST.txt`` (the reason is cut short here)::

  # NOT SIGNED OFF: sign-off run sabzevar_lpm_eco2-north ends OPEN on items of the pending list (signoff/pending)
  #   sabzevar_lpm_eco2-north:goals:setup_slack_func_SS_ns: 0.019313 (at least 0.0534); +19.3 ps against +53.4 ...

Release 1.5 is delivered not signed off in both revisions. Every one of
its six runs ends OPEN on its power goal, which the pending list holds for
each level (the run record "Release 1.5: a new spin of every level",
section Verdicts and targets). The top's runs are also open on their
levels check, because the partitions' runs are OPEN. Such an item is
accepted only when the block's run that it names passes the same rule on
its own rows. ``make handoff RELEASES=1.5`` wrote the header of the north
revision as::

  # NOT SIGNED OFF: sign-off run sabzevar_lpm_r15-north ends OPEN on items of the pending list (signoff/pending)
  #   lpm_lane_r15-north (the block's own rows): build/signoff/lpm_lane_r15-north/report.json says OPEN; ...
  #   lpm_leaf_r15-north (the block's own rows): build/signoff/lpm_leaf_r15-north/report.json says OPEN; ...
  #   sabzevar_lpm_r15:goals:power_mw: 276.65 (at most 269.4); 276.91 mW base and 276.65 north ...

``make handoff-block-test`` shows the block rule on copies of release
1.5's base runs: the copies as they are pass, and a lane run with a
failed check that the list does not hold stops the top.

``make handoff-pending-test`` shows the check on copies of release 1.4's
north run's ``report.json`` and of the pending list, without a layout session. The run
as it is and as the release bars report it are delivered and marked, while
an added failed item, a failed check without items, and a pending list
without the row each stop it.

Files
-----

Every release and revision folder holds the same files. In release 1.1 the
top's files (GDS, abstract, timing views, netlist, parasitics and summary)
come from the run ``sabzevar_lpm_eco1-REV`` and keep the module's name
``sabzevar_lpm``, and the north pin map is made again from the ECO's
layouts (``make north-pin-map-eco1``), which fails unless it equals
release 1.0's. Release 1.2 is alike, with the run ``sabzevar_lpm_r12-REV``
and ``make north-pin-map-r12``. ``REV`` is ``base`` or
``north``, ``LEVEL`` is each of the three levels, ``MODE`` is ``func`` or
``shift``, and ``CORNER`` is one of the corners below.

=============================== ============================ ================================ ====================
File                            Contents                     Made by                          Run
=============================== ============================ ================================ ====================
``gds/sabzevar_lpm.gds``        Top with the partitions      ``make gds`` (``flow/gds.py``)   ``sabzevar_lpm-REV``
                                merged in
``gds/lpm_lane.gds``            Lane partition alone         ``make gds``                     ``lpm_lane-REV``
``gds/lpm_leaf.gds``            Leaf partition alone         ``make gds``                     ``lpm_leaf-REV``
``lef/sabzevar_lpm.lef``        Abstract of the top          ``make handoff``                 ``sabzevar_lpm-REV``
                                                             (``flow/handoff_views.tcl``)
``lef/lpm_lane.lef``            Abstract of the lane         ``make views``                   ``sabzevar_lpm-REV``
                                                             (``flow/views.tcl``)
``lef/lpm_leaf.lef``            Abstract of the leaf         ``make views``                   ``sabzevar_lpm-REV``
                                                             (``flow/views.tcl``)
``lib/sabzevar_lpm_CORNER.lib`` Timing view of the top at    ``make handoff``                 ``sabzevar_lpm-REV``
                                one corner                   (``flow/handoff_views.tcl``)
``lib/lpm_lane_CORNER.lib``     Timing view of the lane at   ``make views``                   ``sabzevar_lpm-REV``
                                one corner                   (``flow/views.tcl``)
``lib/lpm_leaf_CORNER.lib``     Timing view of the leaf at   ``make views``                   ``sabzevar_lpm-REV``
                                one corner                   (``flow/views.tcl``)
``netlist/LEVEL.v``             Final netlist, without taps  the sign-off run, from the DEF   ``LEVEL-REV``
                                and fillers                  it judged (``layout/final.v``)
``spef/LEVEL_CORNER.spef``      Extracted parasitics at one  the sign-off run                 ``LEVEL-REV``
                                corner                       (``parasitics/CORNER.spef``)
``sdc/LEVEL.MODE.sdc``          Constraints of one mode      copied from ``constraints/``     ``LEVEL-REV``
``reports/LEVEL.txt``           Timing and IR summary of the ``make handoff``                 ``LEVEL-REV``
                                run                          (``scripts/handoff_reports.py``)
``north_pin_map.rst``           Pins of both revisions side  ``make north-pin-map``           both revisions' DEF
                                by side (north folder only)
``MANIFEST.txt``                Every file with its sha256,  ``make handoff``                 all three
                                run and source
=============================== ============================ ================================ ====================

The partitions' abstracts and timing views are inputs of the top's run,
which records their sums, so that run is the one that judged them. The
partitions' own runs judged their GDS, netlists and parasitics.

The corners are the kit's:

=========== ====== ======= ============
Liberty     SPEF   Supply  Temperature
=========== ====== ======= ============
``slow``    ``SS`` 0.63 V  100 C
``typical`` ``TT`` 0.70 V  25 C
``fast``    ``FF`` 0.77 V  0 C
=========== ====== ======= ============

What the files hold
-------------------

GDS
  The top's GDS holds the partitions' GDS and the kit's cell layouts. The
  kit has no layout for its SRAMs, so the ``fakeram_256x128`` and
  ``fakeram7_256x34`` cells (48 instances in the top) are empty in every
  GDS, and the memory layouts must be put in at the chip level.

Abstracts
  The top's abstract has its signal pins on M4 (west and east edges) and M5
  (north edge) and its supply pins ``VDD`` and ``VSS`` on the M9 straps. It
  obstructs every layer from M1 to M9 over the whole die, except the NoC's
  bands on M7, which stay free for the chip's router. The view script reads
  the bands from the obstructions that the top's floorplan placed, so the
  abstract follows the floorplan.

Timing views
  Each corner is written in a session of its own from the routed database,
  with propagated clocks and extracted parasitics. With several corners
  loaded, every view would get the slow corner's clock-to-output times,
  which hide hold misses at the level above. The views are written from the
  functional constraints without their ``set_driving_cell`` lines, because
  a view would otherwise count the driving cell into every arc. The
  partitions' constraints leave those lines out when ``LPM_VIEWS`` is set,
  and the top's view session skips them while it reads its constraints.
  The arcs include the block's own clock tree.

Netlists and parasitics
  The top's netlist instantiates ``lpm_lane`` four times (``u_lane0`` to
  ``u_lane3``) and ``lpm_leaf`` once (``u_leaf``), and the three netlists
  together give the whole design. The top's SPEF covers the top's own nets,
  and a partition's SPEF is read once for each of its instances with
  ``read_spef -path``. One set of extraction rules serves every corner, so
  the three SPEF files of a level are identical, as their sums in the
  manifest show.

Constraints
  The constraints source the sign-off command's SDC helper for
  ``at_mean_arrival``, which counts every port budget from the mean clock
  arrival at the level's port registers, through one reference register.
  A tool without the helper can set the same budgets with that register as
  ``-reference_pin``. Each summary names it, with its arrival.

Summaries
  Each ``reports/LEVEL.txt`` gives, from the level's run, the setup and hold
  slack with the worst path of each mode and corner, the port budgets with
  the worst slack through each group of ports, the clock latency and skew at
  the port registers, and the static IR drop of each rail with its worst
  point and the shapes that fed it. ``scripts/handoff_reports.py`` fails
  when ``report.json`` lacks one of these sections, or the run lacks the
  timing or IR files that it reads.

Estimates
---------

Two kinds of figure rest on views that are not characterized, so they are
estimates in both revisions.

Timing through the SRAMs
  ``fakeram_256x128`` and ``fakeram7_256x34`` have a typical timing view
  only. Every corner uses it, with the delays derated by 10% and the setup
  and hold times lengthened by 10%, as the constraints document gives. Every
  slack of a path that starts or ends at an SRAM pin is therefore an
  estimate. In the lane these are the paths of the DPT and level macros,
  and in the leaf those of the banks. So are the arcs of the lane's timing views that
  end at SRAM pins (its ``in_*``, ``upd_*`` and ``rst`` inputs), and the
  top's paths through those arcs. The sign-off runs mark these paths, and
  the summaries repeat their note.

Power and IR drop
  Each SRAM counts with the specification's power figure (2.5 mW for a
  ``fakeram_256x128`` and 1.0 mW for a ``fakeram7_256x34``), on top of what
  its view states. Every power figure and every static IR drop is therefore
  an estimate, at every level.

Sign-off figures
----------------

These are the main figures of the runs behind the hand-off, each from the run
that its row names, in functional mode: setup slack at SS, hold slack at FF,
the worse rail's static IR drop against its limit, and the power on the
workload at TT. A figure marked (e) is an estimate as above. The figures
are those of the clean-checkout run (``runs/signoff-clean.rst``), which the
release runs of 1.0 and 1.1 repeated.

====================== ======= ======== ======== ============= =========
Run                    Verdict Setup SS Hold FF  IR drop (e)   Power (e)
====================== ======= ======== ======== ============= =========
``lpm_lane-base``      PASS    +62.8 ps +8.2 ps  0.27% of 0.3% 53.9 mW
``lpm_leaf-base``      PASS    +35.7 ps +3.9 ps  0.16% of 0.3% 55.9 mW
``sabzevar_lpm-base``  PASS    +16.0 ps +3.6 ps  2.27% of 2.7% 277.1 mW
``lpm_lane-north``     PASS    +57.1 ps +6.2 ps  0.23% of 0.3% 53.9 mW
``lpm_leaf-north``     PASS    +36.2 ps +7.6 ps  0.15% of 0.3% 55.9 mW
``sabzevar_lpm-north`` PASS    +37.7 ps +10.0 ps 2.16% of 2.7% 276.8 mW
====================== ======= ======== ======== ============= =========

Release 1.1 takes the partitions' rows above, and its top's runs gave
these (``runs/eco1.rst``), which the release run of 1.1
(``runs/release-1.1.rst``) repeated:

============================= ======= ======== ======== ============= =========
Run                           Verdict Setup SS Hold FF  IR drop (e)   Power (e)
============================= ======= ======== ======== ============= =========
``sabzevar_lpm_eco1-base``    PASS    +16.0 ps +5.3 ps  2.27% of 2.7% 277.1 mW
``sabzevar_lpm_eco1-north``   PASS    +37.3 ps +8.9 ps  2.16% of 2.7% 276.8 mW
============================= ======= ======== ======== ============= =========

Release 1.2 takes the partitions' rows above too, and its top's runs gave
these (``runs/release-1.2.rst``), which the release run of 1.2 at commit
5c65708 (release-1.2-b) repeated for all three releases of both
revisions:

============================= ======= ======== ======== ============= =========
Run                           Verdict Setup SS Hold FF  IR drop (e)   Power (e)
============================= ======= ======== ======== ============= =========
``sabzevar_lpm_r12-base``     PASS    +40.7 ps +5.4 ps  2.27% of 2.7% 277.0 mW
``sabzevar_lpm_r12-north``    PASS    +59.7 ps +6.2 ps  2.16% of 2.7% 276.6 mW
============================= ======= ======== ======== ============= =========

The worst setup paths of both partitions end at output ports and pass no
SRAM. The lane's worst path that does, from ``rst`` to the chip enable of a
DPT macro, has +68.4 ps at SS (e) in ``lpm_lane-base``.
