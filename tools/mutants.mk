# Equivalence of the top's surviving mutants with the RTL (eqcheck)

MUTANT_LIST ?= tests/mutants/top_survivors.txt
MUTANT_DIR ?= $(realpath $(BUILD))/mutants
MUTANT_BUDGET_S ?= 1800
MUTANT_THREADS ?= 4
YOSYS ?= yosys

MUTANT_NUMBERS := $(shell awk '$$1 == "mutant" { print $$2 }' $(MUTANT_LIST))
$(foreach number,$(MUTANT_NUMBERS),$(eval mutant_level_$(number) := \
  $(shell awk -v number=$(number) '$$1 == "mutant" && $$2 == number { print $$4 }' $(MUTANT_LIST))))

# Levels of comparison
# The check from reset takes the lane behind a wrapper that holds every
# reset for two cycles or more, as the top does.
mutant_json_lpm_lane := designs/lpm_lane.json
mutant_hold_top_lpm_lane := lpm_lane_reset_hold
mutant_hold_files_lpm_lane := tests/mutants/lpm_lane_reset_hold.sv

mutant_hold_top = $(or $(mutant_hold_top_$(1)),$(1))
mutant_sources = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(mutant_json_$(1)))
MUTANT_LEVELS := $(sort $(foreach number,$(MUTANT_NUMBERS),$(mutant_level_$(number))))

# eqcheck takes Yosys's word cells only in the golden, so both sides are
# lowered to gate cells by the same commands. An x of the RTL reads as 0 on
# both sides.
MUTANT_CELL_LIBS := $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_256x34.lib

define mutant_reference
	$(GATESYN) ref --top $(2) $(addprefix --lib ,$(SYNTH_LIBS)) --ignore-assertions --threads $(MUTANT_THREADS) \
	  -o $(3).ref.v --findings $(3).findings.txt $(1) > $(3).ref.log 2>&1 || { tail -5 $(3).ref.log; exit 1; }
	$(YOSYS) -q -l $(3).lower.log -p 'read_liberty -lib $(MUTANT_CELL_LIBS); read_verilog -icells $(3).ref.v; \
	  hierarchy -top $(2); techmap; setundef -zero; write_verilog -noexpr -noattr $(3).v'
endef

# One eqcheck job on form $(1) (plain or hold) in mode $(2), in a folder of
# that mode below the mutant's folder $(3), with level $(4) and top $(5). A
# mode reset job runs only where the strict job found a difference. Only a
# verdict (exit 0 or 1) is kept, so that make runs a job again that gave no
# answer.
define mutant_job
	rm -rf $(3)/$(2)
	mkdir -p $(3)/$(2)/in
	cp $(MUTANT_DIR)/golden-$(4)/$(1).v $(3)/$(2)/in/golden.v
	cp $(MUTANT_DIR)/golden-$(4)/$(1).ref.v.boxes $(3)/$(2)/in/golden.v.boxes
	cp $(3)/$(1).v $(3)/$(2)/in/mutant.v
	cp $(3)/$(1).ref.v.boxes $(3)/$(2)/in/mutant.v.boxes
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/golden.v', 'in/golden.v.boxes']" \
	  "  - ['in/mutant.v', 'in/mutant.v.boxes']" \
	  "verilog_design1_top: '$(5)'" \
	  "verilog_design2_top: '$(5)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	  "mode: $(2)" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "fine_cells: both" \
	  "clock: [$(subst $(space),$(comma) ,$(eq_clocks_$(4)))]" \
	  $(if $(word 2,$(eq_clocks_$(4))),"control_rule: off") \
	  "constants: {scan_en: 0$(eq_constants_$(4))}" \
	  $(if $(filter reset,$(2)),"reset: {$(eq_reset_$(4))}" "reset_cycles: $(EQ_RESET_CYCLES)" "clock_gates: as_enables") \
	  "threads: $(MUTANT_THREADS)" \
	  "budget_wall_s: $(MUTANT_BUDGET_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "trace_vcd: 'difference.vcd'" \
	  > $(3)/$(2)/job.yaml
	cd $(3)/$(2) && if [ $(2) = strict ] || [ "$$$$(cat ../strict/status)" = 1 ]; then \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$$$?; \
	  grep -h 'Verdict' run.log | cut -c1-300; \
	  case $$$$status in 0|1) echo $$$$status > status ;; *) exit 1 ;; esac; \
	else echo skipped > status; fi
endef

