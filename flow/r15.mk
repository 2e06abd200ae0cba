# Release 1.5: new layouts of every level of the revision that NORTH names.
# The partitions take release 1.0's placed database, whose netlist,
# floorplan and placement settings are unchanged, and build a new tree,
# routing, hold repair and spares on it with flow/r15.tcl.

R15_PARTITIONS := lpm_lane lpm_leaf
R15_SETTINGS := flow/r15.tcl

# Tries of the leaf with clock gates from synthesis. Release 1.5's leaf
# keeps release 1.0's netlist; R15_LEAF_GATES=all lays the leaf out from
# release 1.0's RTL synthesized with a gate on every register enable
# (level lpm_leaf_gates_all of tools/tools.mk), and R15_LEAF_GATES=idle
# from one that leaves out the return buffers' registers that load in
# every cycle of the workload (lpm_leaf_gates_idle). The gates take scan_en
# as test enable. The netlist is placed with the leaf's settings on release
# 1.0's outline and with release 1.3's pins of the same revision
# (flow/lpm_leaf_gated.tcl), and then goes through release 1.5's stages in
# folders of its own. signoff/lpm_leaf_r15_gates.toml judges it. A try
# lays out the leaf alone.
R15_LEAF_GATES ?=
ifneq ($(R15_LEAF_GATES),)
ifeq ($(filter all idle,$(R15_LEAF_GATES)),)
$(error R15_LEAF_GATES is all or idle, not $(R15_LEAF_GATES))
endif
R15_LEAF_SYNTH := $(BUILD)/lpm_leaf_gates_$(R15_LEAF_GATES)
R15_LEAF_NETLIST := $(R15_LEAF_SYNTH)/netlist.v
R15_LEAF_PLACE_DIR := $(BUILD)/lpm_leaf_r15_gates_$(R15_LEAF_GATES)_place$(FLOW_SUFFIX)
# R15_LEAF_TREE=wide adds larger sink clusters to the leaf's tree
# (flow/r15_leaf_wide_tree.tcl), so that fewer and longer-reaching leaf
# buffers drive the registers and gates
R15_LEAF_TREE ?=
ifneq ($(filter-out wide,$(R15_LEAF_TREE)),)
$(error R15_LEAF_TREE is wide or empty, not $(R15_LEAF_TREE))
endif
r15_leaf_tree := $(if $(R15_LEAF_TREE),_$(R15_LEAF_TREE))
r15_settings_lpm_leaf := $(if $(R15_LEAF_TREE),flow/r15_leaf_$(R15_LEAF_TREE)_tree.tcl)
r15_dir_lpm_leaf := $(BUILD)/lpm_leaf_r15_gates_$(R15_LEAF_GATES)$(r15_leaf_tree)$(FLOW_SUFFIX)
r15_netlist_lpm_leaf := $(R15_LEAF_NETLIST)
r15_placed_lpm_leaf := $(R15_LEAF_PLACE_DIR)/detail_place.odb

$(R15_LEAF_NETLIST): $(R15_LEAF_SYNTH)/synth.v scripts/gate_test_enable.py
	$(PYTHON) scripts/gate_test_enable.py --cell ICGx2_ASAP7_75t_L --enable scan_en $< $@

$(R15_LEAF_PLACE_DIR)/pins.tcl: $(BUILD)/lpm_leaf_r13$(FLOW_SUFFIX)/final.def scripts/def_pins.py scripts/check_floorplan.py
	mkdir -p $(dir $@)
	cd scripts && $(PYTHON) def_pins.py $(abspath $<) $(abspath $@)

r15_leaf_place_env = LEVEL=lpm_leaf BUILD_ROOT=$(BUILD) BUILD_DIR=$(R15_LEAF_PLACE_DIR) THREADS=$(FLOW_THREADS) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) OPENROAD=$(OPENROAD) NORTH=$(NORTH) NETLIST=$(R15_LEAF_NETLIST) \
  FUNC_SDC=constraints/lpm_leaf.func.sdc RELEASE_SETTINGS=flow/lpm_leaf_gated.tcl \
  FLOORPLAN_FROM=$(call flow_dir,lpm_leaf) PINS_FROM=$(R15_LEAF_PLACE_DIR)/pins.tcl
