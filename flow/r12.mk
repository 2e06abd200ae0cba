# Release 1.2: a new layout of the top of the revision that NORTH names,
# from the patched synthesis (release 1.1's function), on release 1.0's
# partitions, floorplan and pins, with the settings of
# flow/sabzevar_lpm_r12.tcl on top of the level's own

R12_DIR := $(BUILD)/sabzevar_lpm_r12$(FLOW_SUFFIX)
R12_NETLIST := $(BUILD)/sabzevar_lpm_eco1/synth.v
R12_SETTINGS := flow/sabzevar_lpm_r12.tcl
r12_env = $(subst NETLIST=$(call flow_netlist,sabzevar_lpm),NETLIST=$(R12_NETLIST),\
  $(subst BUILD_DIR=$(call flow_dir,sabzevar_lpm),BUILD_DIR=$(R12_DIR),$(call flow_env,sabzevar_lpm))) \
  RELEASE_SETTINGS=$(R12_SETTINGS)
R12_INPUTS := flow/sabzevar_lpm.tcl $(R12_SETTINGS) constraints/sabzevar_lpm.func.sdc $(FLOW_COMMON)

# The floorplan takes release 1.0's outline and pins of the same revision
r12_inputs_floorplan := $(LAYOUT_HOOKS) $(call flow_floorplan_inputs_sabzevar_lpm) $(call flow_dir,sabzevar_lpm)/outline.tcl \
  $(BUILD)/sabzevar_lpm/pins.tcl
r12_inputs_pdn := $(flow_stage_inputs_pdn)
r12_inputs_post_cts := flow/corners.tcl $(LAYOUT_HOOKS)
r12_inputs_global_route := flow/corners.tcl $(LAYOUT_HOOKS)
r12_inputs_detail_route := flow/corners.tcl $(LAYOUT_HOOKS)
r12_inputs_eco := flow/corners.tcl $(LAYOUT_HOOKS)
r12_inputs_eco_shift := flow/eco.tcl flow/corners.tcl $(LAYOUT_HOOKS) constraints/sabzevar_lpm.shift.sdc
r12_inputs_final := flow/corners.tcl $(LAYOUT_HOOKS)

# $(1) stage, $(2) the stage it starts from
define r12_stage_rule
$(R12_DIR)/$(1).inputs: $(if $(2),$(R12_DIR)/$(2).odb,$(R12_NETLIST)) $(r12_inputs_$(1)) flow/$(1).tcl $(R12_INPUTS) FORCE
	$$(call flow_stamp,$(r12_env) $(PNR) -threads $(FLOW_THREADS) flow/$(1).tcl)

$(R12_DIR)/$(1).odb: $(R12_DIR)/$(1).inputs
	$(r12_env) $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(R12_DIR)/$(1).log flow/$(1).tcl
endef

# The tree's follow of axi_clk is topped up at the fast corner in a stage
# of its own, which post_cts starts from
R12_STEPS := $(subst post_cts:cts,clock_follow:cts post_cts:clock_follow,$(FLOW_STEPS)) $(flow_steps_sabzevar_lpm)
r12_inputs_clock_follow := flow/corners.tcl $(LAYOUT_HOOKS)

$(eval $(call r12_stage_rule,floorplan,))
$(foreach step,$(R12_STEPS),\
  $(eval $(call r12_stage_rule,$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step))))))

$(R12_DIR)/final.def $(R12_DIR)/final.v: $(R12_DIR)/final.odb
	@test -f $@

$(R12_DIR)/detail_place.def: $(R12_DIR)/detail_place.odb
	@test -f $@

# GDS of the top, with release 1.0's partitions
$(R12_DIR)/gds.inputs: $(R12_DIR)/final.def flow/gds.py $(FLOW_CELL_GDS) \
    $(foreach b,$(FLOW_PARTITIONS),$(call flow_dir,$(b))/$(b).lef $(call flow_dir,$(b))/final.gds) FORCE
	$(call flow_stamp,)

$(R12_DIR)/final.gds: $(R12_DIR)/gds.inputs
	$(PYTHON_EXE) flow/gds.py --def $(R12_DIR)/final.def --top sabzevar_lpm \
	  --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(foreach b,$(FLOW_PARTITIONS),$(call flow_dir,$(b))/$(b).lef) \
	  --gds $(FLOW_CELL_GDS) --block $(foreach b,$(FLOW_PARTITIONS),$(b)=$(call flow_dir,$(b))/final.gds) \
	  --allow-empty 'fakeram.*' --scratch $(R12_DIR)/gds --out $@ > $(R12_DIR)/gds.log 2>&1 \
	  || { tail -5 $(R12_DIR)/gds.log; exit 1; }

.PHONY: r12-layout r12-gds r12-place r12
r12-place: $(R12_DIR)/detail_place.odb
r12-layout: $(R12_DIR)/final.odb
r12-gds: $(R12_DIR)/final.gds

# Both revisions' layouts and GDS
r12:
	$(MAKE) r12-gds NORTH=0
	$(MAKE) r12-gds NORTH=1

# Picture of the routed top of release 1.2
.PHONY: r12-route-image
r12-route-image: $(R12_DIR)/final.def flow/route_image.tcl
	mkdir -p doc/images
	LEVEL=sabzevar_lpm BUILD_ROOT=$(BUILD) BUILD_DIR=$(R12_DIR) QT_QPA_PLATFORM=offscreen \
	  IMAGE=doc/images/sabzevar_lpm_r12$(FLOW_SUFFIX)_routed.png NORTH=$(NORTH) \
	  $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) flow/route_image.tcl

# The routed netlist against the patched RTL. It descends from the patched
# synthesis, whose stages name its cells.
.PHONY: r12-equivalence
r12-equivalence: $(R12_DIR)/final.v
	$(MAKE) equivalence-sabzevar_lpm_eco1 EQ_NETLIST_sabzevar_lpm_eco1=$(R12_DIR)/final.v \
	  eq_hints_sabzevar_lpm_eco1=$(BUILD)/sabzevar_lpm_eco1/stages
