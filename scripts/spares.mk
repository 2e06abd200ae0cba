# Spare clusters of release 1.3's final layouts: the reach and area rules
# of each level, and the map that goes into the hand-off. The north
# revision's with NORTH=1.

SPARE_LEFS = $(FLOW_CELL_LEFS)

define spare_map_rules
$(call r13_dir,$(1))/spare_map.csv: $(call r13_dir,$(1))/final.def scripts/spare_map.py scripts/spare_plan.py scripts/layout_read.py
	$(PYTHON) scripts/spare_map.py --def $$< --netlist $(r13_netlist_$(1)) --lef $(SPARE_LEFS) --map $$@.new
	mv -f $$@.new $$@

.PHONY: spare-map-$(1)
spare-map-$(1): $(call r13_dir,$(1))/spare_map.csv
endef

$(foreach level,$(R13_LEVELS),$(eval $(call spare_map_rules,$(level))))

.PHONY: spare-check spare-check-test
spare-check: $(foreach level,$(R13_LEVELS),spare-map-$(level))

# The check must fail on the lane's layout with the cluster removed that
# alone reaches the most cells, and with the clock pin of its spare clock
# gate taken off the tie net
SPARE_TEST_DIR := $(BUILD)/spare_check_test
spare-check-test: $(call r13_dir,lpm_lane)/spare_map.csv
	mkdir -p $(SPARE_TEST_DIR)
	cluster=$$($(PYTHON) -c "import csv,sys; rows=list(csv.DictReader(open(sys.argv[1]))); \
	  print('%02d' % int(max(rows, key=lambda r: int(r['sole_reach']))['cluster']))" $<); \
	echo "spare check test: cluster $$cluster removed"; \
	sed "/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_c$${cluster}_/d}" $(call r13_dir,lpm_lane)/final.def > $(SPARE_TEST_DIR)/cut.def; \
	if $(PYTHON) scripts/spare_map.py --def $(SPARE_TEST_DIR)/cut.def --netlist $(r13_netlist_lpm_lane) \
	    --lef $(SPARE_LEFS) --map $(SPARE_TEST_DIR)/cut.csv; then \
	  echo "spare check test: FAIL, the check passed a layout without cluster $$cluster"; exit 1; \
	else \
	  echo "spare check test: the check refused the layout without cluster $$cluster"; \
	fi
	sed 's/ ( \(spare_c[0-9]*_icg_0\) CLK )//' $(call r13_dir,lpm_lane)/final.def > $(SPARE_TEST_DIR)/open.def
	@if cmp -s $(SPARE_TEST_DIR)/open.def $(call r13_dir,lpm_lane)/final.def; then \
	  echo "spare check test: FAIL, no spare clock gate pin to take off"; exit 1; fi
	@if $(PYTHON) scripts/spare_map.py --def $(SPARE_TEST_DIR)/open.def --netlist $(r13_netlist_lpm_lane) \
	    --lef $(SPARE_LEFS) --map $(SPARE_TEST_DIR)/open.csv; then \
	  echo "spare check test: FAIL, the check passed a spare clock gate with an open clock pin"; exit 1; \
	else \
	  echo "spare check test: PASS, the check refused both altered layouts"; \
	fi

# Spare clusters of release 1.5's final layouts, by its own rule
r15_spare_netlist = $(if $(filter sabzevar_lpm,$(1)),$(R15_TOP_NETLIST),$(call flow_netlist,$(1)))

define spare_map_r15_rules
$(call r15_dir,$(1))/spare_map.csv: $(call r15_dir,$(1))/final.def scripts/spare_map.py scripts/spare_plan.py scripts/layout_read.py
	$(PYTHON) scripts/spare_map.py $(R15_SPARE_RULE) --def $$< --netlist $(call r15_spare_netlist,$(1)) \
	  --lef $(SPARE_LEFS) --map $$@.new
	mv -f $$@.new $$@

.PHONY: spare-map-r15-$(1)
spare-map-r15-$(1): $(call r15_dir,$(1))/spare_map.csv
endef

$(foreach level,$(R15_PARTITIONS) sabzevar_lpm,$(eval $(call spare_map_r15_rules,$(level))))

.PHONY: spare-check-r15
spare-check-r15: $(foreach level,$(R15_PARTITIONS) sabzevar_lpm,spare-map-r15-$(level))

# Release 1.5's rule (--rule 1.5 to the plan and the map) on the top's
# start of release 1.3, with the plan's cells placed and tied but not
# routed. The check must pass it, and refuse it once with the repeaters of
# the middle site of the west strip removed and once with the repeater of
# cluster 0 removed, each for that reason.
SPARE_R15_TEST_DIR := $(BUILD)/spare_check_r15_test$(FLOW_SUFFIX)
SPARE_R15_MAP = $(PYTHON) scripts/spare_map.py --rule 1.5 --netlist $(R12_NETLIST) --lef $(SPARE_LEFS) \
  --def $(SPARE_R15_TEST_DIR)/$(1).def --map $(SPARE_R15_TEST_DIR)/$(1).csv > $(SPARE_R15_TEST_DIR)/$(1).log
.PHONY: spare-check-r15-test
spare-check-r15-test: $(R12_DIR)/final.def $(R12_NETLIST) scripts/spare_plan.py scripts/spare_map.py scripts/layout_read.py
	rm -rf $(SPARE_R15_TEST_DIR)
	mkdir -p $(SPARE_R15_TEST_DIR)
	$(PYTHON) scripts/spare_plan.py --rule 1.5 --def $(R12_DIR)/final.def --netlist $(R12_NETLIST) --lef $(SPARE_LEFS) \
	  --tcl $(SPARE_R15_TEST_DIR)/plan.tcl --json $(SPARE_R15_TEST_DIR)/plan.json --placed-def $(SPARE_R15_TEST_DIR)/placed.def
	$(call SPARE_R15_MAP,placed) || { cat $(SPARE_R15_TEST_DIR)/placed.log; \
	  echo "spare check r15 test: FAIL, the check refused the planned layout"; exit 1; }
	cat $(SPARE_R15_TEST_DIR)/placed.log
	site=$$($(PYTHON) -c "import json,sys; sites=[c for c in json.load(open(sys.argv[1]))['clusters'] if 'site' in c]; \
	  west=[c for c in sites if c['target'][0] == min(s['target'][0] for s in sites)]; \
	  middle=sum(c['target'][1] for c in west) / len(west); \
	  print('%02d' % min(west, key=lambda c: abs(c['target'][1] - middle))['index'])" $(SPARE_R15_TEST_DIR)/plan.json); \
	echo "spare check r15 test: repeaters of site $$site removed"; \
	sed "/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_c$${site}_rep_/d}" $(SPARE_R15_TEST_DIR)/placed.def > $(SPARE_R15_TEST_DIR)/cut.def; \
	if $(call SPARE_R15_MAP,cut); then \
	  echo "spare check r15 test: FAIL, the check passed the layout without site $$site"; exit 1; fi; \
	cat $(SPARE_R15_TEST_DIR)/cut.log; \
	grep -q "FAIL strip point .* from the nearest site" $(SPARE_R15_TEST_DIR)/cut.log || { \
	  echo "spare check r15 test: FAIL, the check refused the layout without site $$site for another reason"; exit 1; }
	sed "/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_c00_rep_0 /d}" $(SPARE_R15_TEST_DIR)/placed.def > $(SPARE_R15_TEST_DIR)/lean.def
	@if cmp -s $(SPARE_R15_TEST_DIR)/lean.def $(SPARE_R15_TEST_DIR)/placed.def; then \
	  echo "spare check r15 test: FAIL, cluster 0 holds no repeater to remove"; exit 1; fi
	@if $(call SPARE_R15_MAP,lean); then \
	  echo "spare check r15 test: FAIL, the check passed cluster 0 without its repeater"; exit 1; fi
	@grep "FAIL" $(SPARE_R15_TEST_DIR)/lean.log
	@grep -q "FAIL cluster 0 lacks rep" $(SPARE_R15_TEST_DIR)/lean.log || { \
	  echo "spare check r15 test: FAIL, the check refused cluster 0 without its repeater for another reason"; exit 1; }
	@echo "spare check r15 test: PASS, the check passed the planned layout and refused both altered ones"

# Spares of release 1.4's changed top: what it used and what each cluster
# has left
$(ECO2_DIR)/spare_map.csv: $(ECO2_DIR)/final.def scripts/spare_map.py scripts/spare_plan.py scripts/layout_read.py
	$(PYTHON) scripts/spare_map.py --used --def $< --netlist $(r13_netlist_sabzevar_lpm) --lef $(SPARE_LEFS) --map $@.new
	mv -f $@.new $@

.PHONY: spare-map-eco2
spare-map-eco2: $(ECO2_DIR)/spare_map.csv

# Wires and vias that the change altered, layer by layer, against release
# 1.3's final DEF of the same revision
.PHONY: layer-changes layer-changes-test
layer-changes: $(ECO2_DIR)/final.def $(ECO2_START)/final.def scripts/layer_changes.py
	$(PYTHON) scripts/layer_changes.py $(ECO2_START)/final.def $(ECO2_DIR)/final.def | tee $(ECO2_DIR)/layer_changes.txt

# The comparison on two small DEFs: one M2 wire moved and an M3 wire with
# its via added must read as such, and a DEF without its special nets, or
# with a statement that is not a net, must be refused
LAYER_TEST_DIR := $(BUILD)/layer_changes_test
layer_test_def = printf '%s\n' 'VERSION 5.8 ;' 'NETS 1 ;' '- a ( u1 A ) ( u2 Y )' $(1) ' ;' 'END NETS' \
  $(if $(2),'SPECIALNETS 1 ;' $(2) 'END SPECIALNETS') 'END DESIGN'
layer-changes-test: scripts/layer_changes.py
	rm -rf $(LAYER_TEST_DIR)
	mkdir -p $(LAYER_TEST_DIR)
	$(call layer_test_def,'  + ROUTED M2 ( 0 0 ) ( 100 * )','- VDD ( * VDD ) + ROUTED M1 72 ( 0 0 ) ( 900 * ) ;') > $(LAYER_TEST_DIR)/before.def
	$(call layer_test_def,'  + ROUTED M2 ( 0 0 ) ( 200 * )' '  NEW M3 ( 200 0 ) ( * 300 ) V2_0','- VDD ( * VDD ) + ROUTED M1 72 ( 0 0 ) ( 900 * ) ;') > $(LAYER_TEST_DIR)/after.def
	$(call layer_test_def,'  + ROUTED M2 ( 0 0 ) ( 100 * )',) > $(LAYER_TEST_DIR)/no_special.def
	$(call layer_test_def,'  + ROUTED M2 ( 0 0 ) ( 100 * )','- VDD ( * VDD ) + ROUTED M1 72 ( 0 0 ) ( 900 * ) ;' 'VDD ( * VDD ) ;') > $(LAYER_TEST_DIR)/stray.def
	$(PYTHON) scripts/layer_changes.py $(LAYER_TEST_DIR)/before.def $(LAYER_TEST_DIR)/after.def > $(LAYER_TEST_DIR)/moved.txt
	cat $(LAYER_TEST_DIR)/moved.txt
	printf '%s\n' 'layer changes: 2 and 2 nets read' 'Layer                     Removed    Added   Nets' \
	  'M2                              1        1      1' 'M3                              0        1      1' \
	  'via V2_0                        0        1      1' | diff - $(LAYER_TEST_DIR)/moved.txt
	@for case in no_special:'no SPECIALNETS section' stray:'unreadable SPECIALNETS statement'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(PYTHON) scripts/layer_changes.py $(LAYER_TEST_DIR)/before.def $(LAYER_TEST_DIR)/$$name.def \
	      > $(LAYER_TEST_DIR)/$$name.log 2>&1; then \
	    echo "layer changes test: $$name was read without complaint" >&2; exit 1; fi; \
	  grep -q "$$message" $(LAYER_TEST_DIR)/$$name.log || { cat $(LAYER_TEST_DIR)/$$name.log; \
	    echo "layer changes test: $$name failed without the expected message" >&2; exit 1; }; \
	  echo "layer changes test: $$name refused"; \
	done
	@echo "layer changes test: PASS (the moved wire and the added wire and via read, both altered DEFs refused)"

# Release 1.4's registers sit in spare flops that the synthesis does not
# name, so the equivalence of the routed netlist pairs them by behaviour.
# The check must accept the routed netlist and refuse a copy in which lane
# 0's and lane 1's taps on the write data are swapped, with a difference
# found (no answer is not a refusal).
TAP_SWAP_DIR := $(BUILD)/eco2_tap_swap$(FLOW_SUFFIX)
TAP_SWAP_EQ = $(MAKE) --no-print-directory equivalence-sabzevar_lpm_eco2 \
  eq_hints_sabzevar_lpm_eco2=$(BUILD)/sabzevar_lpm_eco1/stages EQ_NETLIST_sabzevar_lpm_eco2=$(1)
TAP_SWAP_LOG := $(call eq_log,sabzevar_lpm_eco2)
.PHONY: eco2-tap-swap-test
eco2-tap-swap-test: $(ECO2_DIR)/final.v scripts/swap_taps.py
	rm -rf $(TAP_SWAP_DIR)
	mkdir -p $(TAP_SWAP_DIR)
	$(PYTHON) scripts/swap_taps.py $(ECO2_DIR)/final.v $(TAP_SWAP_DIR)/swapped.v --pin A2 \
	  --drives eco2_lane_disable_next_0 eco2_lane_disable_next_1
	$(call TAP_SWAP_EQ,$(abspath $(ECO2_DIR))/final.v) > $(TAP_SWAP_DIR)/routed.log 2>&1 || { \
	  cat $(TAP_SWAP_DIR)/routed.log; echo "tap swap test: FAIL, the routed netlist was not proved equal"; exit 1; }
	cp $(TAP_SWAP_LOG) $(TAP_SWAP_DIR)/routed_run.log
	grep -qF '$(EQ_PROVED)' $(TAP_SWAP_DIR)/routed_run.log
	@if $(call TAP_SWAP_EQ,$(abspath $(TAP_SWAP_DIR))/swapped.v) > $(TAP_SWAP_DIR)/swapped.log 2>&1; then \
	  echo "tap swap test: FAIL, the netlist with swapped taps was proved equal"; exit 1; fi
	cp $(TAP_SWAP_LOG) $(TAP_SWAP_DIR)/swapped_run.log
	@grep -E '$(EQ_SUMMARY)' $(TAP_SWAP_DIR)/swapped_run.log
	@grep -qF '$(EQ_DIFFERS)' $(TAP_SWAP_DIR)/swapped_run.log || { \
	  echo "tap swap test: FAIL, the check on swapped taps ended without a difference found"; exit 1; }
	@echo "tap swap test: PASS (routed netlist equal, swapped taps refused with a difference found)"