# Golden of each level
define mutant_golden_rules
$(MUTANT_DIR)/golden-$(1)/done: $(call mutant_sources,$(1)) $(mutant_hold_files_$(1)) tools/mutants.mk
	rm -rf $(MUTANT_DIR)/golden-$(1)
	mkdir -p $(MUTANT_DIR)/golden-$(1)
	$(call mutant_reference,$(call mutant_sources,$(1)),$(1),$(MUTANT_DIR)/golden-$(1)/plain)
	$(call mutant_reference,$(call mutant_sources,$(1)) $(mutant_hold_files_$(1)),$(call mutant_hold_top,$(1)),$(MUTANT_DIR)/golden-$(1)/hold)
	touch $$@
endef

$(foreach level,$(MUTANT_LEVELS),$(eval $(call mutant_golden_rules,$(level))))

# One mutant: its sources, a check with no reset and registers paired, and
# where that finds a difference, a check from the reset
define mutant_rules
$(MUTANT_DIR)/$(1)/done: $(MUTANT_LIST) tests/mutants/mutate.py $(call mutant_sources,$(2)) $(mutant_hold_files_$(2)) \
    $(MUTANT_DIR)/golden-$(2)/done
	rm -rf $(MUTANT_DIR)/$(1)
	$(PYTHON) tests/mutants/mutate.py $(MUTANT_LIST) $(1) $(MUTANT_DIR)/$(1)/rtl $(call mutant_sources,$(2))
	$(call mutant_reference,$$$$(cat $(MUTANT_DIR)/$(1)/rtl/sources.txt),$(2),$(MUTANT_DIR)/$(1)/plain)
	$(call mutant_reference,$$$$(cat $(MUTANT_DIR)/$(1)/rtl/sources.txt) $(mutant_hold_files_$(2)),$(call mutant_hold_top,$(2)),$(MUTANT_DIR)/$(1)/hold)
	touch $$@

$(MUTANT_DIR)/$(1)/strict/status: $(MUTANT_DIR)/$(1)/done
	$(call mutant_job,plain,strict,$(MUTANT_DIR)/$(1),$(2),$(2))

$(MUTANT_DIR)/$(1)/reset/status: $(MUTANT_DIR)/$(1)/strict/status
	$(call mutant_job,hold,reset,$(MUTANT_DIR)/$(1),$(2),$(call mutant_hold_top,$(2)))
endef

$(foreach number,$(MUTANT_NUMBERS),$(eval $(call mutant_rules,$(number),$(mutant_level_$(number)))))

# Each mutant against the outcome that the list expects: equivalent must be
# proved, miss and caught must differ. A job without an answer has failed
# above already.
mutant_entry = awk -v number=$$number -v field=$(1) '$$1 == "mutant" && $$2 == number { print $$field }' $(MUTANT_LIST)
mutant_seconds = $(PYTHON) -c 'import json, sys; print("%.0f" % json.load(open(sys.argv[1]))["resources"]["wall_s"])' $(1)

.PHONY: mutant-equivalence
.NOTPARALLEL: mutant-equivalence
mutant-equivalence: $(foreach number,$(MUTANT_NUMBERS),$(MUTANT_DIR)/$(number)/reset/status)
	@failed=0; \
	printf '%-7s %-28s %-11s %-22s %-8s %-8s %s\n' mutant place expected verdict strict_s reset_s result; \
	for number in $(MUTANT_NUMBERS); do \
	  folder=$(MUTANT_DIR)/$$number; \
	  case "$$(cat $$folder/strict/status) $$(cat $$folder/reset/status)" in \
	    "0 skipped") verdict="equivalent, no reset"; reset_s=- ;; \
	    "1 0") verdict="equivalent from reset"; reset_s=$$($(call mutant_seconds,$$folder/reset/report.json)) ;; \
	    "1 1") verdict="differs"; reset_s=$$($(call mutant_seconds,$$folder/reset/report.json)) ;; \
	    *) verdict="unknown"; reset_s=- ;; \
	  esac; \
	  strict_s=$$($(call mutant_seconds,$$folder/strict/report.json)); \
	  expected=$$($(call mutant_entry,3)); \
	  case "$$expected $$verdict" in \
	    "equivalent equivalent"*|"miss differs"|"caught differs") result=PASS ;; \
	    *) result=FAIL; failed=1 ;; \
	  esac; \
	  printf '%-7s %-28s %-11s %-22s %-8s %-8s %s\n' $$number "$$($(call mutant_entry,5))" $$expected "$$verdict" \
	    $$strict_s $$reset_s $$result; \
	done; \
	exit $$failed
