# Sabzevar-LPM: synthesis, layout and sign-off of the lane, the leaf and the top

BUILD ?= build
THREADS ?= 4
SIGNOFF ?= signoff

include tools/tools.mk
include flow/flow.mk
include eco/eco1.mk
include flow/r12.mk
include flow/r13.mk
include flow/r15.mk
include eco/eco2.mk
include scripts/checks.mk
include scripts/clock.mk
include scripts/coupling.mk
include scripts/cells.mk
include scripts/spares.mk
include scripts/power.mk
include tools/mutants.mk
include scripts/handoff.mk
include flow/handoff.mk

LEVELS := lpm_lane lpm_leaf sabzevar_lpm

.PHONY: all check early signoff $(addprefix early-,$(LEVELS)) $(addprefix signoff-,$(LEVELS))

.DEFAULT_GOAL := all

all: synth place

# Design and testbench checks of every level, as CI runs them
check:
	$(SIGNOFF) run signoff/sabzevar_lpm.toml --only lock,design,bench --out $(BUILD)/signoff_check/sabzevar_lpm
	$(SIGNOFF) run signoff/lpm_lane.toml --only lock,design --out $(BUILD)/signoff_check/lpm_lane
	$(SIGNOFF) run signoff/lpm_leaf.toml --only lock,design --out $(BUILD)/signoff_check/lpm_leaf

# Constraints of each level on its synthesized netlist
$(foreach level,$(LEVELS),$(eval early-$(level): $(BUILD)/$(level)/synth.v ; \
  $(SIGNOFF) run signoff/$(level).toml --early $$< --out $(BUILD)/signoff_early/$(level)))

early: $(addprefix early-,$(LEVELS))

# Whole sign-off, one level at a time: the partitions first, since the top
# is timed through their views and its levels check reads their runs. A
# failing level does not stop the others; make signoff fails at the end.
# NORTH=1 selects the north revision: its layouts in the levels' -north
# folders and the sign-off configuration's variant north.
REVISION := $(if $(filter 1,$(NORTH)),north,base)
SIGNOFF_VARS := -D variant=$(REVISION) -D suffix=$(FLOW_SUFFIX)
SIGNOFF_FLAGS ?= --record

$(foreach level,$(LEVELS),$(eval signoff-$(level): $(call flow_dir,$(level))/final.def $(call flow_dir,$(level))/final.gds ; \
  $(SIGNOFF) run signoff/$(level).toml $(SIGNOFF_VARS) $(SIGNOFF_FLAGS)))

# The top is fed at the chip's power bumps, whose points on the M9 straps
# are written from the top's final DEF of each revision
BUMP_SOURCES := signoff/sabzevar_lpm.bumps-$(REVISION).toml

$(BUMP_SOURCES): $(call flow_dir,sabzevar_lpm)/final.def scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $< --revision $(REVISION) --out $@

.PHONY: bump-sources
bump-sources: $(BUMP_SOURCES)

signoff-sabzevar_lpm: $(BUMP_SOURCES)

# Release 1.1: the ECO's top on release 1.0's partitions, judged with the
# patched RTL and its synthesis
.PHONY: signoff-sabzevar_lpm_eco1
signoff-sabzevar_lpm_eco1: $(ECO1_DIR)/final.def $(ECO1_DIR)/final.gds $(BUMP_SOURCES) \
    $(BUILD)/sabzevar_lpm_eco1/synth.v $(ECO1_TREE)/.patched
	$(SIGNOFF) run signoff/sabzevar_lpm_eco1.toml $(SIGNOFF_VARS) $(SIGNOFF_FLAGS)

# Release 1.2: the new layout of the top on release 1.0's partitions,
# judged with the patched RTL and its synthesis
.PHONY: signoff-sabzevar_lpm_r12
signoff-sabzevar_lpm_r12: $(R12_DIR)/final.def $(R12_DIR)/final.gds $(BUMP_SOURCES) \
    $(BUILD)/sabzevar_lpm_eco1/synth.v $(ECO1_TREE)/.patched $(ECO1_DIR)/final.def
	$(SIGNOFF) run signoff/sabzevar_lpm_r12.toml $(SIGNOFF_VARS) $(SIGNOFF_FLAGS)

