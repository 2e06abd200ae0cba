# Layout stages of the three levels, from the synthesized netlist to the
# routed database, its GDS and the partitions' views.
#
# $(PNR) and $(OPENROAD) come from tools/tools.mk. A stage is redone when the
# content of one of its inputs changes: each stage's input list is summed into
# a stamp file that is rewritten only when a sum differs.

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 4
NORTH ?= 0
PYTHON_EXE ?= python3
OPENROAD ?= openroad
PYTHON ?= python3
export FLOW_HOME

# Layout threads are pinned, so that a stage gives the same result whatever
# make is given
FLOW_THREADS := 8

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

# The layout tool's own options, kept with the tool's files
LAYOUT_HOOKS ?= tools/layout_hooks.tcl

# The stamps hold each session's environment and command line, so that an
# edit to this file elsewhere than in a stage's own recipe redoes nothing
FLOW_COMMON := flow/common.tcl flow/extract.tcl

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
flow_stage_inputs_post_cts = flow/corners.tcl $(LAYOUT_HOOKS)
flow_stage_inputs_global_route = flow/corners.tcl $(LAYOUT_HOOKS)
flow_stage_inputs_detail_route = flow/corners.tcl $(LAYOUT_HOOKS)
flow_stage_inputs_final = flow/corners.tcl $(LAYOUT_HOOKS)

# Environment of every layout session
flow_env = LEVEL=$(1) BUILD_ROOT=$(BUILD) BUILD_DIR=$(call flow_dir,$(1)) THREADS=$(FLOW_THREADS) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) OPENROAD=$(OPENROAD) \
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
	$$(call flow_stamp,$(call flow_env,$(1)) $(PNR) -threads $(FLOW_THREADS) flow/$(2).tcl)

$(call flow_dir,$(1))/$(2).odb: $(call flow_dir,$(1))/$(2).inputs
	$(call flow_env,$(1)) $(PNR) -exit -no_splash -threads $(FLOW_THREADS) \
	  -log $(call flow_dir,$(1))/$(2).log flow/$(2).tcl
endef

# Each stage with the one it starts from
FLOW_STEPS := pdn:floorplan taps:pdn scan_swap:taps global_place:scan_swap \
  scan_stitch:global_place repair:scan_stitch detail_place:repair \
  cts:detail_place post_cts:cts global_route:post_cts detail_route:global_route

# The last stages of each level: the top takes hold ECOs on its routed
# database, in functional mode and in scan shift, before the final one
flow_steps_lpm_lane := final:detail_route
flow_steps_lpm_leaf := final:detail_route
flow_steps_sabzevar_lpm := eco:detail_route eco_shift:eco final:eco_shift
flow_stage_inputs_eco = flow/corners.tcl $(LAYOUT_HOOKS)
flow_stage_inputs_eco_shift = flow/eco.tcl flow/corners.tcl $(LAYOUT_HOOKS) constraints/$(1).shift.sdc

$(foreach level,$(FLOW_LEVELS),\
  $(eval $(call flow_stage_rule,$(level),floorplan,))\
  $(foreach step,$(FLOW_STEPS) $(flow_steps_$(level)),\
    $(eval $(call flow_stage_rule,$(level),$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step)))))))

$(foreach level,$(FLOW_LEVELS),$(call flow_dir,$(level))/outline.tcl): %/outline.tcl: %/floorplan.odb
	@test -f $@

# The north revision's floorplans start from the base revision's outlines
# and top pins, which a make of the base revision builds
ifeq ($(NORTH),1)
$(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/outline.tcl) $(BUILD)/sabzevar_lpm/pins.tcl: base-floorplans
	@test -f $@

.PHONY: base-floorplans
base-floorplans:
	$(MAKE) --no-print-directory NORTH=0 $(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/floorplan.odb)
endif

# Partition views for the top, from the routed database: abstract and one
# timing view per corner, each corner in a session of its own
define flow_view_rules
$(call flow_dir,$(1))/views.inputs: $(call flow_dir,$(1))/final.odb flow/views.tcl \
    flow/$(1).tcl constraints/$(1).func.sdc $(FLOW_COMMON) FORCE
	$$(call flow_stamp,$(call flow_env,$(1)) $(PNR) -threads $(FLOW_THREADS) flow/views.tcl)