r15_leaf_place_inputs_floorplan := $(call flow_stage_inputs_floorplan,lpm_leaf) flow/floorplan_leaf_gated.tcl \
  $(call flow_dir,lpm_leaf)/outline.tcl $(R15_LEAF_PLACE_DIR)/pins.tcl

# One placement stage of the leaf: $(1) stage, $(2) the stage it starts from
define r15_leaf_place_rule
$(R15_LEAF_PLACE_DIR)/$(1).inputs: $(if $(2),$(R15_LEAF_PLACE_DIR)/$(2).odb,$(R15_LEAF_NETLIST)) \
    $(or $(r15_leaf_place_inputs_$(1)),$(call flow_stage_inputs_$(1),lpm_leaf)) flow/$(1).tcl flow/lpm_leaf.tcl \
    flow/lpm_leaf_gated.tcl constraints/lpm_leaf.func.sdc $(FLOW_COMMON) FORCE
	$$(call flow_stamp,$(r15_leaf_place_env) $(PNR) -threads $(FLOW_THREADS) flow/$(1).tcl)

$(R15_LEAF_PLACE_DIR)/$(1).odb: $(R15_LEAF_PLACE_DIR)/$(1).inputs
	$(r15_leaf_place_env) $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(R15_LEAF_PLACE_DIR)/$(1).log flow/$(1).tcl
endef

$(eval $(call r15_leaf_place_rule,floorplan,))
$(foreach step,$(filter-out cts:% post_cts:% global_route:% detail_route:%,$(FLOW_STEPS)),\
  $(eval $(call r15_leaf_place_rule,$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step))))))

# The routed netlist against release 1.0's RTL, with the try's synthesis
# stages as hints
.PHONY: r15-gates-equivalence
r15-gates-equivalence: $(r15_dir_lpm_leaf)/final.v
	$(MAKE) equivalence-lpm_leaf EQ_NETLIST_lpm_leaf=$< eq_hints_lpm_leaf=$(R15_LEAF_SYNTH)/stages
endif

r15_dir = $(or $(r15_dir_$(1)),$(BUILD)/$(1)_r15$(FLOW_SUFFIX))
r15_settings = $(or $(r15_settings_$(1)),$(R15_SETTINGS))
r15_netlist = $(or $(r15_netlist_$(1)),$(call flow_netlist,$(1)))

# The rewrite of the gates' test enable passes on a netlist with gates and
# is seen to fail on a copy in which one gate's SE is on rst, which no low
# tie drives
GATE_TEST_DIR := $(BUILD)/gate_test_enable_test
GATE_TEST_NETLIST := $(BUILD)/lpm_leaf_gates_all/synth.v
.PHONY: gate-test-enable-test
gate-test-enable-test: $(GATE_TEST_NETLIST) scripts/gate_test_enable.py
	mkdir -p $(GATE_TEST_DIR)
	$(PYTHON) scripts/gate_test_enable.py --cell ICGx2_ASAP7_75t_L --enable scan_en $< $(GATE_TEST_DIR)/good.v
	sed '0,/\.SE([^)]*)/s//.SE(rst)/' $< > $(GATE_TEST_DIR)/bad_in.v
	if cmp -s $< $(GATE_TEST_DIR)/bad_in.v; then echo "gate-test-enable-test: FAIL: the bad copy is unchanged"; exit 1; fi
	if $(PYTHON) scripts/gate_test_enable.py --cell ICGx2_ASAP7_75t_L --enable scan_en \
	    $(GATE_TEST_DIR)/bad_in.v $(GATE_TEST_DIR)/bad.v; then \
	  echo "gate-test-enable-test: FAIL: a gate's SE on rst was accepted"; exit 1; fi
	@echo "gate-test-enable-test: PASS: the good netlist passed and the bad copy failed"

# Spare rule of the release, given to the plan and to the spare check
R15_SPARE_RULE ?= --rule 1.5