# Release 1.3: every level's routed layout with spare cells, the top on
# the 1.3 partitions, judged against the RTL and synthesis of the release
# that it starts from
R13_SIGNOFF_LEVELS := lpm_lane_r13 lpm_leaf_r13 sabzevar_lpm_r13
$(foreach level,lpm_lane lpm_leaf,$(eval signoff-$(level)_r13: $(call r13_dir,$(level))/final.def $(call r13_dir,$(level))/final.gds ; \
  $(SIGNOFF) run signoff/$(level)_r13.toml $(SIGNOFF_VARS) $(SIGNOFF_FLAGS)))

.PHONY: $(addprefix signoff-,$(R13_SIGNOFF_LEVELS))
signoff-sabzevar_lpm_r13: $(call r13_dir,sabzevar_lpm)/final.def $(call r13_dir,sabzevar_lpm)/final.gds $(BUMP_SOURCES) \
    $(BUILD)/sabzevar_lpm_eco1/synth.v $(ECO1_TREE)/.patched $(R12_DIR)/final.def
	$(SIGNOFF) run signoff/sabzevar_lpm_r13.toml $(SIGNOFF_VARS) $(SIGNOFF_FLAGS)

# Release 1.4: LANE_DISABLE made with spare cells on release 1.3's routed
# top, judged with the patched RTL and its synthesis, on the 1.3 partitions
.PHONY: signoff-sabzevar_lpm_eco2
signoff-sabzevar_lpm_eco2: $(ECO2_DIR)/final.def $(ECO2_DIR)/final.gds $(BUMP_SOURCES) \
    $(BUILD)/sabzevar_lpm_eco2/synth.v $(ECO2_TREE)/.patched $(call r13_dir,sabzevar_lpm)/final.def
	$(SIGNOFF) run signoff/sabzevar_lpm_eco2.toml $(SIGNOFF_VARS) $(SIGNOFF_FLAGS)

# Release 1.5: every level laid out anew, the partitions from release 1.0's
# RTL and the top from release 1.4's patched RTL on the 1.5 partitions,
# judged against release 1.3's pins and outlines and release 1.4's top
R15_SIGNOFF_LEVELS := lpm_lane_r15 lpm_leaf_r15 sabzevar_lpm_r15
$(foreach level,lpm_lane lpm_leaf,$(eval signoff-$(level)_r15: $(call r15_dir,$(level))/final.def $(call r15_dir,$(level))/final.gds \
  $(call r13_dir,$(level))/final.def ; $(SIGNOFF) run signoff/$(level)_r15.toml $(SIGNOFF_VARS) $(SIGNOFF_FLAGS)))

# A try of the leaf with clock gates from synthesis (R15_LEAF_GATES=all or
# idle, flow/r15.mk), judged as release 1.5's leaf
.PHONY: signoff-lpm_leaf_r15_gates
signoff-lpm_leaf_r15_gates: $(call r15_dir,lpm_leaf)/final.def $(call r15_dir,lpm_leaf)/final.gds $(call r13_dir,lpm_leaf)/final.def
	@test -n "$(R15_LEAF_GATES)" || { echo "signoff-lpm_leaf_r15_gates: set R15_LEAF_GATES to all or idle"; exit 1; }
	$(SIGNOFF) run signoff/lpm_leaf_r15_gates.toml $(SIGNOFF_VARS) -D gates=$(R15_LEAF_GATES) -D tree=$(r15_leaf_tree) $(SIGNOFF_FLAGS)

