# The project's own checks beside the sign-off command. They read what the
# flow has built, the routed files once they exist, and build nothing.
# NORTH=1 checks the north revision's layouts in the levels' -north folders
# and writes to an output folder of its own. ECO=1 checks release 1.1: the
# ECO's top with release 1.0's partitions, and the patched RTL. R12=1 checks
# release 1.2 alike, with its new layout of the top, R13=1 release 1.3,
# every level with its spare cells, ECO2=1 release 1.4, the changed top
# on release 1.3's partitions with its patched RTL, and R15=1 release 1.5,
# every level laid out anew, the top from release 1.4's patched RTL.

BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
CHECK_THREADS := 4
CHECK_ECO := $(if $(filter 1,$(ECO)),_eco1,$(if $(filter 1,$(R12)),_r12,$(if $(filter 1,$(R13)),_r13,$(if $(filter 1,$(ECO2)),_eco2,$(if $(filter 1,$(R15)),_r15)))))
CHECK_DIR := $(BUILD)/own_checks$(CHECK_ECO)$(FLOW_SUFFIX)
CHECK_DESIGN := $(if $(filter _eco2 _r15,$(CHECK_ECO)),eco/sabzevar_lpm_eco2.json,$(if $(CHECK_ECO),eco/sabzevar_lpm_eco1.json,design.json))
CHECK_LEVELS := lpm_lane lpm_leaf sabzevar_lpm
CHECK_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x34.sv
CHECK_CELLS := $(CHECK_DIR)/cells/asap7_cells.v

# Layout folders of levels, each as the flow names it for the revision
check_top_dir := $(if $(filter _r12,$(CHECK_ECO)),$(R12_DIR),$(ECO1_DIR))
check_layouts = $(strip $(foreach level,$(1),$(if $(filter _r15,$(CHECK_ECO)),$(call r15_dir,$(level)),$(if $(filter _eco2,$(CHECK_ECO)),$(if $(filter sabzevar_lpm,$(level)),$(ECO2_DIR),$(call r13_dir,$(level))),\
  $(if $(filter _r13,$(CHECK_ECO)),$(call r13_dir,$(level)),\
  $(if $(and $(CHECK_ECO),$(filter sabzevar_lpm,$(level))),$(check_top_dir),$(call flow_dir,$(level))))))))

include tools/checks-tools.mk

$(CHECK_CELLS): scripts/scan_shift/cell_models.py
	$(PYTHON) scripts/scan_shift/cell_models.py --flow-home $(FLOW_HOME) $@

# Scan shift
# The top is simulated with the lanes' and the leaf's netlists linked in,
# since its chains 0 to 9 run through them.
scan_levels_lpm_lane := lpm_lane
scan_levels_lpm_leaf := lpm_leaf
scan_levels_sabzevar_lpm := sabzevar_lpm lpm_lane lpm_leaf
scan_holds_lpm_lane := scan_en=1
scan_holds_lpm_leaf := scan_en=1
scan_holds_sabzevar_lpm := scan_en=1 scan_mode=1
scan_clocks_lpm_lane := clk
scan_clocks_lpm_leaf := clk
scan_clocks_sabzevar_lpm := clk axi_clk

define scan_check_rule
.PHONY: check-scan-$(1)
check-scan-$(1): $(CHECK_CELLS)
	$(PYTHON) scripts/scan_shift/scan_shift.py --level $(1) --top $(1) \
	  $(addprefix --layout-dir ,$(call check_layouts,$(scan_levels_$(1)))) --cells $(CHECK_CELLS) \
	  $(addprefix --model ,$(CHECK_MODELS)) $(addprefix --clock ,$(scan_clocks_$(1))) \
	  $(addprefix --hold ,$(scan_holds_$(1))) --work $(CHECK_DIR)/scan/$(1) \
	  --simulator '$(CHECK_SIM)'
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_check_rule,$(level))))

.PHONY: check-scan
check-scan: $(addprefix check-scan-,$(CHECK_LEVELS))

