# Tool commands: synthesis (gatesyn), layout (laypnr), simulation (poppy) and
# equivalence (eqcheck), with the synthesis and equivalence rules of each level

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

GATESYN ?= gatesyn
PNR ?= laypnr
OPENROAD ?= openroad
POPPY ?= poppy
EQCHECK ?= eqcheck

TOOL_LEVELS := lpm_lane lpm_leaf sabzevar_lpm

# Libraries
# SS corner for synthesis. LVT comes first, so flops and ties are LVT;
# SYNTH_SLVT=1 adds the SLVT logic cells for paths that need them. The
# macros come last, since the first library sets the units (ps, fF).
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_SLVT ?= 0
SYNTH_LIBS := $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach group,INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120,\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
ifeq ($(SYNTH_SLVT),1)
SYNTH_LIBS += $(foreach group,INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
endif
SYNTH_LIBS += $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_256x34.lib

# RTL of each level, in the order of its design description. An ECO level
# is the top's patched copy: its own name, the top's module and constraints.
TOOL_LEVELS += sabzevar_lpm_eco1 sabzevar_lpm_eco2
design_json_lpm_lane := designs/lpm_lane.json
design_json_lpm_leaf := designs/lpm_leaf.json
design_json_sabzevar_lpm := design.json
design_json_sabzevar_lpm_eco1 := eco/sabzevar_lpm_eco1.json
synth_top_sabzevar_lpm_eco1 := sabzevar_lpm
design_json_sabzevar_lpm_eco2 := eco/sabzevar_lpm_eco2.json
synth_top_sabzevar_lpm_eco2 := sabzevar_lpm
synth_top = $(or $(synth_top_$(1)),$(1))
rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(design_json_$(1)))

# Tries of release 1.5's leaf (R15_LEAF_GATES in flow/r15.mk): release
# 1.0's RTL with clock gates made from its registers' enables, on every
# enable (all), or on all but the return buffers' waiting queue, head,
# tail and response registers (idle), which load in every cycle at the
# rated four lookups a cycle.
TOOL_LEVELS += lpm_leaf_gates_all lpm_leaf_gates_idle
design_json_lpm_leaf_gates_all := designs/lpm_leaf.json
design_json_lpm_leaf_gates_idle := designs/lpm_leaf.json
synth_top_lpm_leaf_gates_all := lpm_leaf
synth_top_lpm_leaf_gates_idle := lpm_leaf
synth_options_lpm_leaf_gates_all := gate=ICGx2_ASAP7_75t_L
synth_options_lpm_leaf_gates_idle := gate=ICGx2_ASAP7_75t_L \
  $(addprefix gate_except=g_lane*.u_buffer.,waiting_q* head_q* tail_q* rsp_*)
# The same question for the lane, whose registers all sit behind the RTL's
# stage gates: synthesis alone, to count the gates that it can make
TOOL_LEVELS += lpm_lane_gates_all
design_json_lpm_lane_gates_all := designs/lpm_lane.json
synth_top_lpm_lane_gates_all := lpm_lane
synth_options_lpm_lane_gates_all := gate=ICGx2_ASAP7_75t_L

# The top is built with its partitions as black boxes.
synth_boxes_sabzevar_lpm := lpm_lane lpm_leaf
synth_boxes_sabzevar_lpm_eco1 := lpm_lane lpm_leaf
synth_boxes_sabzevar_lpm_eco2 := lpm_lane lpm_leaf

GATESYN_VERSION := $(shell $(GATESYN) --version 2>&1)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>&1)

# Rewrites the stamp $@ only when the sums of its inputs or the words given
# change, so that a rule behind it runs on a change of content alone
define tool_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo '$(1)' >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Synthesis of one level, and its cell counts
define synth_rules
$(BUILD)/$(1)/synth.inputs: $(call rtl_files,$(1)) constraints/$(call synth_top,$(1)).func.sdc \
    tools/synth.tcl tools/tools.mk FORCE
	$$(call tool_stamp,$(GATESYN_VERSION) THREADS=$(THREADS) $(SYNTH_LIBS) $(synth_options_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	rm -rf $(BUILD)/$(1)/stages $(BUILD)/$(1)/synth.v
	SYNTH_LIBS="$(SYNTH_LIBS)" $(GATESYN) tools/synth.tcl $(call synth_top,$(1)) $(BUILD)/$(1) \
	  constraints/$(call synth_top,$(1)).func.sdc $(THREADS) $(addprefix box=,$(synth_boxes_$(1))) \
	  $(synth_options_$(1)) $(call rtl_files,$(1)) > $(BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(BUILD)/$(1)/synth.log || true

$(BUILD)/$(1)/counts.txt: $(BUILD)/$(1)/synth.v
	awk -f tools/counts.awk $(BUILD)/$(1)/cells.txt > $$@
	@cat $$@

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/counts.txt
endef

$(foreach level,$(TOOL_LEVELS),$(eval $(call synth_rules,$(level))))

# Equivalence of a level's netlist with its RTL
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one folder
# below. EQ_NETLIST_<level> names a later netlist of the same synthesis run,
# such as the layout's. The scan outputs are taken off both designs, since
# the layout stitches the chains, and scan_en is held at 0. The libraries
# cover every Vt that repair may bring in.
EQ_BUDGET_S ?= 3600
EQ_MODE ?= replace
EQ_GOLDEN_X ?=
EQ_EXTRA ?=
EQ_LIBS := $(foreach group,SEQ_LVT_SS_nldm_220123 SEQ_SLVT_SS_nldm_220123,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group).lib) \
  $(foreach vt,LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)) \
  $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_256x34.lib
eq_netlist = $(or $(EQ_NETLIST_$(1)),$(BUILD)/$(1)/synth.v)
eq_dir = $(realpath $(BUILD))/$(1)/eqcheck

define eqcheck_rules
.PHONY: eqcheck-$(1)
eqcheck-$(1): $(call eq_netlist,$(1))
	rm -rf $(call eq_dir,$(1))
	mkdir -p $(call eq_dir,$(1))/in
	$(PYTHON) tools/drop_outputs.py $(call eq_netlist,$(1)) $(call eq_dir,$(1))/in/netlist.v $(call synth_top,$(1)) scan_out
	cp -r $(or $(eq_hints_$(1)),$(BUILD)/$(1)/stages) $(call eq_dir,$(1))/in/stages
	$(GATESYN) ref --top $(call synth_top,$(1)) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(synth_boxes_$(1))) \
	  --remove-port scan_out --ignore-assertions --threads $(THREADS) -o $(call eq_dir,$(1))/in/ref.v \
	  --findings $(call eq_dir,$(1))/in/findings.txt $(call rtl_files,$(1))
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(call synth_top,$(1))'" \
	  "verilog_design2_top: '$(call synth_top,$(1))'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	  "mode: $(EQ_MODE)" \
	  $(EQ_EXTRA) \
	  "golden_x: $(or $(EQ_GOLDEN_X),$(eq_golden_x_$(1)),free)" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(eq_clocks_$(1)))]" \
	  $(if $(word 2,$(eq_clocks_$(1))),"control_rule: off") \
	  "constants: {scan_en: 0$(eq_constants_$(1))}" \
	  $(if $(eq_reset_$(1)),"reset: {$(eq_reset_$(1))}" "reset_cycles: $(EQ_RESET_CYCLES)") \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQ_BUDGET_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  > $(call eq_dir,$(1))/job.yaml
	cd $(call eq_dir,$(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; grep -E 'Verdict|Found difference' run.log; exit $$$$status
endef

comma := ,
empty :=
space := $(empty) $(empty)
eq_clocks_lpm_lane := clk
eq_clocks_lpm_leaf := clk
eq_clocks_sabzevar_lpm := clk axi_clk
eq_constants_sabzevar_lpm := , scan_mode: 0
eq_clocks_sabzevar_lpm_eco1 := $(eq_clocks_sabzevar_lpm)
eq_constants_sabzevar_lpm_eco1 := $(eq_constants_sabzevar_lpm)
eq_clocks_sabzevar_lpm_eco2 := $(eq_clocks_sabzevar_lpm)
eq_constants_sabzevar_lpm_eco2 := $(eq_constants_sabzevar_lpm)

# Registers that only the reset sets to a known value leave the checker no
# relation to start from in a routed netlist, so each level is compared
# after its reset
EQ_RESET_CYCLES := 4
eq_reset_lpm_lane := rst: 1
eq_reset_lpm_leaf := rst: 1
eq_reset_sabzevar_lpm := rst_n: 0, axi_rst_n: 0
eq_reset_sabzevar_lpm_eco1 := $(eq_reset_sabzevar_lpm)
eq_reset_sabzevar_lpm_eco2 := $(eq_reset_sabzevar_lpm)

# The ECO's routed netlist descends from release 1.0's synthesis, whose
# stages name its cells
eq_hints_sabzevar_lpm_eco1 = $(BUILD)/sabzevar_lpm/stages

# The leaf's RTL leaves some result fields unknown where no one reads them.
# Its routed netlist proved equal only once such an unknown may take any
# value (the search on free unknowns ended INCONCLUSIVE).
eq_golden_x_lpm_leaf := dont_care

$(foreach level,$(TOOL_LEVELS),$(eval $(call eqcheck_rules,$(level))))

.PHONY: synth eqcheck FORCE
synth: $(foreach level,$(TOOL_LEVELS),synth-$(level))
eqcheck: $(foreach level,$(TOOL_LEVELS),eqcheck-$(level))

FORCE:

# The equivalence run's log and its verdict lines, for checks that read them:
# a proof, and a difference found (no answer is neither)
eq_log = $(call eq_dir,$(1))/run.log
EQ_PROVED := Verdict: EQUIVALENT (exit 0)
EQ_DIFFERS := Verdict: NOT-EQUIVALENT (exit 1)
EQ_SUMMARY := Verdict|Found difference

# Tool-neutral names of the equivalence rules, for the Makefile and CI
$(foreach level,$(TOOL_LEVELS),$(eval .PHONY: equivalence-$(level))$(eval equivalence-$(level): eqcheck-$(level)))
