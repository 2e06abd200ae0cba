# Hand-off files for chip integration

BUILD ?= build
PYTHON ?= python3

# The two revisions are built by makes of their own (NORTH=0 and NORTH=1), so
# these targets name no layout as a prerequisite and build nothing. A missing
# DEF fails the script.
.PHONY: north-pin-map north-pin-map-eco1 north-pin-map-r12 north-pin-map-r13 north-pin-map-eco2 north-pin-map-r15 north-faults

# Top pins of both revisions; fails when a pin has moved
north-pin-map:
	$(PYTHON) scripts/north_pin_map.py --base-def $(BUILD)/sabzevar_lpm/final.def \
	  --north-def $(BUILD)/sabzevar_lpm-north/final.def --out doc/north_pin_map.rst

# Release 1.1: the map from the ECO's top of both revisions, which must
# equal release 1.0's but for the folders that it names
ECO1_PIN_MAP := $(BUILD)/handoff/1.1/north_pin_map.rst

north-pin-map-eco1:
	mkdir -p $(dir $(ECO1_PIN_MAP))
	$(PYTHON) scripts/north_pin_map.py --base-def $(BUILD)/sabzevar_lpm_eco1/final.def \
	  --north-def $(BUILD)/sabzevar_lpm_eco1-north/final.def --out $(ECO1_PIN_MAP)
	sed 's|sabzevar_lpm_eco1|sabzevar_lpm|g' $(ECO1_PIN_MAP) | cmp -s - doc/north_pin_map.rst \
	  || { echo "north pin map: the ECO's pins differ from release 1.0's"; exit 1; }
	@echo "north pin map: release 1.1 equals release 1.0"

# Release 1.2: the map from the new layouts of the top, which must equal
# release 1.0's too
R12_PIN_MAP := $(BUILD)/handoff/1.2/north_pin_map.rst

north-pin-map-r12:
	mkdir -p $(dir $(R12_PIN_MAP))
	$(PYTHON) scripts/north_pin_map.py --base-def $(BUILD)/sabzevar_lpm_r12/final.def \
	  --north-def $(BUILD)/sabzevar_lpm_r12-north/final.def --out $(R12_PIN_MAP)
	sed 's|sabzevar_lpm_r12|sabzevar_lpm|g' $(R12_PIN_MAP) | cmp -s - doc/north_pin_map.rst \
	  || { echo "north pin map: release 1.2's pins differ from release 1.0's"; exit 1; }
	@echo "north pin map: release 1.2 equals release 1.0"

# Release 1.3 alike, from the tops with spare cells
R13_PIN_MAP := $(BUILD)/handoff/1.3/north_pin_map.rst
north-pin-map-r13:
	mkdir -p $(dir $(R13_PIN_MAP))
	$(PYTHON) scripts/north_pin_map.py --base-def $(BUILD)/sabzevar_lpm_r13/final.def \
	  --north-def $(BUILD)/sabzevar_lpm_r13-north/final.def --out $(R13_PIN_MAP)
	sed 's|sabzevar_lpm_r13|sabzevar_lpm|g' $(R13_PIN_MAP) | cmp -s - doc/north_pin_map.rst \
	  || { echo "north pin map: release 1.3's pins differ from release 1.0's"; exit 1; }
	@echo "north pin map: release 1.3 equals release 1.0"

# Release 1.4 alike, from the tops that the metal-only change made
ECO2_PIN_MAP := $(BUILD)/handoff/1.4/north_pin_map.rst
north-pin-map-eco2:
	mkdir -p $(dir $(ECO2_PIN_MAP))
	$(PYTHON) scripts/north_pin_map.py --base-def $(BUILD)/sabzevar_lpm_eco2/final.def \
	  --north-def $(BUILD)/sabzevar_lpm_eco2-north/final.def --out $(ECO2_PIN_MAP)
	sed 's|sabzevar_lpm_eco2|sabzevar_lpm|g' $(ECO2_PIN_MAP) | cmp -s - doc/north_pin_map.rst \
	  || { echo "north pin map: release 1.4's pins differ from release 1.0's"; exit 1; }
	@echo "north pin map: release 1.4 equals release 1.0"

# Release 1.5 alike, from the tops laid out anew
R15_PIN_MAP := $(BUILD)/handoff/1.5/north_pin_map.rst
north-pin-map-r15:
	mkdir -p $(dir $(R15_PIN_MAP))
	$(PYTHON) scripts/north_pin_map.py --base-def $(BUILD)/sabzevar_lpm_r15/final.def \
	  --north-def $(BUILD)/sabzevar_lpm_r15-north/final.def --out $(R15_PIN_MAP)
	sed 's|sabzevar_lpm_r15|sabzevar_lpm|g' $(R15_PIN_MAP) | cmp -s - doc/north_pin_map.rst \
	  || { echo "north pin map: release 1.5's pins differ from release 1.0's"; exit 1; }
	@echo "north pin map: release 1.5 equals release 1.0"

# The north revision's floorplan checks and the pin map on altered copies of
# the built DEFs, each of which must fail
north-faults:
	$(PYTHON) tests/north_faults.py --build $(BUILD) --work $(BUILD)/north_faults \
	  $(if $(FLOORPLAN_STAGE),--stage $(FLOORPLAN_STAGE))

# Timing views by corner: in every hand-off folder, and in the partitions'
# layout folders that the top's layout reads, each delay arc must be faster
# at the fast corner than at the typical one, and there than at the slow one
# (a view written with several corners loaded gets the slow clock to output).
# Fails when no view folder is found.
VIEW_LEVELS := lpm_lane lpm_leaf sabzevar_lpm
VIEW_DIRS = $(sort $(dir $(wildcard $(BUILD)/handoff/*/*/lib/*_fast.lib \
    $(BUILD)/lpm_lane/lpm_lane_fast.lib $(BUILD)/lpm_leaf/lpm_leaf_fast.lib \
    $(BUILD)/lpm_lane-north/lpm_lane_fast.lib $(BUILD)/lpm_leaf-north/lpm_leaf_fast.lib)))

.PHONY: view-corners view-corners-test
view-corners:
	@test -n "$(VIEW_DIRS)" || { echo "view corners: no timing view under $(BUILD)" >&2; exit 1; }
	@status=0; for dir in $(VIEW_DIRS); do \
	  for level in $(VIEW_LEVELS); do \
	    test -e $$dir/$${level}_fast.lib || continue; \
	    echo "== $$dir$$level"; \
	    $(PYTHON) scripts/view_corners.py --level $$level --dir $$dir || status=1; \
	  done; \
	done; exit $$status

# The check on altered copies of one built view, each of which must fail:
# the slow view written as the fast one, and a view cut short
VIEW_TEST_DIR := $(BUILD)/view_corners_test
VIEW_TEST_SOURCE ?= $(BUILD)/lpm_leaf

view-corners-test:
	rm -rf $(VIEW_TEST_DIR)
	mkdir -p $(VIEW_TEST_DIR)/slow_as_fast $(VIEW_TEST_DIR)/cut_short
	$(PYTHON) scripts/view_corners.py --level lpm_leaf --dir $(VIEW_TEST_SOURCE)
	cp $(VIEW_TEST_SOURCE)/lpm_leaf_slow.lib $(VIEW_TEST_DIR)/slow_as_fast/lpm_leaf_fast.lib
	cp $(VIEW_TEST_SOURCE)/lpm_leaf_typical.lib $(VIEW_TEST_SOURCE)/lpm_leaf_slow.lib \
	  $(VIEW_TEST_DIR)/slow_as_fast/
	head -c 200000 $(VIEW_TEST_SOURCE)/lpm_leaf_fast.lib > $(VIEW_TEST_DIR)/cut_short/lpm_leaf_fast.lib
	cp $(VIEW_TEST_SOURCE)/lpm_leaf_typical.lib $(VIEW_TEST_SOURCE)/lpm_leaf_slow.lib \
	  $(VIEW_TEST_DIR)/cut_short/
	@for case in slow_as_fast:'fast [0-9.]*, typical [0-9.]*, slow' cut_short:'fast view not read'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(PYTHON) scripts/view_corners.py --level lpm_leaf --dir $(VIEW_TEST_DIR)/$$name \
	      > $(VIEW_TEST_DIR)/$$name.log 2>&1; then \
	    echo "view corners test: $$name passed without complaint" >&2; exit 1; fi; \
	  tail -3 $(VIEW_TEST_DIR)/$$name.log; \
	  grep -q "$$message" $(VIEW_TEST_DIR)/$$name.log || { \
	    echo "view corners test: $$name failed without the expected message" >&2; exit 1; }; \
	  echo "view corners test: $$name refused"; \
	done
	@echo "view corners test: PASS (built views pass, both altered copies refused)"