r15_env = LEVEL=$(1) BUILD_ROOT=$(BUILD) BUILD_DIR=$(call r15_dir,$(1)) THREADS=$(FLOW_THREADS) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) OPENROAD=$(OPENROAD) NORTH=$(NORTH) NETLIST=$(call r15_netlist,$(1)) \
  FUNC_SDC=constraints/$(1).func.sdc RELEASE_SETTINGS=$(call r15_settings,$(1)) \
  START_DIR=$(call r15_dir,$(1))/routed SPARE_PLAN=$(call r15_dir,$(1))/spare_plan.tcl

R15_PARTITION_STEPS := cts:detail_place post_cts:cts global_route:post_cts detail_route:global_route \
  eco:detail_route eco_shift:eco routed_start:eco_shift
r15_inputs_post_cts = flow/corners.tcl $(LAYOUT_HOOKS)
r15_inputs_global_route = flow/corners.tcl $(LAYOUT_HOOKS)
r15_inputs_detail_route = flow/corners.tcl $(LAYOUT_HOOKS)
r15_inputs_eco = flow/corners.tcl $(LAYOUT_HOOKS)
r15_inputs_eco_shift = flow/eco.tcl flow/corners.tcl $(LAYOUT_HOOKS) constraints/$(1).shift.sdc
r15_inputs_spares = scripts/layout_read.py flow/corners.tcl $(LAYOUT_HOOKS) $(call r15_dir,$(1))/spare_plan.tcl
r15_inputs_final = flow/corners.tcl $(LAYOUT_HOOKS)
r15_output_routed_start = routed/final.odb

# One stage: $(1) level, $(2) stage, $(3) the stage it starts from
define r15_stage_rule
$(call r15_dir,$(1))/$(2).inputs: $(call r15_dir,$(1))/$(or $(r15_output_$(3)),$(3).odb) $(call r15_inputs_$(2),$(1)) flow/$(2).tcl \
    flow/$(1).tcl $(sort $(R15_SETTINGS) $(call r15_settings,$(1))) constraints/$(1).func.sdc $(FLOW_COMMON) FORCE
	$$(call flow_stamp,$(call r15_env,$(1)) $(PNR) -threads $(FLOW_THREADS) flow/$(2).tcl)

$(call r15_dir,$(1))/$(or $(r15_output_$(2)),$(2).odb): $(call r15_dir,$(1))/$(2).inputs
	$(call r15_env,$(1)) $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(call r15_dir,$(1))/$(2).log flow/$(2).tcl
endef

define r15_partition_rules
# Release 1.0's placement, or a try's own
$(call r15_dir,$(1))/detail_place.odb: $(or $(r15_placed_$(1)),$(call flow_dir,$(1))/detail_place.odb)
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(foreach step,$(R15_PARTITION_STEPS),$(eval $(call r15_stage_rule,$(1),$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step))))))

$(call r15_dir,$(1))/routed/final.def: $(call r15_dir,$(1))/routed/final.odb
	@test -f $$@

# Plan of the spare clusters from the routed start
$(call r15_dir,$(1))/spare_plan.inputs: $(call r15_dir,$(1))/routed/final.def $(call r15_netlist,$(1)) \
    scripts/spare_plan.py scripts/layout_read.py $(FLOW_CELL_LEFS) FORCE
	$$(call flow_stamp,$(R15_SPARE_RULE))

$(call r15_dir,$(1))/spare_plan.tcl: $(call r15_dir,$(1))/spare_plan.inputs
	$(PYTHON) scripts/spare_plan.py --def $(call r15_dir,$(1))/routed/final.def --netlist $(call r15_netlist,$(1)) \
	  --lef $(FLOW_CELL_LEFS) $(R15_SPARE_RULE) --tcl $$@ --json $(call r15_dir,$(1))/spare_plan.json

$(eval $(call r15_stage_rule,$(1),spares,routed_start))
$(eval $(call r15_stage_rule,$(1),final,spares))

$(call r15_dir,$(1))/final.def $(call r15_dir,$(1))/final.v: $(call r15_dir,$(1))/final.odb
	@test -f $$@

$(call r15_dir,$(1))/gds.inputs: $(call r15_dir,$(1))/final.def flow/gds.py $(FLOW_CELL_GDS) FORCE
	$$(call flow_stamp,)

$(call r15_dir,$(1))/final.gds: $(call r15_dir,$(1))/gds.inputs
	$(PYTHON_EXE) flow/gds.py --def $(call r15_dir,$(1))/final.def --top $(1) \
	  --tech $(ASAP7_DIR)/KLayout/asap7.lyt --lef $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) --gds $(FLOW_CELL_GDS) \
	  --allow-empty 'fakeram.*' --scratch $(call r15_dir,$(1))/gds --out $$@ > $(call r15_dir,$(1))/gds.log 2>&1 \
	  || { tail -5 $(call r15_dir,$(1))/gds.log; exit 1; }

# Views for the top, one corner a session
$(call r15_dir,$(1))/views.inputs: $(call r15_dir,$(1))/final.odb flow/views.tcl \
    flow/$(1).tcl constraints/$(1).func.sdc $(FLOW_COMMON) FORCE
	$$(call flow_stamp,$(call r15_env,$(1)) $(PNR) -threads $(FLOW_THREADS) flow/views.tcl)

$(call r15_dir,$(1))/$(1).lef: $(call r15_dir,$(1))/views.inputs
	$(call r15_env,$(1)) VIEW=abstract $(PNR) -exit -no_splash -threads $(FLOW_THREADS) \
	  -log $(call r15_dir,$(1))/views_abstract.log flow/views.tcl

$(call r15_dir,$(1))/$(1)_%.lib: $(call r15_dir,$(1))/views.inputs
	$(call r15_env,$(1)) VIEW=$$* $(PNR) -exit -no_splash -threads $(FLOW_THREADS) \
	  -log $(call r15_dir,$(1))/views_$$*.log flow/views.tcl

.PHONY: r15-route-$(1) r15-gds-$(1) r15-views-$(1)
r15-route-$(1): $(call r15_dir,$(1))/detail_route.odb
r15-gds-$(1): $(call r15_dir,$(1))/final.gds
r15-views-$(1): $(call r15_dir,$(1))/$(1).lef $(foreach c,$(FLOW_CORNERS),$(call r15_dir,$(1))/$(1)_$(c).lib)
endef

$(foreach level,$(R15_PARTITIONS),$(eval $(call r15_partition_rules,$(level))))

# The top: release 1.4's patched netlist laid out anew on release 1.2's
# floorplan, outline, pins and settings, with those of
# flow/sabzevar_lpm_r15.tcl, on the 1.5 partitions. Its sessions find the
# partitions and release 1.0's outline and pins through a folder of links,
# which stands in for the build folder.
R15_ROOT := $(BUILD)/release15
R15_TOP_DIR := $(call r15_dir,sabzevar_lpm)
R15_TOP_NETLIST := $(BUILD)/sabzevar_lpm_eco2/synth.v
R15_TOP_SETTINGS := flow/sabzevar_lpm_r15.tcl
R15_TOP_INPUTS := flow/sabzevar_lpm.tcl $(R12_SETTINGS) $(R15_TOP_SETTINGS) constraints/sabzevar_lpm.func.sdc $(FLOW_COMMON)
R15_ROOT_LINKS := $(foreach p,$(R15_PARTITIONS),$(R15_ROOT)/$(p)$(FLOW_SUFFIX)) $(R15_ROOT)/sabzevar_lpm \
  $(if $(FLOW_SUFFIX),$(R15_ROOT)/sabzevar_lpm$(FLOW_SUFFIX))
r15_views := $(foreach p,$(R15_PARTITIONS),$(call r15_dir,$(p))/$(p).lef \
  $(foreach c,$(FLOW_CORNERS),$(call r15_dir,$(p))/$(p)_$(c).lib))

