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
clock_lefs = $(foreach p,$(FLOW_PARTITIONS),$(call flow_dir,$(p))/$(p).lef)

.PHONY: clock-error
clock-error: scripts/clock_arrivals.tcl scripts/clock_error.py
	@mkdir -p $(CLOCK_DIR)
	@test -f $(CLOCK_DB_DIR)/$(CLOCK_TREE_STAGE).odb && test -f $(CLOCK_DB_DIR)/detail_route.odb \
	  || { echo "clock error: FAIL: no tree and routed databases in $(CLOCK_DB_DIR)"; exit 1; }
	@for corner in $(CLOCK_CORNERS); do for stage in $(CLOCK_TREE_STAGE) detail_route; do \
	  source=$$([ $$stage = detail_route ] && echo routed || echo estimate); \
	  stem=$(CLOCK_DIR)/$${stage}_$$corner; echo "clock error: $$stage $$corner ($$source)"; \
	  ARRIVAL_CORNER=$$corner ARRIVAL_SOURCE=$$source ARRIVAL_CLOCK_LAYER=M5 ARRIVAL_OUT=$$stem.csv \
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