.PHONY: $(addprefix signoff-,$(R15_SIGNOFF_LEVELS))
signoff-sabzevar_lpm_r15: $(R15_TOP_DIR)/final.def $(R15_TOP_DIR)/final.gds $(BUMP_SOURCES) \
    $(BUILD)/sabzevar_lpm_eco2/synth.v $(ECO2_TREE)/.patched $(ECO2_DIR)/final.def
	$(SIGNOFF) run signoff/sabzevar_lpm_r15.toml $(SIGNOFF_VARS) $(SIGNOFF_FLAGS)

# One revision: the layouts first, two stages side by side, then the
# sign-off of each level of each release that RELEASES names, and that
# release's own checks. Each release builds on the layouts of those before
# it (the ECO on the routed top, release 1.2's top, release 1.3's spares and
# release 1.4's change through them), so those are built whether or not
# they are judged. Release 1.0 adds the floorplan checks, release 1.3 the
# spare rules and release 1.4 the map of the spares that it used.
RELEASES ?= 1.0 1.1 1.2 1.3 1.4 1.5
ALL_RELEASES := 1.0 1.1 1.2 1.3 1.4 1.5
ifneq ($(filter-out $(ALL_RELEASES),$(RELEASES)),)
$(error RELEASES names $(filter-out $(ALL_RELEASES),$(RELEASES)); known: $(ALL_RELEASES))
endif
release_list := $(filter $(RELEASES),$(ALL_RELEASES))
# Layout builds up to the last release named
release_upto_1.0 := 1.0
release_upto_1.1 := $(release_upto_1.0) 1.1
release_upto_1.2 := $(release_upto_1.1) 1.2
release_upto_1.3 := $(release_upto_1.2) 1.3
release_upto_1.4 := $(release_upto_1.3) 1.4
release_upto_1.5 := $(release_upto_1.4) 1.5
release_build_1.0 := $(MAKE) -j2 gds views
release_build_1.1 := $(MAKE) eco-gds
release_build_1.2 := $(MAKE) r12-gds
release_build_1.3 := $(MAKE) -j2 r13-gds
release_build_1.4 := $(MAKE) eco2-gds
release_build_1.5 := $(MAKE) -j2 r15-gds-lpm_lane r15-gds-lpm_leaf && $(MAKE) r15-gds-sabzevar_lpm
release_levels_1.0 := $(LEVELS)
release_levels_1.1 := sabzevar_lpm_eco1
release_levels_1.2 := sabzevar_lpm_r12
release_levels_1.3 := $(R13_SIGNOFF_LEVELS)
release_levels_1.4 := sabzevar_lpm_eco2
release_levels_1.5 := $(R15_SIGNOFF_LEVELS)
release_checks_1.0 := floorplan-check;own-checks
release_checks_1.1 := own-checks ECO=1
release_checks_1.2 := own-checks R12=1
release_checks_1.3 := own-checks R13=1;spare-check
release_checks_1.4 := own-checks ECO2=1;spare-map-eco2;eco2-tap-swap-test
release_checks_1.5 := own-checks R15=1;spare-check-r15

.PHONY: signoff-revision
signoff-revision:
	$(foreach release,$(release_upto_$(lastword $(release_list))),$(release_build_$(release)) &&) true
	status=0; \
	for level in $(foreach release,$(release_list),$(release_levels_$(release))); do $(MAKE) signoff-$$level || status=1; done; \
	$(foreach release,$(release_list),$(foreach check,$(subst ;, ,$(subst $(space),:,$(release_checks_$(release)))),$(MAKE) $(subst :, ,$(check)) || status=1;)) \
	exit $$status

# Both revisions, base first, or the one that NORTH names on the command line
SIGNOFF_REVISIONS := $(if $(filter command line,$(origin NORTH)),$(NORTH),0 1)

signoff:
	status=0; \
	for north in $(SIGNOFF_REVISIONS); do $(MAKE) signoff-revision NORTH=$$north || status=1; done; \
	exit $$status

# Continuous integration: the design, testbench, mutant and coverage checks
# of every level, the lock, design and bench checks of the patched top in the configurations of releases 1.1 to 1.5 (and the lock and design checks of the leaf's clock-gating tries), the test of the gates' test-enable rewrite, the lane's flow through placement with its
# floorplan check and the equivalence of its stitched netlist, and the early
# constraint checks of every level on its placed design, the top with the
# partitions' placed views
CI_JOBS ?= 8
CI_OUT := $(BUILD)/ci

