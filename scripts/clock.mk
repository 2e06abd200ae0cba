# Error of the tree stage's clock estimate on a routed layout: each sink's
# arrival as the tree stage estimated it against its arrival on the routed
# layout before the hold ECO, at the slow and the fast corner. CLOCK_LAYOUT
# names the layout: sabzevar_lpm (releases 1.0 and 1.1, whose ECO keeps the
# tree), sabzevar_lpm_r12 (release 1.2), sabzevar_lpm_r15 (release 1.5,
# on the 1.5 partitions' views), or a partition's (lpm_lane, lpm_leaf,
# lpm_lane_r13, lpm_leaf_r13, lpm_lane_r15, lpm_leaf_r15). A partition is
# timed alone, without views.

CLOCK_LAYOUT ?= sabzevar_lpm
CLOCK_PARTITION := $(filter $(FLOW_PARTITIONS),$(foreach p,$(FLOW_PARTITIONS),$(patsubst $(p)%,$(p),$(CLOCK_LAYOUT))))
CLOCK_LEVEL := $(or $(CLOCK_PARTITION),sabzevar_lpm)
CLOCK_VIEWS_OF := $(if $(CLOCK_PARTITION),,$(FLOW_PARTITIONS))
CLOCK_SDC := constraints/$(CLOCK_LEVEL).func.sdc
CLOCK_TREE_STAGE ?= $(if $(filter sabzevar_lpm_r12 sabzevar_lpm_r15,$(CLOCK_LAYOUT)),clock_follow,cts)
CLOCK_DIR := $(BUILD)/clock_error/$(CLOCK_LAYOUT)$(FLOW_SUFFIX)
# Release 1.3 put spares on release 1.0's routed partitions and kept no
# tree database, so a partition's tree is read in release 1.0's folder.
CLOCK_DB_DIR := $(BUILD)/$(if $(findstring _r13,$(CLOCK_LAYOUT)),$(CLOCK_PARTITION),$(CLOCK_LAYOUT))$(FLOW_SUFFIX)
clock_view_dir = $(if $(findstring _r15,$(CLOCK_LAYOUT)),$(call r15_dir,$(1)),$(call flow_dir,$(1)))
CLOCK_CORNERS := slow fast
# A sink group whose tree is also traced stage by stage (clock-stages)
CLOCK_TREE_GROUP ?=
clock_lefs = $(foreach p,$(CLOCK_VIEWS_OF),$(call clock_view_dir,$(p))/$(p).lef)

.PHONY: clock-error
clock-error: scripts/clock_arrivals.tcl scripts/clock_error.py
	@mkdir -p $(CLOCK_DIR)
	@test -f $(CLOCK_DB_DIR)/$(CLOCK_TREE_STAGE).odb && test -f $(CLOCK_DB_DIR)/detail_route.odb \
	  || { echo "clock error: FAIL: no tree and routed databases in $(CLOCK_DB_DIR)"; exit 1; }
	@for corner in $(CLOCK_CORNERS); do for stage in $(CLOCK_TREE_STAGE) detail_route; do \
	  source=$$([ $$stage = detail_route ] && echo routed || echo estimate); \
	  stem=$(CLOCK_DIR)/$${stage}_$$corner; echo "clock error: $$stage $$corner ($$source)"; \
	  ARRIVAL_CORNER=$$corner ARRIVAL_SOURCE=$$source ARRIVAL_CLOCK_LAYER=M5 ARRIVAL_OUT=$$stem.csv ARRIVAL_TREE_GROUP=$(CLOCK_TREE_GROUP) \
	    ARRIVAL_VIEWS="$(foreach p,$(CLOCK_VIEWS_OF),$(call clock_view_dir,$(p))/$(p)_$$corner.lib)" \
	    ARRIVAL_LEFS="$(clock_lefs)" ARRIVAL_OPENROAD=$(OPENROAD) ARRIVAL_EXTRACT=flow/extract.tcl \
	    ARRIVAL_DB=$(CLOCK_DB_DIR)/$$stage.odb ARRIVAL_SDC=$(CLOCK_SDC) \
	    $(CHECK_TIMER) -log $$stem.log scripts/clock_arrivals.tcl > $$stem.out 2>&1 \
	    || { tail -3 $$stem.out; echo "clock error: FAIL: $$stage $$corner"; exit 1; }; \
	done; done
	$(PYTHON) scripts/clock_error.py --out $(CLOCK_DIR)/summary.txt \
	  $(foreach corner,$(CLOCK_CORNERS),--pair $(REVISION)-$(corner) $(CLOCK_DIR)/$(CLOCK_TREE_STAGE)_$(corner).csv \
	  $(CLOCK_DIR)/detail_route_$(corner).csv)

# Hold cells of a final layout by the paths that they serve, with the
# launch of each path at the fast corner (HOLD_CORNER=slow for the slow
# one), on the placement estimate or the routed layout's extraction
# (HOLD_SOURCE=routed). A partition's table adds the terms of each check and
# the launch nets shared by several chains, and takes the tree's error from
# clock-error of the same layout.
HOLD_DIR := $(BUILD)/hold_paths/$(CLOCK_LAYOUT)$(FLOW_SUFFIX)
HOLD_DB_DIR := $(BUILD)/$(CLOCK_LAYOUT)$(FLOW_SUFFIX)
HOLD_SOURCE ?= estimate
HOLD_CORNER ?= fast
HOLD_STEM := $(if $(filter routed,$(HOLD_SOURCE)),-routed)$(if $(filter slow,$(HOLD_CORNER)),-slow)
hold_clock_error = $(CLOCK_DIR)/$(CLOCK_TREE_STAGE)_$(HOLD_CORNER).csv $(CLOCK_DIR)/detail_route_$(HOLD_CORNER).csv
hold_env = HOLD_SDC=$(CLOCK_SDC) HOLD_CORNER=$(HOLD_CORNER) HOLD_SOURCE=$(HOLD_SOURCE) \
  HOLD_VIEWS="$(foreach p,$(CLOCK_VIEWS_OF),$(call clock_view_dir,$(p))/$(p)_$(HOLD_CORNER).lib)" \
  HOLD_LEFS="$(clock_lefs)" HOLD_OPENROAD=$(OPENROAD) HOLD_EXTRACT=flow/extract.tcl

.PHONY: hold-paths hold-paths-test
hold-paths: scripts/hold_paths.tcl scripts/hold_paths.py
	@mkdir -p $(HOLD_DIR)
	@test -f $(HOLD_DB_DIR)/final.odb || { echo "hold paths: FAIL: no final database in $(HOLD_DB_DIR)"; exit 1; }
	$(if $(CLOCK_PARTITION),@for file in $(hold_clock_error); do test -f $$file \
	  || { echo "hold paths: FAIL: no $$file (make clock-error CLOCK_LAYOUT=$(CLOCK_LAYOUT)$(if $(FLOW_SUFFIX), NORTH=1))"; exit 1; }; done)
	$(hold_env) HOLD_OUT=$(HOLD_DIR)/ends$(HOLD_STEM).csv HOLD_DB=$(HOLD_DB_DIR)/final.odb \
	  $(CHECK_TIMER) -log $(HOLD_DIR)/hold_paths$(HOLD_STEM).log scripts/hold_paths.tcl > $(HOLD_DIR)/hold_paths$(HOLD_STEM).out 2>&1 \
	  || { tail -3 $(HOLD_DIR)/hold_paths$(HOLD_STEM).out; exit 1; }
	$(PYTHON) scripts/hold_paths.py $(CLOCK_LAYOUT)$(FLOW_SUFFIX)=$(HOLD_DIR)/ends$(HOLD_STEM).csv \
	  $(if $(CLOCK_PARTITION),--detail --clock-error $(hold_clock_error)) --out $(HOLD_DIR)/summary$(HOLD_STEM).txt

# The grouping on bad inputs, each of which must fail: the lane's tree
# database, which holds no hold cell yet, a session log in place of the
# table, and a tree table that lacks a capture pin. The last case starts
# from the release 1.3 lane's own outputs of clock-error and hold-paths.
HOLD_TEST := $(BUILD)/hold_paths_test$(FLOW_SUFFIX)
HOLD_TEST_LAYOUT := $(BUILD)/hold_paths/lpm_lane_r13$(FLOW_SUFFIX)
HOLD_TEST_TREE := $(BUILD)/clock_error/lpm_lane_r13$(FLOW_SUFFIX)