# Four-state reset, on the RTL and on the three levels' netlists linked. The
# RTL takes the bench models of the SRAMs and of the kit cells that it
# instantiates; the netlists take the kit's own cell models.
.PHONY: check-xprop check-xprop-rtl check-xprop-netlist
check-xprop-rtl:
	$(PYTHON) scripts/xcheck/xcheck.py --label RTL --design $(CHECK_DESIGN) --root . \
	  $(addprefix --file ,$(wildcard tb/models/*.sv)) \
	  --work $(CHECK_DIR)/xcheck/rtl --simulator '$(CHECK_SIM)'

check-xprop-netlist: $(CHECK_CELLS)
	$(PYTHON) scripts/xcheck/xcheck.py --label netlist \
	  $(addprefix --file ,$(CHECK_CELLS) $(CHECK_MODELS)) \
	  $(addprefix --layout-dir ,$(call check_layouts,$(scan_levels_sabzevar_lpm))) \
	  --work $(CHECK_DIR)/xcheck/netlist --simulator '$(CHECK_SIM)'

check-xprop: check-xprop-rtl check-xprop-netlist

# Layout stage that the timing checks read: the routed one once every level
# has its final database and netlist, else detailed placement for all three.
# It is decided when the recipe runs, after the flow has written its files.
check_stage = $$(for folder in $(call check_layouts,$(CHECK_LEVELS)); do \
  [ -f $$folder/final.odb ] && [ -f $$folder/final.v ] || { echo detail_place; exit 0; }; \
  done; echo final)
check_source = $$([ $$stage = final ] && echo routed || echo placed)

# Runs one timing session with its output in a log and prints the script's
# own lines; a session that fails without a verdict shows the end of its log
CHECK_TIMEOUT := 1800

define check_session
echo "run: $(strip $(2)) timeout $(CHECK_TIMEOUT) $(CHECK_TIMER) -log $(3) $(1)"; \
  $(2) timeout $(CHECK_TIMEOUT) $(CHECK_TIMER) -log $(3) $(1) > $(3).out 2>&1; result=$$?; \
  grep -h '^\($(4)\)' $(3) | grep -v ': reads /'; \
  if [ $$result -ne 0 ]; then status=1; grep -q ': FAIL' $(3) || tail -5 $(3).out; fi;
endef

# Flat timing
# Routed levels are extracted afresh from their final databases with the
# kit's rules, so that the parasitics always match the netlists read. The
# sign-off keeps its own under $(BUILD)/signoff/LEVEL-VARIANT/parasitics.
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
flat_views = $(foreach partition,$(FLOW_PARTITIONS),$(call check_layouts,$(partition))/$(partition)_slow.lib)
flat_spefs = $(foreach lane,0 1 2 3,u_lane$(lane) $(CHECK_DIR)/flat/lpm_lane.spef) \
  u_leaf $(CHECK_DIR)/flat/lpm_leaf.spef - $(CHECK_DIR)/flat/sabzevar_lpm.spef

.PHONY: check-flat
check-flat:
	@mkdir -p $(CHECK_DIR)/flat
	@stage=$(check_stage); source=$(check_source); status=0; \
	echo "flat: $$source layouts of every level ($$stage)"; \
	$(foreach level,$(CHECK_LEVELS),\
	  $(call check_session,scripts/flat_timing.tcl,FLAT_STEP=parasitics FLAT_SOURCE=$$source LEVEL=$(level) FLAT_OPENROAD=$(OPENROAD) \
	    FLAT_VIEWS="$(flat_views)" FLAT_DB=$(call check_layouts,$(level))/$$stage.odb FLAT_SPEF=$(CHECK_DIR)/flat/$(level).spef,\
	    $(CHECK_DIR)/flat/$(level).parasitics.log,flat)) \
	[ $$status -eq 0 ] || { echo "flat timing: FAIL: parasitics"; exit 1; }; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  for step in reference timing; do \
	    [ $$source = routed ] || [ $$step = timing ] || continue; \
	    $(call check_session,scripts/flat_timing.tcl,FLAT_STEP=$$step FLAT_SOURCE=$$source \
	      FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=constraints/sabzevar_lpm.$$mode.sdc \
	      FLAT_NETLISTS="$(addsuffix /$$stage.v,$(call check_layouts,$(CHECK_LEVELS)))" \
	      FLAT_SPEFS="$(flat_spefs)" FLAT_REPORT=$(CHECK_DIR)/flat/$${corner}_$$mode.rpt \
	      FLAT_REFERENCE=$(CHECK_DIR)/flat/$${corner}_$$mode.reference.tcl,\
	      $(CHECK_DIR)/flat/$${corner}_$$mode.$$step.log,flat) \
	  done; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "flat timing: PASS"; else echo "flat timing: FAIL"; exit 1; fi

# Clock-tree slew of each level, on its routed layout once it has one
SLEW_CORNERS := slow typical fast
SLEW_MODES := func shift
SLEW_SDC_DIR ?= constraints
slew_views = $(foreach partition,$(FLOW_PARTITIONS),$(call check_layouts,$(partition))/$(partition)_$$corner.lib)

.PHONY: check-clock-slew
check-clock-slew:
	@mkdir -p $(CHECK_DIR)/slew
	@status=0; echo "slew: SDC from $(SLEW_SDC_DIR)"; \
	$(foreach level,$(CHECK_LEVELS),\
	  if [ -f $(call check_layouts,$(level))/final.odb ]; then stage=final; else stage=detail_place; fi; \
	  source=$(check_source); echo "slew: $(level) from its $$source layout ($$stage)"; \
	  for corner in $(SLEW_CORNERS); do for mode in $(SLEW_MODES); do \
	    $(call check_session,scripts/clock_slew.tcl,LEVEL=$(level) SLEW_SOURCE=$$source \
	      SLEW_CORNER=$$corner SLEW_MODE=$$mode SLEW_VIEWS="$(slew_views)" SLEW_DB=$(call check_layouts,$(level))/$$stage.odb \
	      SLEW_SDC=$(SLEW_SDC_DIR)/$(level).$$mode.sdc SLEW_REPORT=$(CHECK_DIR)/slew/$(level)_$${corner}_$$mode.rpt,\
	      $(CHECK_DIR)/slew/$(level)_$${corner}_$$mode.log,slew\|clock slew) \
	  done; done;) \
	if [ $$status -eq 0 ]; then echo "clock slew: PASS"; else echo "clock slew: FAIL"; exit 1; fi

# Every check runs even when one before it fails, and the target fails if
# any did
OWN_CHECKS := check-scan check-xprop check-flat check-clock-slew

.PHONY: own-checks
own-checks:
	@status=0; failed=; for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "own checks: PASS"; else echo "own checks: FAIL:$$failed"; fi; exit $$status