r15_top_env = LEVEL=sabzevar_lpm BUILD_ROOT=$(R15_ROOT) BUILD_DIR=$(R15_TOP_DIR) THREADS=$(FLOW_THREADS) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) OPENROAD=$(OPENROAD) NORTH=$(NORTH) NETLIST=$(R15_TOP_NETLIST) \
  FUNC_SDC=constraints/sabzevar_lpm.func.sdc RELEASE_SETTINGS=$(R15_TOP_SETTINGS) \
  START_DIR=$(R15_TOP_DIR)/routed SPARE_PLAN=$(R15_TOP_DIR)/spare_plan.tcl

$(foreach p,$(R15_PARTITIONS),$(R15_ROOT)/$(p)$(FLOW_SUFFIX)): $(R15_ROOT)/%:
	mkdir -p $(R15_ROOT)
	ln -sfn ../$(subst $(FLOW_SUFFIX)_r15,_r15$(FLOW_SUFFIX),$*_r15) $@

$(R15_ROOT)/sabzevar_lpm $(R15_ROOT)/sabzevar_lpm-north: $(R15_ROOT)/%:
	mkdir -p $(R15_ROOT)
	ln -sfn ../$* $@

# The floorplan takes release 1.0's outline and pins of the same revision
r15_top_inputs_floorplan := $(LAYOUT_HOOKS) flow/floorplan_top.tcl $(r15_views) $(call flow_dir,sabzevar_lpm)/outline.tcl \
  $(BUILD)/sabzevar_lpm/pins.tcl
r15_top_inputs_pdn := $(flow_stage_inputs_pdn)
r15_top_inputs_clock_follow := flow/corners.tcl $(LAYOUT_HOOKS)
r15_top_inputs_post_cts := flow/corners.tcl $(LAYOUT_HOOKS)
r15_top_inputs_global_route := flow/corners.tcl $(LAYOUT_HOOKS)
r15_top_inputs_detail_route := flow/corners.tcl $(LAYOUT_HOOKS)
r15_top_inputs_eco := flow/corners.tcl $(LAYOUT_HOOKS)
r15_top_inputs_eco_shift := flow/eco.tcl flow/corners.tcl $(LAYOUT_HOOKS) constraints/sabzevar_lpm.shift.sdc
r15_top_inputs_spares := scripts/layout_read.py flow/corners.tcl $(LAYOUT_HOOKS) $(R15_TOP_DIR)/spare_plan.tcl
r15_top_inputs_final := flow/corners.tcl $(LAYOUT_HOOKS)

# $(1) stage, $(2) the stage it starts from
define r15_top_stage_rule
$(R15_TOP_DIR)/$(1).inputs: $(if $(2),$(R15_TOP_DIR)/$(or $(r15_output_$(2)),$(2).odb),$(R15_TOP_NETLIST)) \
    $(r15_top_inputs_$(1)) flow/$(1).tcl $(R15_TOP_INPUTS) FORCE
	$$(call flow_stamp,$(r15_top_env) $(PNR) -threads $(FLOW_THREADS) flow/$(1).tcl)

$(R15_TOP_DIR)/$(or $(r15_output_$(1)),$(1).odb): $(R15_TOP_DIR)/$(1).inputs | $(R15_ROOT_LINKS)
	$(if $(R15_LEAF_GATES),@echo "R15_LEAF_GATES lays out the leaf alone and not the top"; exit 1)
	$(r15_top_env) $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(R15_TOP_DIR)/$(1).log flow/$(1).tcl
endef

R15_TOP_STEPS := $(filter-out final:eco_shift,$(R12_STEPS)) routed_start:eco_shift spares:routed_start final:spares

$(eval $(call r15_top_stage_rule,floorplan,))
$(foreach step,$(R15_TOP_STEPS),\
  $(eval $(call r15_top_stage_rule,$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step))))))

$(R15_TOP_DIR)/routed/final.def: $(R15_TOP_DIR)/routed/final.odb
	@test -f $@

$(R15_TOP_DIR)/spare_plan.inputs: $(R15_TOP_DIR)/routed/final.def $(R15_TOP_NETLIST) \
    scripts/spare_plan.py scripts/layout_read.py $(FLOW_CELL_LEFS) FORCE
	$(call flow_stamp,$(R15_SPARE_RULE))

