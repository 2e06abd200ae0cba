# Power of a partition's sign-off run by cell group, and the cells whose
# setup slack would allow a smaller drive or LVT. POWER_RUN names the run
# under $(BUILD)/signoff and POWER_LAYOUT the layout that it judged, with
# NORTH=1 for the north revision's layout folder.

POWER_LAYOUT ?= lpm_lane_r13
POWER_REVISION := $(if $(filter 1,$(NORTH)),north,base)
POWER_RUN ?= $(POWER_LAYOUT)-$(POWER_REVISION)
POWER_RUN_DIR := $(BUILD)/signoff/$(POWER_RUN)
POWER_DB_DIR := $(BUILD)/$(POWER_LAYOUT)$(FLOW_SUFFIX)
POWER_LEVEL = $(call cell_level,$(POWER_LAYOUT))
POWER_NETLIST = $(call cell_netlist,$(POWER_LAYOUT))
POWER_DIR := $(BUILD)/power_groups
RECOVERY_DIR := $(BUILD)/recovery

# The release's goals give the setup slack that a candidate must keep
POWER_GOALS ?= signoff/$(POWER_LAYOUT).goals-$(POWER_REVISION).toml
RECOVERY_STEPS_PS ?= 30 60

POWER_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_TT_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib,\
  $(POWER_LIB_DIR)/asap7sc7p5t_$(group)))

power_split_args = --def $(POWER_DB_DIR)/final.def --netlist $(POWER_NETLIST) --level $(POWER_LEVEL) \
  --limits signoff/$(POWER_LEVEL).limits.toml

.PHONY: power-groups recovery-candidates power-groups-test

power-groups: scripts/power_groups.py scripts/cell_classes.py
	@test -n "$(POWER_NETLIST)" || { echo "power groups: FAIL: no synthesized netlist known for $(POWER_LAYOUT)"; exit 1; }
	$(PYTHON) scripts/power_groups.py --run $(POWER_RUN_DIR) $(power_split_args) \
	  --name $(POWER_RUN) --out-dir $(POWER_DIR)

# One timing session at a time for each call, single-threaded, so that four
# partitions can run side by side
recovery-candidates: CHECK_THREADS := 1
recovery-candidates: power-groups scripts/recovery.tcl scripts/recovery.py
	@mkdir -p $(RECOVERY_DIR)
	@test -f $(POWER_DB_DIR)/final.odb || { echo "recovery: FAIL: no final database in $(POWER_DB_DIR)"; exit 1; }
	RECOVERY_OUT=$(RECOVERY_DIR)/$(POWER_RUN).slack.csv RECOVERY_DB=$(POWER_DB_DIR)/final.odb \
	  RECOVERY_SDC=constraints/$(POWER_LEVEL).func.sdc RECOVERY_OPENROAD=$(OPENROAD) RECOVERY_EXTRACT=flow/extract.tcl \
	  $(CHECK_TIMER) -log $(RECOVERY_DIR)/$(POWER_RUN).log scripts/recovery.tcl > $(RECOVERY_DIR)/$(POWER_RUN).out 2>&1 \
	  || { tail -3 $(RECOVERY_DIR)/$(POWER_RUN).out; echo "recovery: FAIL: timing session of $(POWER_RUN)"; exit 1; }
	@grep '^recovery:' $(RECOVERY_DIR)/$(POWER_RUN).out
	$(PYTHON) scripts/recovery.py --run $(POWER_RUN_DIR) --instances $(POWER_DIR)/$(POWER_RUN).instances.csv \
	  --slack $(RECOVERY_DIR)/$(POWER_RUN).slack.csv --goals $(POWER_GOALS) --liberty $(POWER_TT_LIBS) \
	  --steps $(RECOVERY_STEPS_PS) --name $(POWER_RUN) --out $(RECOVERY_DIR)/$(POWER_RUN).csv

# The split must refuse a power table with a row cut short, one without its
# leakage column and a run without its activity, and the count a slack
# table with a row cut short
POWER_TEST_DIR := $(BUILD)/power_groups/test
POWER_TEST_RUN := lpm_lane_r13-base
POWER_TEST_LAYOUT := lpm_lane_r13
POWER_TEST_ARGS := --def $(BUILD)/$(POWER_TEST_LAYOUT)/final.def --netlist $(call cell_netlist,$(POWER_TEST_LAYOUT)) \
  --level lpm_lane --limits signoff/lpm_lane.limits.toml

power-groups-test: scripts/power_groups.py scripts/recovery.py
	rm -rf $(POWER_TEST_DIR)
	@for case in short_row no_leakage no_activity; do \
	  mkdir -p $(POWER_TEST_DIR)/$$case/power $(POWER_TEST_DIR)/$$case/activity; \
	  ln -s $(abspath $(BUILD)/signoff/$(POWER_TEST_RUN))/report.json $(POWER_TEST_DIR)/$$case/report.json; \
	  ln -s $(abspath $(BUILD)/signoff/$(POWER_TEST_RUN))/power/macro0.lib $(POWER_TEST_DIR)/$$case/power/macro0.lib; \
	  ln -s $(abspath $(BUILD)/signoff/$(POWER_TEST_RUN))/power/macro1.lib $(POWER_TEST_DIR)/$$case/power/macro1.lib; \
	  ln -s $(abspath $(BUILD)/signoff/$(POWER_TEST_RUN))/activity/activity.tcl $(POWER_TEST_DIR)/$$case/activity/activity.tcl; \
	  cp $(BUILD)/signoff/$(POWER_TEST_RUN)/power/instances.tsv $(POWER_TEST_DIR)/$$case/power/instances.tsv; \
	done
	sed -i '/^clkbuf_0_clk\t/s/\t[^\t]*$$//' $(POWER_TEST_DIR)/short_row/power/instances.tsv
	cut -f1-4,6 $(BUILD)/signoff/$(POWER_TEST_RUN)/power/instances.tsv > $(POWER_TEST_DIR)/no_leakage/power/instances.tsv
	rm $(POWER_TEST_DIR)/no_activity/activity/activity.tcl
	@for case in short_row:'5 fields, expected 6: clkbuf_0_clk' no_leakage:'columns.*expected' \
	    no_activity:'missing file .*activity.tcl'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(PYTHON) scripts/power_groups.py --run $(POWER_TEST_DIR)/$$name $(POWER_TEST_ARGS) --name $$name \
	      --out-dir $(POWER_TEST_DIR)/out > $(POWER_TEST_DIR)/$$name.log 2>&1; then \
	    echo "power groups test: $$name was split without complaint" >&2; exit 1; fi; \
	  cat $(POWER_TEST_DIR)/$$name.log; \
	  grep -q "FAIL: .*$$message" $(POWER_TEST_DIR)/$$name.log || { \
	    echo "power groups test: $$name failed without the expected message" >&2; exit 1; }; \
	  test ! -e $(POWER_TEST_DIR)/out/$$name.csv || { echo "power groups test: $$name left a table" >&2; exit 1; }; \
	  echo "power groups test: $$name refused"; \
	done
	@test -f $(RECOVERY_DIR)/$(POWER_TEST_RUN).slack.csv || { \
	  echo "power groups test: FAIL: no slack table, run recovery-candidates for $(POWER_TEST_RUN) first"; exit 1; }
	sed '3s/,[^,]*$$//' $(RECOVERY_DIR)/$(POWER_TEST_RUN).slack.csv > $(POWER_TEST_DIR)/short_slack.csv
	@if $(PYTHON) scripts/recovery.py --run $(BUILD)/signoff/$(POWER_TEST_RUN) \
	    --instances $(POWER_DIR)/$(POWER_TEST_RUN).instances.csv --slack $(POWER_TEST_DIR)/short_slack.csv \
	    --goals signoff/lpm_lane_r13.goals-base.toml --liberty $(POWER_TT_LIBS) --name short_slack \
	    --out $(POWER_TEST_DIR)/short_slack.out.csv > $(POWER_TEST_DIR)/short_slack.log 2>&1; then \
	  echo "power groups test: short_slack was counted without complaint" >&2; exit 1; fi
	@cat $(POWER_TEST_DIR)/short_slack.log
	@grep -q 'FAIL: .*2 fields, expected 3' $(POWER_TEST_DIR)/short_slack.log || { \
	  echo "power groups test: short_slack failed without the expected message" >&2; exit 1; }
	@echo "power groups test: PASS (three altered runs and one altered slack table refused)"
