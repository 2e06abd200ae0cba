# Coupling share of the top's clock leaves and partition input nets

COUPLING_RUNS ?= sabzevar_lpm_eco1-base sabzevar_lpm_eco1-north sabzevar_lpm_r12-base sabzevar_lpm_r12-north
COUPLING_CORNER ?= SS
COUPLING_DIR := $(BUILD)/coupling_share
COUPLING_SUMMARY := $(COUPLING_DIR)/summary-$(COUPLING_CORNER).txt

# Each run is read from its own sign-off folder: the SPEF and the DEF that
# the run exported and extracted it from, so that the two still match after
# the layout is rebuilt
coupling_spef = $(BUILD)/signoff/$(1)/parasitics/$(COUPLING_CORNER).spef
coupling_def = $(BUILD)/signoff/$(1)/layout/final.def

.PHONY: coupling-share coupling-share-test
coupling-share: scripts/coupling_share.py
	@mkdir -p $(COUPLING_DIR)
	@rm -f $(COUPLING_SUMMARY)
	@for run in $(COUPLING_RUNS); do \
	  $(PYTHON) scripts/coupling_share.py --label $$run --spef $(call coupling_spef,$$run) \
	    --def $(call coupling_def,$$run) --csv $(COUPLING_DIR)/$$run-$(COUPLING_CORNER).csv \
	    >> $(COUPLING_SUMMARY) || exit 1; \
	done
	@cat $(COUPLING_SUMMARY)

# The script on altered copies of one run's SPEF, each of which must fail:
# cut inside a net, cut after a whole net, and without the first net that
# loads a partition input
COUPLING_TEST_RUN ?= sabzevar_lpm_r12-base
COUPLING_TEST_DIR := $(BUILD)/coupling_share_test
COUPLING_TEST_SPEF := $(call coupling_spef,$(COUPLING_TEST_RUN))
COUPLING_TEST_DEF := $(call coupling_def,$(COUPLING_TEST_RUN))

coupling-share-test: scripts/coupling_share.py
	rm -rf $(COUPLING_TEST_DIR)
	mkdir -p $(COUPLING_TEST_DIR)
	$(PYTHON) scripts/coupling_share.py --label unchanged --spef $(COUPLING_TEST_SPEF) \
	  --def $(COUPLING_TEST_DEF) --csv $(COUPLING_TEST_DIR)/unchanged.csv
	lines=$$(wc -l < $(COUPLING_TEST_SPEF)); \
	  head -n $$((lines * 2 / 3)) $(COUPLING_TEST_SPEF) > $(COUPLING_TEST_DIR)/cut_in_net.spef; \
	  head -n $$(awk -v stop=$$((lines * 2 / 3)) 'NR > stop { exit } /^\*END/ { last = NR } END { print last }' \
	    $(COUPLING_TEST_SPEF)) $(COUPLING_TEST_SPEF) > $(COUPLING_TEST_DIR)/cut_after_net.spef
	awk '/^\*D_NET/ { block = ""; keep = 1; inside = 1 } \
	  inside { block = block $$0 "\n" } \
	  inside && !dropped && /^\*I .* I \*D lpm_(lane|leaf)/ { keep = 0 } \
	  inside && /^\*END/ { inside = 0; if (keep) printf "%s", block; else dropped = 1; next } \
	  !inside { print }' $(COUPLING_TEST_SPEF) > $(COUPLING_TEST_DIR)/partition_net_removed.spef
	@for case in cut_in_net:'ends inside net' cut_after_net:'missing' partition_net_removed:'of the groups missing'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(PYTHON) scripts/coupling_share.py --spef $(COUPLING_TEST_DIR)/$$name.spef --def $(COUPLING_TEST_DEF) \
	      --csv $(COUPLING_TEST_DIR)/$$name.csv > $(COUPLING_TEST_DIR)/$$name.log 2>&1; then \
	    echo "coupling share test: $$name was read without complaint" >&2; exit 1; fi; \
	  cat $(COUPLING_TEST_DIR)/$$name.log; \
	  grep -q "$$message" $(COUPLING_TEST_DIR)/$$name.log || { \
	    echo "coupling share test: $$name failed without the expected message" >&2; exit 1; }; \
	  echo "coupling share test: $$name refused"; \
	done
	@rm -f $(COUPLING_TEST_DIR)/*.spef
	@echo "coupling share test: PASS (unchanged SPEF read, all three altered copies refused)"
