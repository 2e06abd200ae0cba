# Release 1.3: spare cells in the routed layouts of every level of the
# revision that NORTH names. The partitions start from release 1.0's final
# databases and the top from release 1.2's, which then takes the 1.3
# partitions' views and GDS.

R13_LEVELS := lpm_lane lpm_leaf sabzevar_lpm
r13_dir = $(BUILD)/$(1)_r13$(FLOW_SUFFIX)

r13_start_lpm_lane := $(call flow_dir,lpm_lane)
r13_start_lpm_leaf := $(call flow_dir,lpm_leaf)
r13_start_sabzevar_lpm := $(R12_DIR)
r13_netlist_lpm_lane := $(BUILD)/lpm_lane/synth.v
r13_netlist_lpm_leaf := $(BUILD)/lpm_leaf/synth.v
r13_netlist_sabzevar_lpm := $(R12_NETLIST)
r13_settings_lpm_lane := flow/r13.tcl
r13_settings_lpm_leaf := flow/r13.tcl
r13_settings_sabzevar_lpm := flow/sabzevar_lpm_r13.tcl
r13_more_settings_sabzevar_lpm := $(R12_SETTINGS)

# The top's sessions find the partitions through a folder of links to the
# 1.3 layouts, which stands in for the build folder
R13_ROOT := $(BUILD)/release13
r13_root_lpm_lane := $(BUILD)
r13_root_lpm_leaf := $(BUILD)
r13_root_sabzevar_lpm := $(R13_ROOT)
r13_views_sabzevar_lpm := $(foreach p,$(FLOW_PARTITIONS),$(call r13_dir,$(p))/$(p).lef \
  $(foreach c,$(FLOW_CORNERS),$(call r13_dir,$(p))/$(p)_$(c).lib))

r13_env = LEVEL=$(1) BUILD_ROOT=$(r13_root_$(1)) BUILD_DIR=$(call r13_dir,$(1)) THREADS=$(FLOW_THREADS) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) OPENROAD=$(OPENROAD) NORTH=$(NORTH) NETLIST=$(r13_netlist_$(1)) \
  FUNC_SDC=constraints/$(1).func.sdc RELEASE_SETTINGS=$(r13_settings_$(1)) \
  START_DIR=$(r13_start_$(1)) SPARE_PLAN=$(call r13_dir,$(1))/spare_plan.tcl

R13_LEFS = $(FLOW_CELL_LEFS) $(foreach b,$(flow_blocks_$(1)),$(call r13_dir,$(b))/$(b).lef)
R13_STAGE_INPUTS := flow/corners.tcl $(LAYOUT_HOOKS) $(FLOW_COMMON) scripts/layout_read.py

define r13_rules
$(R13_ROOT)/$(1)$(FLOW_SUFFIX):
	mkdir -p $(R13_ROOT)
	ln -sfn ../$(1)_r13$(FLOW_SUFFIX) $$@

# Plan of the spare clusters from the start's final DEF
$(call r13_dir,$(1))/spare_plan.inputs: $(r13_start_$(1))/final.def $(r13_netlist_$(1)) \
    scripts/spare_plan.py scripts/layout_read.py $(FLOW_CELL_LEFS) FORCE
	$$(call flow_stamp,)

$(call r13_dir,$(1))/spare_plan.tcl: $(call r13_dir,$(1))/spare_plan.inputs
	$(PYTHON) scripts/spare_plan.py --def $(r13_start_$(1))/final.def --netlist $(r13_netlist_$(1)) \
	  --lef $(FLOW_CELL_LEFS) --tcl $$@ --json $(call r13_dir,$(1))/spare_plan.json

$(call r13_dir,$(1))/spares.inputs: $(call r13_dir,$(1))/spare_plan.tcl $(r13_start_$(1))/final.odb \
    flow/spares.tcl flow/$(1).tcl $(r13_settings_$(1)) $(r13_more_settings_$(1)) constraints/$(1).func.sdc \
    $(R13_STAGE_INPUTS) $(r13_views_$(1)) FORCE
	$$(call flow_stamp,$(call r13_env,$(1)) $(PNR) -threads $(FLOW_THREADS) flow/spares.tcl)

$(call r13_dir,$(1))/spares.odb: $(call r13_dir,$(1))/spares.inputs | $(if $(r13_views_$(1)),$(foreach p,$(FLOW_PARTITIONS),$(R13_ROOT)/$(p)$(FLOW_SUFFIX)))
	$(call r13_env,$(1)) $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(call r13_dir,$(1))/spares.log flow/spares.tcl

$(call r13_dir,$(1))/final.inputs: $(call r13_dir,$(1))/spares.odb flow/final.tcl flow/$(1).tcl \
    $(r13_settings_$(1)) $(r13_more_settings_$(1)) constraints/$(1).func.sdc $(R13_STAGE_INPUTS) FORCE
	$$(call flow_stamp,$(call r13_env,$(1)) $(PNR) -threads $(FLOW_THREADS) flow/final.tcl)

$(call r13_dir,$(1))/final.odb: $(call r13_dir,$(1))/final.inputs
	$(call r13_env,$(1)) $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(call r13_dir,$(1))/final.log flow/final.tcl

$(call r13_dir,$(1))/final.def $(call r13_dir,$(1))/final.v: $(call r13_dir,$(1))/final.odb
	@test -f $$@

$(call r13_dir,$(1))/gds.inputs: $(call r13_dir,$(1))/final.def flow/gds.py $(FLOW_CELL_GDS) \
    $(foreach b,$(flow_blocks_$(1)),$(call r13_dir,$(b))/$(b).lef $(call r13_dir,$(b))/final.gds) FORCE
	$$(call flow_stamp,)

$(call r13_dir,$(1))/final.gds: $(call r13_dir,$(1))/gds.inputs
	$(PYTHON_EXE) flow/gds.py --def $(call r13_dir,$(1))/final.def --top $(1) \
	  --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(FLOW_TECH_LEF) $(call R13_LEFS,$(1)) \
	  --gds $(FLOW_CELL_GDS) $(if $(flow_blocks_$(1)),--block $(foreach b,$(flow_blocks_$(1)),$(b)=$(call r13_dir,$(b))/final.gds)) \
	  --allow-empty 'fakeram.*' --scratch $(call r13_dir,$(1))/gds --out $$@ > $(call r13_dir,$(1))/gds.log 2>&1 \
	  || { tail -5 $(call r13_dir,$(1))/gds.log; exit 1; }

.PHONY: r13-layout-$(1) r13-gds-$(1)
r13-layout-$(1): $(call r13_dir,$(1))/final.odb
r13-gds-$(1): $(call r13_dir,$(1))/final.gds
endef

$(foreach level,$(R13_LEVELS),$(eval $(call r13_rules,$(level))))

# Views of the 1.3 partitions, one corner a session
define r13_view_rules
$(call r13_dir,$(1))/views.inputs: $(call r13_dir,$(1))/final.odb flow/views.tcl \
    flow/$(1).tcl constraints/$(1).func.sdc $(FLOW_COMMON) FORCE
	$$(call flow_stamp,$(call r13_env,$(1)) $(PNR) -threads $(FLOW_THREADS) flow/views.tcl)

$(call r13_dir,$(1))/$(1).lef: $(call r13_dir,$(1))/views.inputs
	$(call r13_env,$(1)) VIEW=abstract $(PNR) -exit -no_splash -threads $(FLOW_THREADS) \
	  -log $(call r13_dir,$(1))/views_abstract.log flow/views.tcl

$(call r13_dir,$(1))/$(1)_%.lib: $(call r13_dir,$(1))/views.inputs
	$(call r13_env,$(1)) VIEW=$$* $(PNR) -exit -no_splash -threads $(FLOW_THREADS) \
	  -log $(call r13_dir,$(1))/views_$$*.log flow/views.tcl
endef

$(foreach p,$(FLOW_PARTITIONS),$(eval $(call r13_view_rules,$(p))))

.PHONY: r13-views r13-gds r13
r13-views: $(foreach p,$(FLOW_PARTITIONS),$(call r13_dir,$(p))/$(p).lef \
  $(foreach c,$(FLOW_CORNERS),$(call r13_dir,$(p))/$(p)_$(c).lib))
r13-gds: $(foreach level,$(R13_LEVELS),r13-gds-$(level))

# Both revisions
r13:
	$(MAKE) r13-gds NORTH=0
	$(MAKE) r13-gds NORTH=1

# Pictures of the routed 1.3 levels with the spare clusters marked
define r13_image_rule
.PHONY: r13-image-$(1)
r13-image-$(1): $(call r13_dir,$(1))/final.gds $(call r13_dir,$(1))/final.def scripts/spare_picture.py
	mkdir -p doc/images
	cd scripts && $(PYTHON_EXE) spare_picture.py --gds $(abspath $(call r13_dir,$(1)))/final.gds \
	  --def $(abspath $(call r13_dir,$(1)))/final.def --lef $(FLOW_CELL_LEFS) \
	  --out $(abspath doc/images)/$(1)_r13$(FLOW_SUFFIX)_spares.png
endef

$(foreach level,$(R13_LEVELS),$(eval $(call r13_image_rule,$(level))))

.PHONY: r13-images
r13-images: $(foreach level,$(R13_LEVELS),r13-image-$(level))
