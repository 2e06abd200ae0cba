# Hand-off files for chip integration

BUILD ?= build
PYTHON ?= python3

# The two revisions are built by makes of their own (NORTH=0 and NORTH=1), so
# these targets name no layout as a prerequisite and build nothing. A missing
# DEF fails the script.
.PHONY: north-pin-map north-pin-map-eco1 north-pin-map-r12 north-faults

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

# The north revision's floorplan checks and the pin map on altered copies of
# the built DEFs, each of which must fail
north-faults:
	$(PYTHON) tests/north_faults.py --build $(BUILD) --work $(BUILD)/north_faults \
	  $(if $(FLOORPLAN_STAGE),--stage $(FLOORPLAN_STAGE))
