# ECO 2 (release 1.4, LANE_DISABLE): the frozen RTL, model and testbench
# copied and patched as for release 1.1 and then for this change, and the
# patched top synthesized for its count and its equivalence.

ECO2_PATCHES := $(sort $(wildcard eco/eco1_*.patch)) $(sort $(wildcard eco/eco2_*.patch))
ECO2_TREE := $(BUILD)/eco2

$(ECO2_TREE)/tree.inputs: $(ECO1_SOURCES) $(ECO2_PATCHES) eco/eco2.mk FORCE
	$(call tool_stamp,)

$(ECO2_TREE)/.patched: $(ECO2_TREE)/tree.inputs
	rm -rf $(ECO2_TREE)/rtl $(ECO2_TREE)/tb $(ECO2_TREE)/model
	mkdir -p $(ECO2_TREE)
	cp -r rtl tb model $(ECO2_TREE)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_TREE) < $$patch || exit 1; done
	touch $@

$(addprefix $(ECO2_TREE)/,$(ECO1_SOURCES)): $(ECO2_TREE)/.patched
	@test -f $@

.PHONY: eco2-tree
eco2-tree: $(ECO2_TREE)/.patched

eco-tree: eco2-tree

# The change on release 1.3's routed top of the revision that NORTH names,
# in a folder of its own: the spares wired and the touched nets routed,
# then the final database
ECO2_DIR := $(BUILD)/sabzevar_lpm_eco2$(FLOW_SUFFIX)
ECO2_START := $(call r13_dir,sabzevar_lpm)
ECO2_SETTINGS := flow/sabzevar_lpm_eco2.tcl
eco2_env = LEVEL=sabzevar_lpm BUILD_ROOT=$(R13_ROOT) BUILD_DIR=$(ECO2_DIR) THREADS=$(FLOW_THREADS) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) OPENROAD=$(OPENROAD) NORTH=$(NORTH) NETLIST=$(BUILD)/sabzevar_lpm_eco2/synth.v \
  FUNC_SDC=constraints/sabzevar_lpm.func.sdc RELEASE_SETTINGS=$(ECO2_SETTINGS) START_DIR=$(ECO2_START)
ECO2_INPUTS := flow/sabzevar_lpm.tcl flow/sabzevar_lpm_r12.tcl flow/sabzevar_lpm_r13.tcl $(ECO2_SETTINGS) \
  flow/corners.tcl constraints/sabzevar_lpm.func.sdc $(LAYOUT_HOOKS) $(FLOW_COMMON) $(r13_views_sabzevar_lpm)

# $(1) stage, $(2) its start, $(3) script
define eco2_stage_rule
$(ECO2_DIR)/$(1).inputs: $(2) flow/$(3) $(ECO2_INPUTS) FORCE
	$$(call flow_stamp,$(eco2_env) $(PNR) -threads $(FLOW_THREADS) flow/$(3))

$(ECO2_DIR)/$(1).odb: $(ECO2_DIR)/$(1).inputs
	$(eco2_env) $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(ECO2_DIR)/$(1).log flow/$(3)
endef

$(eval $(call eco2_stage_rule,eco2,$(ECO2_START)/final.odb,eco2.tcl))
$(eval $(call eco2_stage_rule,final,$(ECO2_DIR)/eco2.odb,final.tcl))

$(ECO2_DIR)/final.def $(ECO2_DIR)/final.v: $(ECO2_DIR)/final.odb
	@test -f $@

# GDS of the changed top, with release 1.3's partitions
$(ECO2_DIR)/gds.inputs: $(ECO2_DIR)/final.def flow/gds.py $(FLOW_CELL_GDS) \
    $(foreach b,$(FLOW_PARTITIONS),$(call r13_dir,$(b))/$(b).lef $(call r13_dir,$(b))/final.gds) FORCE
	$(call flow_stamp,)

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/gds.inputs
	$(PYTHON_EXE) flow/gds.py --def $(ECO2_DIR)/final.def --top sabzevar_lpm \
	  --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(foreach b,$(FLOW_PARTITIONS),$(call r13_dir,$(b))/$(b).lef) \
	  --gds $(FLOW_CELL_GDS) --block $(foreach b,$(FLOW_PARTITIONS),$(b)=$(call r13_dir,$(b))/final.gds) \
	  --allow-empty 'fakeram.*' --scratch $(ECO2_DIR)/gds --out $@ > $(ECO2_DIR)/gds.log 2>&1 \
	  || { tail -5 $(ECO2_DIR)/gds.log; exit 1; }

.PHONY: eco2-layout eco2-gds eco2
eco2-layout: $(ECO2_DIR)/final.odb
eco2-gds: $(ECO2_DIR)/final.gds

# Both revisions
eco2:
	$(MAKE) eco2-gds NORTH=0
	$(MAKE) eco2-gds NORTH=1

# Picture of the changed top with the spares that the change used marked
.PHONY: eco2-image
eco2-image: $(ECO2_DIR)/final.gds $(ECO2_DIR)/final.def scripts/spare_picture.py
	mkdir -p doc/images
	cd scripts && $(PYTHON_EXE) spare_picture.py --gds $(abspath $(ECO2_DIR))/final.gds \
	  --def $(abspath $(ECO2_DIR))/final.def --lef $(FLOW_CELL_LEFS) \
	  --used $$(cat $(abspath $(ECO2_DIR))/eco2.spares) \
	  --out $(abspath doc/images)/sabzevar_lpm_eco2$(FLOW_SUFFIX)_spares.png
