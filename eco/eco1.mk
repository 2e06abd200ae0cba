# ECO 1 (release 1.1, MISS_NEXT_HOP): the frozen RTL, model and testbench
# copied and patched, the patched top synthesized for its count and its
# equivalence, and the change made on each revision's routed top.

ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_SOURCES := $(shell git ls-files rtl tb model 2>/dev/null || find rtl tb model -type f)
ECO1_TREE := $(BUILD)/eco1

$(ECO1_TREE)/tree.inputs: $(ECO1_SOURCES) $(ECO1_PATCHES) eco/eco1.mk FORCE
	$(call tool_stamp,)

$(ECO1_TREE)/.patched: $(ECO1_TREE)/tree.inputs
	rm -rf $(ECO1_TREE)/rtl $(ECO1_TREE)/tb $(ECO1_TREE)/model
	mkdir -p $(ECO1_TREE)
	cp -r rtl tb model $(ECO1_TREE)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_TREE) < $$patch || exit 1; done
	touch $@

$(addprefix $(ECO1_TREE)/,$(ECO1_SOURCES)): $(ECO1_TREE)/.patched
	@test -f $@

.PHONY: eco-tree
eco-tree: $(ECO1_TREE)/.patched

# The change on the routed top of the revision that NORTH names, from
# release 1.0's final database, in a folder of its own: the edit and its
# route, hold repair of the change in each mode, and the final database
ECO1_DIR := $(BUILD)/sabzevar_lpm_eco1$(FLOW_SUFFIX)
eco1_env = $(subst BUILD_DIR=$(call flow_dir,sabzevar_lpm),BUILD_DIR=$(ECO1_DIR),$(call flow_env,sabzevar_lpm))
ECO1_INPUTS := flow/sabzevar_lpm.tcl flow/corners.tcl constraints/sabzevar_lpm.func.sdc \
  $(LAYOUT_HOOKS) $(FLOW_COMMON) $(foreach p,$(FLOW_PARTITIONS),$(foreach c,slow fast,$(call flow_dir,$(p))/$(p)_$(c).lib))

# $(1) stage, $(2) its start, $(3) script, $(4) more settings
define eco1_stage_rule
$(ECO1_DIR)/$(1).inputs: $(2) flow/$(3) $(ECO1_INPUTS) $(5) FORCE
	$$(call flow_stamp,$(eco1_env) $(4) $(PNR) -threads $(FLOW_THREADS) flow/$(3))

$(ECO1_DIR)/$(1).odb: $(ECO1_DIR)/$(1).inputs
	$(eco1_env) $(4) $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(ECO1_DIR)/$(1).log flow/$(3)
endef

$(eval $(call eco1_stage_rule,eco1,$(call flow_dir,sabzevar_lpm)/final.odb,eco1.tcl,,))
$(eval $(call eco1_stage_rule,eco1_func,$(ECO1_DIR)/eco1.odb,eco1_hold.tcl,ECO1_MODE=func,))
$(eval $(call eco1_stage_rule,eco1_shift,$(ECO1_DIR)/eco1_func.odb,eco1_hold.tcl,ECO1_MODE=shift,constraints/sabzevar_lpm.shift.sdc))
$(eval $(call eco1_stage_rule,final,$(ECO1_DIR)/eco1_shift.odb,eco1_final.tcl,,))

$(ECO1_DIR)/final.def $(ECO1_DIR)/final.v: $(ECO1_DIR)/final.odb
	@test -f $@

.PHONY: eco-layout
eco-layout: $(ECO1_DIR)/final.odb

# GDS of the ECO's top, with release 1.0's partitions
$(ECO1_DIR)/gds.inputs: $(ECO1_DIR)/final.def flow/gds.py $(FLOW_CELL_GDS) \
    $(foreach b,$(FLOW_PARTITIONS),$(call flow_dir,$(b))/$(b).lef $(call flow_dir,$(b))/final.gds) FORCE
	$(call flow_stamp,)

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/gds.inputs
	$(PYTHON_EXE) flow/gds.py --def $(ECO1_DIR)/final.def --top sabzevar_lpm \
	  --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(foreach b,$(FLOW_PARTITIONS),$(call flow_dir,$(b))/$(b).lef) \
	  --gds $(FLOW_CELL_GDS) --block $(foreach b,$(FLOW_PARTITIONS),$(b)=$(call flow_dir,$(b))/final.gds) \
	  --allow-empty 'fakeram.*' --scratch $(ECO1_DIR)/gds --out $@ > $(ECO1_DIR)/gds.log 2>&1 \
	  || { tail -5 $(ECO1_DIR)/gds.log; exit 1; }

.PHONY: eco-gds eco
eco-gds: $(ECO1_DIR)/final.gds

# Both revisions' ECO databases and GDS
eco:
	$(MAKE) eco-gds NORTH=0
	$(MAKE) eco-gds NORTH=1
