# Cells of every final layout by class

BUILD ?= build
PYTHON ?= python3

CELL_DIR := $(BUILD)/cell_classes
CELL_SCRIPT := scripts/cell_classes.py

# Layouts of each release, named by their folders under $(BUILD)
CELL_LAYOUTS_1.0 := lpm_lane lpm_lane-north lpm_leaf lpm_leaf-north sabzevar_lpm sabzevar_lpm-north
CELL_LAYOUTS_1.1 := sabzevar_lpm_eco1 sabzevar_lpm_eco1-north
CELL_LAYOUTS_1.2 := sabzevar_lpm_r12 sabzevar_lpm_r12-north
CELL_LAYOUTS_1.3 := lpm_lane_r13 lpm_lane_r13-north lpm_leaf_r13 lpm_leaf_r13-north sabzevar_lpm_r13 sabzevar_lpm_r13-north
CELL_LAYOUTS_1.4 := sabzevar_lpm_eco2 sabzevar_lpm_eco2-north
CELL_LAYOUTS_1.5 := lpm_lane_r15 lpm_lane_r15-north lpm_leaf_r15 lpm_leaf_r15-north sabzevar_lpm_r15 sabzevar_lpm_r15-north
CELL_RELEASES ?= 1.0 1.1 1.2 1.3 1.4 1.5
# Release 1.5's tries of the leaf with clock gates from synthesis
# (R15_LEAF_GATES in flow/r15.mk), counted with make cell-classes-gates
CELL_LAYOUTS_gates := lpm_leaf_r15_gates_all lpm_leaf_r15_gates_idle lpm_leaf_r15_gates_all_wide \
  lpm_leaf_r15_gates_all_wide-north

# Netlist that names each layout's logic, and the module it holds
# The ECO placed its cells on release 1.0's routed top, so release 1.1 keeps
# 1.0's instance names. The patched synthesis renames the internal cells.
# Release 1.3 keeps the names of the layouts that it adds spares to, and
# release 1.4 those of release 1.3. Release 1.5 is laid out anew from release
# 1.0's netlists of the partitions and release 1.4's of the top.
cell_netlist_lpm_lane := $(BUILD)/lpm_lane/synth.v
cell_netlist_lpm_leaf := $(BUILD)/lpm_leaf/synth.v
cell_netlist_sabzevar_lpm := $(BUILD)/sabzevar_lpm/synth.v
cell_netlist_sabzevar_lpm_eco1 := $(BUILD)/sabzevar_lpm/synth.v
cell_netlist_sabzevar_lpm_r12 := $(BUILD)/sabzevar_lpm_eco1/synth.v
cell_level_sabzevar_lpm_eco1 := sabzevar_lpm
cell_level_sabzevar_lpm_r12 := sabzevar_lpm
cell_netlist_lpm_lane_r13 := $(cell_netlist_lpm_lane)
cell_netlist_lpm_leaf_r13 := $(cell_netlist_lpm_leaf)
cell_netlist_sabzevar_lpm_r13 := $(cell_netlist_sabzevar_lpm_r12)
cell_level_lpm_lane_r13 := lpm_lane
cell_level_lpm_leaf_r13 := lpm_leaf
cell_level_sabzevar_lpm_r13 := sabzevar_lpm
cell_netlist_sabzevar_lpm_eco2 := $(cell_netlist_sabzevar_lpm_r12)
cell_level_sabzevar_lpm_eco2 := sabzevar_lpm
cell_netlist_lpm_lane_r15 := $(cell_netlist_lpm_lane)
cell_netlist_lpm_leaf_r15 := $(cell_netlist_lpm_leaf)
cell_netlist_sabzevar_lpm_r15 := $(BUILD)/sabzevar_lpm_eco2/synth.v
cell_level_lpm_lane_r15 := lpm_lane
cell_level_lpm_leaf_r15 := lpm_leaf
cell_level_sabzevar_lpm_r15 := sabzevar_lpm
cell_netlist_lpm_leaf_r15_gates_all := $(BUILD)/lpm_leaf_gates_all/netlist.v
cell_netlist_lpm_leaf_r15_gates_all_wide := $(BUILD)/lpm_leaf_gates_all/netlist.v
cell_netlist_lpm_leaf_r15_gates_idle := $(BUILD)/lpm_leaf_gates_idle/netlist.v
cell_level_lpm_leaf_r15_gates_all := lpm_leaf
cell_level_lpm_leaf_r15_gates_all_wide := lpm_leaf
cell_level_lpm_leaf_r15_gates_idle := lpm_leaf