hold-paths-test: scripts/hold_paths.tcl scripts/hold_paths.py
	@for file in $(HOLD_TEST_LAYOUT)/ends.csv $(HOLD_TEST_TREE)/cts_fast.csv $(HOLD_TEST_TREE)/detail_route_fast.csv; do \
	  test -f $$file || { echo "hold paths test: FAIL: no $$file (make clock-error hold-paths CLOCK_LAYOUT=lpm_lane_r13)"; exit 1; }; done
	rm -rf $(HOLD_TEST)
	mkdir -p $(HOLD_TEST)
	@if HOLD_SDC=constraints/lpm_lane.func.sdc HOLD_VIEWS= HOLD_OUT=$(HOLD_TEST)/no_hold_cells.csv \
	    HOLD_DB=$(call flow_dir,lpm_lane)/cts.odb $(CHECK_TIMER) scripts/hold_paths.tcl > $(HOLD_TEST)/no_hold_cells.log 2>&1; then \
	  echo "hold paths test: the tree database was read without complaint" >&2; exit 1; fi
	grep "FAIL: no hold cell" $(HOLD_TEST)/no_hold_cells.log
	@if $(PYTHON) scripts/hold_paths.py lane=$(HOLD_TEST)/no_hold_cells.log --out $(HOLD_TEST)/log.txt \
	    > $(HOLD_TEST)/no_table.log 2>&1; then echo "hold paths test: a log was read as a table" >&2; exit 1; fi
	grep "FAIL: .* has no table" $(HOLD_TEST)/no_table.log
	grep -v "u_macro/clk," $(HOLD_TEST_TREE)/detail_route_fast.csv > $(HOLD_TEST)/no_macro_clocks.csv
	@if $(PYTHON) scripts/hold_paths.py lane=$(HOLD_TEST_LAYOUT)/ends.csv --detail --clock-error \
	    $(HOLD_TEST_TREE)/cts_fast.csv $(HOLD_TEST)/no_macro_clocks.csv --out $(HOLD_TEST)/tree.txt \
	    > $(HOLD_TEST)/no_macro_clocks.log 2>&1; then echo "hold paths test: a missing clock pin went unseen" >&2; exit 1; fi
	grep "FAIL: no clock arrival" $(HOLD_TEST)/no_macro_clocks.log
	@echo "hold paths test: PASS (no hold cells, no table and a missing clock pin each refused)"

# The estimate's error stage by stage above one sink group
# (CLOCK_TREE_GROUP: egress, ingress, update_engine, axi_regs, other,
# partition or sram), at both corners, with the routed layers of the nets
# from the final DEF; runs clock-error for that group first
CLOCK_STAGES = $(CLOCK_DIR)/stages-$(CLOCK_TREE_GROUP).txt
clock_tree_file = $(CLOCK_DIR)/$(1)_$(2).csv.tree-$(CLOCK_TREE_GROUP).csv

.PHONY: clock-stages clock-stages-test
clock-stages: clock-error scripts/clock_stages.py
	@test -n "$(CLOCK_TREE_GROUP)" || { echo "clock stages: FAIL: no CLOCK_TREE_GROUP given"; exit 1; }
	@rm -f $(CLOCK_STAGES)
	@for corner in $(CLOCK_CORNERS); do \
	  $(PYTHON) scripts/clock_stages.py --label $(REVISION)-$$corner-$(CLOCK_TREE_GROUP) \
	    --estimate $(call clock_tree_file,$(CLOCK_TREE_STAGE),$$corner) \
	    --routed $(call clock_tree_file,detail_route,$$corner) \
	    --def $(CLOCK_DB_DIR)/final.def >> $(CLOCK_STAGES) || exit 1; \
	done
	@cat $(CLOCK_STAGES)

# The stage script on altered copies of the fast corner's tree files, each of
# which must fail: a pin missing from the routed tree, and a pin hung below
# another driver
CLOCK_STAGES_TEST := $(BUILD)/clock_stages_test

clock-stages-test: scripts/clock_stages.py
	@test -n "$(CLOCK_TREE_GROUP)" || { echo "clock stages test: FAIL: no CLOCK_TREE_GROUP given"; exit 1; }
	rm -rf $(CLOCK_STAGES_TEST)
	mkdir -p $(CLOCK_STAGES_TEST)
	$(PYTHON) scripts/clock_stages.py --estimate $(call clock_tree_file,$(CLOCK_TREE_STAGE),fast) \
	  --routed $(call clock_tree_file,detail_route,fast) > $(CLOCK_STAGES_TEST)/unchanged.txt
	sed '$$d' $(call clock_tree_file,detail_route,fast) > $(CLOCK_STAGES_TEST)/missing_pin.csv
	awk -F, 'NR == 2 { $$3 = "elsewhere/Y" } { print }' OFS=, \
	  $(call clock_tree_file,detail_route,fast) > $(CLOCK_STAGES_TEST)/other_driver.csv
	@for case in missing_pin:'hold different pins' other_driver:'hangs below'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(PYTHON) scripts/clock_stages.py --estimate $(call clock_tree_file,$(CLOCK_TREE_STAGE),fast) \
	      --routed $(CLOCK_STAGES_TEST)/$$name.csv > $(CLOCK_STAGES_TEST)/$$name.log 2>&1; then \
	    echo "clock stages test: $$name was read without complaint" >&2; exit 1; fi; \
	  cat $(CLOCK_STAGES_TEST)/$$name.log; \
	  grep -q "$$message" $(CLOCK_STAGES_TEST)/$$name.log || { \
	    echo "clock stages test: $$name failed without the expected message" >&2; exit 1; }; \
	  echo "clock stages test: $$name refused"; \
	done
	@echo "clock stages test: PASS (unchanged trees read, both altered copies refused)"