.PHONY: ci ci-function ci-lane ci-early

ci: ci-function ci-lane ci-early formal layer-changes-test gate-test-enable-test

ci-function: eco-tree
	$(SIGNOFF) run signoff/sabzevar_lpm.toml -j $(CI_JOBS) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/sabzevar_lpm
	$(SIGNOFF) run signoff/sabzevar_lpm_eco1.toml -j $(CI_JOBS) --only lock,design,bench --out $(CI_OUT)/sabzevar_lpm_eco1
	$(SIGNOFF) run signoff/sabzevar_lpm_r12.toml -j $(CI_JOBS) --only lock,design,bench --out $(CI_OUT)/sabzevar_lpm_r12
	$(SIGNOFF) run signoff/sabzevar_lpm_r13.toml -j $(CI_JOBS) --only lock,design,bench --out $(CI_OUT)/sabzevar_lpm_r13
	$(SIGNOFF) run signoff/lpm_lane_r13.toml -j $(CI_JOBS) --only lock,design --out $(CI_OUT)/lpm_lane_r13
	$(SIGNOFF) run signoff/lpm_leaf_r13.toml -j $(CI_JOBS) --only lock,design --out $(CI_OUT)/lpm_leaf_r13
	$(SIGNOFF) run signoff/sabzevar_lpm_eco2.toml -j $(CI_JOBS) --only lock,design,bench --out $(CI_OUT)/sabzevar_lpm_eco2
	$(SIGNOFF) run signoff/sabzevar_lpm_r15.toml -j $(CI_JOBS) --only lock,design,bench --out $(CI_OUT)/sabzevar_lpm_r15
	$(SIGNOFF) run signoff/lpm_lane_r15.toml -j $(CI_JOBS) --only lock,design --out $(CI_OUT)/lpm_lane_r15
	$(SIGNOFF) run signoff/lpm_leaf_r15.toml -j $(CI_JOBS) --only lock,design --out $(CI_OUT)/lpm_leaf_r15
	$(SIGNOFF) run signoff/lpm_leaf_r15_gates.toml -j $(CI_JOBS) --only lock,design --out $(CI_OUT)/lpm_leaf_r15_gates
	$(SIGNOFF) run signoff/lpm_lane.toml -j $(CI_JOBS) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/lpm_lane
	$(SIGNOFF) run signoff/lpm_leaf.toml -j $(CI_JOBS) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/lpm_leaf

ci-lane: place-lpm_lane
	$(MAKE) floorplan-check-lpm_lane FLOORPLAN_STAGE=detail_place
	$(MAKE) equivalence-lpm_lane EQ_NETLIST_lpm_lane=$(BUILD)/lpm_lane/scan_stitch.v

ci-early: place-lpm_lane place-lpm_leaf place-sabzevar_lpm
	$(SIGNOFF) run signoff/lpm_lane.toml --early $(BUILD)/lpm_lane/detail_place.def --out $(CI_OUT)/early/lpm_lane
	$(SIGNOFF) run signoff/lpm_leaf.toml --early $(BUILD)/lpm_leaf/detail_place.def --out $(CI_OUT)/early/lpm_leaf
	$(SIGNOFF) run signoff/sabzevar_lpm.toml --early $(BUILD)/sabzevar_lpm/detail_place.def --out $(CI_OUT)/early/sabzevar_lpm

# Proof that a return buffer never overflows, at the ends and the chosen
# point of the depth range
FORMAL_DEPTHS := 8 14 24

.PHONY: formal
formal:
	mkdir -p $(BUILD)/formal
	for depth in $(FORMAL_DEPTHS); do \
	  (cd tests/formal && sby -f -d $(abspath $(BUILD))/formal/return_buffer_$$depth return_buffer_$$depth.sby) || exit 1; \
	done
