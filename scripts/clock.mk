# Error of the tree stage's clock estimate on the routed top: each sink's
# arrival as the tree stage estimated it against its arrival on the routed
# layout before the hold ECO, at the slow and the fast corner. CLOCK_LAYOUT
# names the top's layout: sabzevar_lpm (releases 1.0 and 1.1, whose ECO
# keeps the tree) or sabzevar_lpm_r12 (release 1.2).

CLOCK_LAYOUT ?= sabzevar_lpm
CLOCK_TREE_STAGE ?= $(if $(findstring r12,$(CLOCK_LAYOUT)),clock_follow,cts)
CLOCK_DIR := $(BUILD)/clock_error/$(CLOCK_LAYOUT)$(FLOW_SUFFIX)
CLOCK_DB_DIR := $(BUILD)/$(CLOCK_LAYOUT)$(FLOW_SUFFIX)
CLOCK_CORNERS := slow fast
# A sink group whose tree is also traced stage by stage (clock-stages)
CLOCK_TREE_GROUP ?=
clock_lefs = $(foreach p,$(FLOW_PARTITIONS),$(call flow_dir,$(p))/$(p).lef)

.PHONY: clock-error
clock-error: scripts/clock_arrivals.tcl scripts/clock_error.py
	@mkdir -p $(CLOCK_DIR)
	@test -f $(CLOCK_DB_DIR)/$(CLOCK_TREE_STAGE).odb && test -f $(CLOCK_DB_DIR)/detail_route.odb \
	  || { echo "clock error: FAIL: no tree and routed databases in $(CLOCK_DB_DIR)"; exit 1; }
	@for corner in $(CLOCK_CORNERS); do for stage in $(CLOCK_TREE_STAGE) detail_route; do \
	  source=$$([ $$stage = detail_route ] && echo routed || echo estimate); \
	  stem=$(CLOCK_DIR)/$${stage}_$$corner; echo "clock error: $$stage $$corner ($$source)"; \
	  ARRIVAL_CORNER=$$corner ARRIVAL_SOURCE=$$source ARRIVAL_CLOCK_LAYER=M5 ARRIVAL_OUT=$$stem.csv ARRIVAL_TREE_GROUP=$(CLOCK_TREE_GROUP) \
	    ARRIVAL_VIEWS="$(foreach p,$(FLOW_PARTITIONS),$(call flow_dir,$(p))/$(p)_$$corner.lib)" \
	    ARRIVAL_LEFS="$(clock_lefs)" ARRIVAL_OPENROAD=$(OPENROAD) ARRIVAL_EXTRACT=flow/extract.tcl \
	    ARRIVAL_DB=$(CLOCK_DB_DIR)/$$stage.odb ARRIVAL_SDC=constraints/sabzevar_lpm.func.sdc \
	    $(CHECK_TIMER) -log $$stem.log scripts/clock_arrivals.tcl > $$stem.out 2>&1 \
	    || { tail -3 $$stem.out; echo "clock error: FAIL: $$stage $$corner"; exit 1; }; \
	done; done
	$(PYTHON) scripts/clock_error.py --out $(CLOCK_DIR)/summary.txt \
	  $(foreach corner,$(CLOCK_CORNERS),--pair $(REVISION)-$(corner) $(CLOCK_DIR)/$(CLOCK_TREE_STAGE)_$(corner).csv \
	  $(CLOCK_DIR)/detail_route_$(corner).csv)

# Hold cells of the top's final layout by the paths that they serve, with
# the launch of each path at the fast corner
HOLD_DIR := $(BUILD)/hold_paths/$(CLOCK_LAYOUT)$(FLOW_SUFFIX)

.PHONY: hold-paths
hold-paths: scripts/hold_paths.tcl scripts/hold_paths.py
	@mkdir -p $(HOLD_DIR)
	@test -f $(CLOCK_DB_DIR)/final.odb || { echo "hold paths: FAIL: no final database in $(CLOCK_DB_DIR)"; exit 1; }
	HOLD_OUT=$(HOLD_DIR)/ends.csv HOLD_DB=$(CLOCK_DB_DIR)/final.odb HOLD_SDC=constraints/sabzevar_lpm.func.sdc \
	  HOLD_VIEWS="$(foreach p,$(FLOW_PARTITIONS),$(call flow_dir,$(p))/$(p)_fast.lib)" \
	  $(CHECK_TIMER) -log $(HOLD_DIR)/hold_paths.log scripts/hold_paths.tcl > $(HOLD_DIR)/hold_paths.out 2>&1 \
	  || { tail -3 $(HOLD_DIR)/hold_paths.out; exit 1; }
	$(PYTHON) scripts/hold_paths.py $(CLOCK_LAYOUT)$(FLOW_SUFFIX)=$(HOLD_DIR)/ends.csv --out $(HOLD_DIR)/summary.txt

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
