# Sabzevar-LPM: synthesis, layout and sign-off of the lane, the leaf and the top

BUILD ?= build
THREADS ?= 4
SIGNOFF ?= signoff

include tools/tools.mk
include flow/flow.mk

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
# is timed through their views
signoff-lpm_lane: $(BUILD)/lpm_lane/final.def $(BUILD)/lpm_lane/final.gds
	$(SIGNOFF) run signoff/lpm_lane.toml

signoff-lpm_leaf: signoff-lpm_lane $(BUILD)/lpm_leaf/final.def $(BUILD)/lpm_leaf/final.gds
	$(SIGNOFF) run signoff/lpm_leaf.toml

signoff-sabzevar_lpm: signoff-lpm_leaf $(BUILD)/sabzevar_lpm/final.def $(BUILD)/sabzevar_lpm/final.gds
	$(SIGNOFF) run signoff/sabzevar_lpm.toml

signoff: signoff-sabzevar_lpm
