# Layout stages of the three levels, from the synthesized netlist to
# detailed placement and the partitions' views.
#
# $(PNR) and $(OPENROAD) come from tools/tools.mk. A stage is redone when the
# content of one of its inputs changes: each stage's input list is summed into
# a stamp file that is rewritten only when a sum differs.

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 4
NORTH ?= 0
OPENROAD ?= openroad
PYTHON ?= python3
export FLOW_HOME

FLOW_LEVELS := lpm_lane lpm_leaf sabzevar_lpm
FLOW_PARTITIONS := lpm_lane lpm_leaf
FLOW_CORNERS := slow typical fast

ifeq ($(NORTH),1)
FLOW_SUFFIX := -north
else
FLOW_SUFFIX :=
endif

flow_dir = $(BUILD)/$(1)$(FLOW_SUFFIX)

# Synthesized netlist of a level; NETLIST_<level> names another one
flow_netlist = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/synth.v)

FLOW_COMMON := flow/flow.mk flow/common.tcl

# Inputs of each level's floorplan beyond its netlist and settings
flow_floorplan_inputs_lpm_lane = flow/floorplan_lane.tcl
flow_floorplan_inputs_lpm_leaf = flow/floorplan_leaf.tcl $(call flow_dir,lpm_lane)/outline.tcl
flow_floorplan_inputs_sabzevar_lpm = flow/floorplan_top.tcl \
  $(foreach p,$(FLOW_PARTITIONS),$(call flow_dir,$(p))/$(p).lef \
    $(foreach c,$(FLOW_CORNERS),$(call flow_dir,$(p))/$(p)_$(c).lib))

ifeq ($(NORTH),1)
flow_floorplan_inputs_lpm_lane += $(BUILD)/lpm_lane/outline.tcl $(BUILD)/sabzevar_lpm/outline.tcl
flow_floorplan_inputs_lpm_leaf += $(BUILD)/sabzevar_lpm/outline.tcl
flow_floorplan_inputs_sabzevar_lpm += $(BUILD)/sabzevar_lpm/outline.tcl $(BUILD)/sabzevar_lpm/pins.tcl
endif

# Inputs of a stage beyond its script, settings and constraints
flow_stage_inputs_floorplan = $(flow_floorplan_inputs_$(1))
flow_stage_inputs_pdn = flow/grid_partition.tcl flow/grid_top.tcl

# Environment of every layout session
flow_env = LEVEL=$(1) BUILD_ROOT=$(BUILD) BUILD_DIR=$(call flow_dir,$(1)) THREADS=$(THREADS) \
  NORTH=$(NORTH) NETLIST=$(call flow_netlist,$(1)) FUNC_SDC=constraints/$(1).func.sdc

# Rewrites the stamp $@ only when the sums of its inputs or the words given change
define flow_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(1)" >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# One stage of one level: $(1) level, $(2) stage, $(3) the stage before it
define flow_stage_rule
$(call flow_dir,$(1))/$(2).inputs: $(if $(3),$(call flow_dir,$(1))/$(3).odb,$(call flow_netlist,$(1))) \
    $(call flow_stage_inputs_$(2),$(1)) flow/$(2).tcl flow/$(1).tcl constraints/$(1).func.sdc $(FLOW_COMMON) FORCE
	$$(call flow_stamp,THREADS=$(THREADS) NORTH=$(NORTH))

$(call flow_dir,$(1))/$(2).odb: $(call flow_dir,$(1))/$(2).inputs
	$(call flow_env,$(1)) $(PNR) -exit -no_splash -threads $(THREADS) \
	  -log $(call flow_dir,$(1))/$(2).log flow/$(2).tcl
endef

# Each stage with the one it starts from
FLOW_STEPS := pdn:floorplan taps:pdn scan_swap:taps global_place:scan_swap \
  scan_stitch:global_place repair:scan_stitch detail_place:repair

$(foreach level,$(FLOW_LEVELS),\
  $(eval $(call flow_stage_rule,$(level),floorplan,))\
  $(foreach step,$(FLOW_STEPS),\
    $(eval $(call flow_stage_rule,$(level),$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step)))))))

$(foreach level,$(FLOW_LEVELS),$(call flow_dir,$(level))/outline.tcl): %/outline.tcl: %/floorplan.odb
	@test -f $@

# Partition views for the top: abstract and one timing view per corner, each
# corner in a session of its own
define flow_view_rules
$(call flow_dir,$(1))/views.inputs: $(call flow_dir,$(1))/detail_place.odb flow/views.tcl \
    flow/$(1).tcl constraints/$(1).func.sdc $(FLOW_COMMON) FORCE
	$$(call flow_stamp,NORTH=$(NORTH))

$(call flow_dir,$(1))/$(1).lef: $(call flow_dir,$(1))/views.inputs
	$(call flow_env,$(1)) VIEW=abstract $(PNR) -exit -no_splash -threads $(THREADS) \
	  -log $(call flow_dir,$(1))/views_abstract.log flow/views.tcl

$(call flow_dir,$(1))/$(1)_%.lib: $(call flow_dir,$(1))/views.inputs
	$(call flow_env,$(1)) VIEW=$$* $(PNR) -exit -no_splash -threads $(THREADS) \
	  -log $(call flow_dir,$(1))/views_$$*.log flow/views.tcl
endef

$(foreach p,$(FLOW_PARTITIONS),$(eval $(call flow_view_rules,$(p))))

# Placed DEF, checks and picture of each level
define flow_check_rules
$(call flow_dir,$(1))/detail_place.def: $(call flow_dir,$(1))/detail_place.odb
	@test -f $$@

.PHONY: floorplan-check-$(1) place-$(1) global-place-$(1) image-$(1)
global-place-$(1): $(call flow_dir,$(1))/scan_stitch.odb

place-$(1): $(call flow_dir,$(1))/detail_place.odb

floorplan-check-$(1): $(call flow_dir,$(1))/detail_place.def scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --level $(1) --north $(NORTH) --build $(BUILD) \
	  $(call flow_dir,$(1))/detail_place.def

image-$(1): $(call flow_dir,$(1))/detail_place.def flow/image.tcl
	mkdir -p doc/images
	LEVEL=$(1) BUILD_ROOT=$(BUILD) BUILD_DIR=$(call flow_dir,$(1)) QT_QPA_PLATFORM=offscreen \
	  IMAGE=doc/images/$(1)$(FLOW_SUFFIX).png NORTH=$(NORTH) \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/image.tcl
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_check_rules,$(level))))

.PHONY: place floorplan-check layout-images views FORCE
place: $(foreach level,$(FLOW_LEVELS),place-$(level))
floorplan-check: $(foreach level,$(FLOW_LEVELS),floorplan-check-$(level))
layout-images: $(foreach level,$(FLOW_LEVELS),image-$(level))
views: $(foreach p,$(FLOW_PARTITIONS),$(call flow_dir,$(p))/$(p).lef \
  $(foreach c,$(FLOW_CORNERS),$(call flow_dir,$(p))/$(p)_$(c).lib))

FORCE:
