# The project's own checks beside the sign-off command: scan shift through
# every chain, four-state reset, flat timing across the hierarchy and
# clock-path slew. Each reads what the flow has built and fails on a missing
# file; none builds anything itself.

BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
CHECK_THREADS := 4
CHECK_DIR := $(BUILD)/own_checks
CHECK_LEVELS := lpm_lane lpm_leaf sabzevar_lpm

include tools/checks-tools.mk

# The routed netlist of a level once the flow has written it, the placed one
# before; CHECK_NETLIST_<level> names another
check_netlist = $(or $(CHECK_NETLIST_$(1)),$(firstword $(wildcard $(BUILD)/$(1)/final.v) $(BUILD)/$(1)/detail_place.v))

CHECK_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x34.sv
CHECK_CELLS := $(CHECK_DIR)/cells/asap7_cells.v

$(CHECK_CELLS): scripts/scan_shift/cell_models.py
	$(PYTHON) scripts/scan_shift/cell_models.py --flow-home $(FLOW_HOME) $@

# Scan shift
scan_netlists_lpm_lane = $(call check_netlist,lpm_lane)
scan_netlists_lpm_leaf = $(call check_netlist,lpm_leaf)
scan_netlists_sabzevar_lpm = $(foreach level,sabzevar_lpm lpm_lane lpm_leaf,$(call check_netlist,$(level)))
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
	  $(addprefix --netlist ,$(scan_netlists_$(1))) --cells $(CHECK_CELLS) \
	  $(addprefix --model ,$(CHECK_MODELS)) $(addprefix --clock ,$(scan_clocks_$(1))) \
	  $(addprefix --hold ,$(scan_holds_$(1))) --work $(CHECK_DIR)/scan/$(1) \
	  --simulator '$(CHECK_SIM)'
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_check_rule,$(level))))

.PHONY: check-scan
check-scan: $(addprefix check-scan-,$(CHECK_LEVELS))

# Four-state reset, on the RTL and on the netlists of the three levels
.PHONY: check-xprop check-xprop-rtl check-xprop-netlist
check-xprop-rtl:
	$(PYTHON) scripts/xcheck/xcheck.py --label RTL --design design.json \
	  $(addprefix --file ,$(CHECK_MODELS) tb/models/icg_cell.sv) --work $(CHECK_DIR)/xcheck/rtl \
	  --simulator '$(CHECK_SIM)'

check-xprop-netlist: $(CHECK_CELLS)
	$(PYTHON) scripts/xcheck/xcheck.py --label netlist \
	  $(addprefix --file ,$(CHECK_CELLS) $(CHECK_MODELS) $(scan_netlists_sabzevar_lpm)) \
	  --work $(CHECK_DIR)/xcheck/netlist --simulator '$(CHECK_SIM)'

check-xprop: check-xprop-rtl check-xprop-netlist

.PHONY: own-checks
own-checks: check-scan check-xprop