$(call flow_dir,$(1))/$(1).lef: $(call flow_dir,$(1))/views.inputs
	$(call flow_env,$(1)) VIEW=abstract $(PNR) -exit -no_splash -threads $(FLOW_THREADS) \
	  -log $(call flow_dir,$(1))/views_abstract.log flow/views.tcl

$(call flow_dir,$(1))/$(1)_%.lib: $(call flow_dir,$(1))/views.inputs
	$(call flow_env,$(1)) VIEW=$$* $(PNR) -exit -no_splash -threads $(FLOW_THREADS) \
	  -log $(call flow_dir,$(1))/views_$$*.log flow/views.tcl
endef

$(foreach p,$(FLOW_PARTITIONS),$(eval $(call flow_view_rules,$(p))))

# Placed DEF, checks and picture of each level. The floorplan check reads
# the DEF of FLOORPLAN_STAGE, and in the north revision that of the base too.
FLOORPLAN_STAGE ?= final

define flow_check_rules
$(call flow_dir,$(1))/detail_place.def: $(call flow_dir,$(1))/detail_place.odb
	@test -f $$@

.PHONY: floorplan-check-$(1) place-$(1) global-place-$(1) image-$(1)
global-place-$(1): $(call flow_dir,$(1))/scan_stitch.odb

place-$(1): $(call flow_dir,$(1))/detail_place.odb

floorplan-check-$(1): $(call flow_dir,$(1))/$(FLOORPLAN_STAGE).def scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --level $(1) --north $(NORTH) --build $(BUILD) \
	  --base-def $(BUILD)/$(1)/$(FLOORPLAN_STAGE).def $(call flow_dir,$(1))/$(FLOORPLAN_STAGE).def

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

# GDS of each level: the final DEF streamed with KLayout, with the kit's
# cell layouts and, at the top, the partitions' own GDS. The SRAMs have no
# layout in the kit and stay black boxes.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_TECH_LEF := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
FLOW_CELL_LEFS := $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram7_256x34.lef
FLOW_CELL_GDS := $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
flow_blocks_sabzevar_lpm := $(FLOW_PARTITIONS)

define flow_gds_rules
$(call flow_dir,$(1))/final.def: $(call flow_dir,$(1))/final.odb
	@test -f $$@

$(call flow_dir,$(1))/gds.inputs: $(call flow_dir,$(1))/final.def flow/gds.py $(FLOW_CELL_GDS) \
    $(foreach b,$(flow_blocks_$(1)),$(call flow_dir,$(b))/$(b).lef $(call flow_dir,$(b))/final.gds) FORCE
	$$(call flow_stamp,)

$(call flow_dir,$(1))/final.gds: $(call flow_dir,$(1))/gds.inputs
	$(PYTHON_EXE) flow/gds.py --def $(call flow_dir,$(1))/final.def --top $(1) \
	  --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(foreach b,$(flow_blocks_$(1)),$(call flow_dir,$(b))/$(b).lef) \
	  --gds $(FLOW_CELL_GDS) $(if $(flow_blocks_$(1)),--block $(foreach b,$(flow_blocks_$(1)),$(b)=$(call flow_dir,$(b))/final.gds)) \
	  --allow-empty 'fakeram.*' --scratch $(call flow_dir,$(1))/gds --out $$@ > $(call flow_dir,$(1))/gds.log 2>&1 \
	  || { tail -5 $(call flow_dir,$(1))/gds.log; exit 1; }

.PHONY: route-$(1) gds-$(1) route-image-$(1)
route-$(1): $(call flow_dir,$(1))/final.odb

gds-$(1): $(call flow_dir,$(1))/final.gds

route-image-$(1): $(call flow_dir,$(1))/final.def flow/route_image.tcl
	mkdir -p doc/images
	LEVEL=$(1) BUILD_ROOT=$(BUILD) BUILD_DIR=$(call flow_dir,$(1)) QT_QPA_PLATFORM=offscreen \
	  IMAGE=doc/images/$(1)$(FLOW_SUFFIX)_routed.png NORTH=$(NORTH) \
	  $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) flow/route_image.tcl
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_gds_rules,$(level))))

.PHONY: route gds route-images
route: $(foreach level,$(FLOW_LEVELS),route-$(level))
gds: $(foreach level,$(FLOW_LEVELS),gds-$(level))
route-images: $(foreach level,$(FLOW_LEVELS),route-image-$(level))