cell_layout = $(patsubst %-north,%,$(1))
cell_netlist = $(cell_netlist_$(call cell_layout,$(1)))
cell_level = $(or $(cell_level_$(call cell_layout,$(1))),$(call cell_layout,$(1)))
cell_inputs = $(BUILD)/$(1)/final.def $(call cell_netlist,$(1)) $(CELL_SCRIPT)

# The count reads the layout and never builds it: the DEF and the netlist
# are summed into a stamp instead of being prerequisites, since the flow's
# own rules for them would start a layout or a synthesis run.
$(CELL_DIR)/%.inputs: FORCE
	@mkdir -p $(dir $@)
	@for file in $(call cell_inputs,$*); do \
	  test -f $$file || { echo "cell classes: $$file is missing" >&2; exit 1; }; done
	@sha256sum $(call cell_inputs,$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PRECIOUS: $(CELL_DIR)/%.inputs

$(CELL_DIR)/%.csv: $(CELL_DIR)/%.inputs
	$(PYTHON) $(CELL_SCRIPT) --def $(BUILD)/$*/final.def --netlist $(call cell_netlist,$*) \
	  --level $(call cell_level,$*) --name $* --out $@.new --masters $(CELL_DIR)/$*.masters.csv
	mv -f $@.new $@

cell_csvs = $(foreach layout,$(CELL_LAYOUTS_$(1)),$(CELL_DIR)/$(layout).csv)

define cell_release_rule
.PHONY: cell-classes-$(1)
cell-classes-$(1): $(call cell_csvs,$(1))
	@$(PYTHON) $(CELL_SCRIPT) --summary $$^
endef

$(foreach release,1.0 1.1 1.2 1.3 1.4 1.5 gates,$(eval $(call cell_release_rule,$(release))))

# Every release, or those that CELL_RELEASES names ("1.0 1.1" before 1.2 is built)
.PHONY: cell-classes
cell-classes: $(foreach release,$(CELL_RELEASES),$(call cell_csvs,$(release)))
	@$(PYTHON) $(CELL_SCRIPT) --summary $^

# The count must refuse a layout with a cell that no class takes, and one
# whose components don't add up to its COMPONENTS line
CELL_TEST_DIR := $(CELL_DIR)/test
CELL_TEST_LAYOUT := lpm_lane-north
CELL_TEST_ARGS := --netlist $(call cell_netlist,$(CELL_TEST_LAYOUT)) --level $(call cell_level,$(CELL_TEST_LAYOUT))
CELL_TEST_CELL := unknown_stage_cell_0

.PHONY: cell-classes-test
cell-classes-test:
	rm -rf $(CELL_TEST_DIR)
	mkdir -p $(CELL_TEST_DIR)
	$(PYTHON) $(CELL_SCRIPT) --def $(BUILD)/$(CELL_TEST_LAYOUT)/final.def $(CELL_TEST_ARGS) \
	  --out $(CELL_TEST_DIR)/unchanged.csv > $(CELL_TEST_DIR)/unchanged.log
	awk '/^COMPONENTS / { print "COMPONENTS " $$2 + 1 " ;"; \
	  print "    - $(CELL_TEST_CELL) BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;"; next } { print }' \
	  $(BUILD)/$(CELL_TEST_LAYOUT)/final.def > $(CELL_TEST_DIR)/unknown_cell.def
	awk '/^COMPONENTS / { print "COMPONENTS " $$2 + 1 " ;"; next } { print }' \
	  $(BUILD)/$(CELL_TEST_LAYOUT)/final.def > $(CELL_TEST_DIR)/short_count.def
	@for case in unknown_cell:'unclassified instances.*$(CELL_TEST_CELL) (BUFx2_ASAP7_75t_L)' \
	    short_count:'COMPONENTS gives [0-9]*, the section holds'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(PYTHON) $(CELL_SCRIPT) --def $(CELL_TEST_DIR)/$$name.def $(CELL_TEST_ARGS) \
	      --out $(CELL_TEST_DIR)/$$name.csv > $(CELL_TEST_DIR)/$$name.log 2>&1; then \
	    echo "cell classes test: $$name.def was counted without complaint" >&2; exit 1; fi; \
	  cat $(CELL_TEST_DIR)/$$name.log; \
	  grep -q "$$message" $(CELL_TEST_DIR)/$$name.log || { \
	    echo "cell classes test: $$name.def failed without the expected message" >&2; exit 1; }; \
	  test ! -e $(CELL_TEST_DIR)/$$name.csv || { \
	    echo "cell classes test: $$name.def left a CSV" >&2; exit 1; }; \
	  echo "cell classes test: $$name.def refused"; \
	done
	@echo "cell classes test: PASS ($(CELL_TEST_LAYOUT) counted, both altered copies refused)"

FORCE:
