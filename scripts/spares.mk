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

# Spares of release 1.4's changed top: what it used and what each cluster
# has left
$(ECO2_DIR)/spare_map.csv: $(ECO2_DIR)/final.def scripts/spare_map.py scripts/spare_plan.py scripts/layout_read.py
	$(PYTHON) scripts/spare_map.py --used --def $< --netlist $(r13_netlist_sabzevar_lpm) --lef $(SPARE_LEFS) --map $@.new
	mv -f $@.new $@

.PHONY: spare-map-eco2
spare-map-eco2: $(ECO2_DIR)/spare_map.csv