$(R15_TOP_DIR)/spare_plan.tcl: $(R15_TOP_DIR)/spare_plan.inputs
	$(PYTHON) scripts/spare_plan.py --def $(R15_TOP_DIR)/routed/final.def --netlist $(R15_TOP_NETLIST) \
	  --lef $(FLOW_CELL_LEFS) $(R15_SPARE_RULE) --tcl $@ --json $(R15_TOP_DIR)/spare_plan.json

$(R15_TOP_DIR)/final.def $(R15_TOP_DIR)/final.v: $(R15_TOP_DIR)/final.odb
	@test -f $@

# GDS of the top, with the 1.5 partitions
$(R15_TOP_DIR)/gds.inputs: $(R15_TOP_DIR)/final.def flow/gds.py $(FLOW_CELL_GDS) \
    $(foreach p,$(R15_PARTITIONS),$(call r15_dir,$(p))/$(p).lef $(call r15_dir,$(p))/final.gds) FORCE
	$(call flow_stamp,)

$(R15_TOP_DIR)/final.gds: $(R15_TOP_DIR)/gds.inputs
	$(PYTHON_EXE) flow/gds.py --def $(R15_TOP_DIR)/final.def --top sabzevar_lpm \
	  --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(foreach p,$(R15_PARTITIONS),$(call r15_dir,$(p))/$(p).lef) \
	  --gds $(FLOW_CELL_GDS) --block $(foreach p,$(R15_PARTITIONS),$(p)=$(call r15_dir,$(p))/final.gds) \
	  --allow-empty 'fakeram.*' --scratch $(R15_TOP_DIR)/gds --out $@ > $(R15_TOP_DIR)/gds.log 2>&1 \
	  || { tail -5 $(R15_TOP_DIR)/gds.log; exit 1; }

.PHONY: r15-route-sabzevar_lpm r15-gds-sabzevar_lpm r15-gds r15
r15-route-sabzevar_lpm: $(R15_TOP_DIR)/detail_route.odb
r15-gds-sabzevar_lpm: $(R15_TOP_DIR)/final.gds
r15-gds: $(foreach level,$(R15_PARTITIONS) sabzevar_lpm,r15-gds-$(level))

# Both revisions
r15:
	$(MAKE) r15-gds NORTH=0
	$(MAKE) r15-gds NORTH=1

# Pictures of the routed 1.5 levels with the spare clusters and repeater
# sites marked
define r15_image_rule
.PHONY: r15-image-$(1)
r15-image-$(1): $(call r15_dir,$(1))/final.gds $(call r15_dir,$(1))/final.def scripts/spare_picture.py
	mkdir -p doc/images
	cd scripts && $(PYTHON_EXE) spare_picture.py --gds $(abspath $(call r15_dir,$(1)))/final.gds \
	  --def $(abspath $(call r15_dir,$(1)))/final.def --lef $(FLOW_CELL_LEFS) \
	  --out $(abspath doc/images)/$(1)_r15$(FLOW_SUFFIX)_spares.png
endef

$(foreach level,$(R15_PARTITIONS) sabzevar_lpm,$(eval $(call r15_image_rule,$(level))))

.PHONY: r15-images
r15-images: $(foreach level,$(R15_PARTITIONS) sabzevar_lpm,r15-image-$(level))

# The routed netlists against the RTL: the partitions against release 1.0's,
# the top against release 1.4's patched RTL, from whose synthesis it
# descends
.PHONY: r15-equivalence
r15-equivalence: $(foreach p,$(R15_PARTITIONS),$(call r15_dir,$(p))/final.v) $(R15_TOP_DIR)/final.v
	$(foreach p,$(R15_PARTITIONS),$(MAKE) equivalence-$(p) EQ_NETLIST_$(p)=$(call r15_dir,$(p))/final.v &&) \
	$(MAKE) equivalence-sabzevar_lpm_eco2 EQ_NETLIST_sabzevar_lpm_eco2=$(R15_TOP_DIR)/final.v \
	  eq_hints_sabzevar_lpm_eco2=$(BUILD)/sabzevar_lpm_eco2/stages
