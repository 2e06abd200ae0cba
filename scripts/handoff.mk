# Hand-off files for chip integration

BUILD ?= build
PYTHON ?= python3

# The two revisions are built by makes of their own (NORTH=0 and NORTH=1), so
# these targets name no layout as a prerequisite and build nothing. A missing
# DEF fails the script.
.PHONY: north-pin-map north-faults

# Top pins of both revisions; fails when a pin has moved
north-pin-map:
	$(PYTHON) scripts/north_pin_map.py --base-def $(BUILD)/sabzevar_lpm/final.def \
	  --north-def $(BUILD)/sabzevar_lpm-north/final.def --out doc/north_pin_map.rst

# The north revision's floorplan checks and the pin map on altered copies of
# the built DEFs, each of which must fail
north-faults:
	$(PYTHON) tests/north_faults.py --build $(BUILD) --work $(BUILD)/north_faults \
	  $(if $(FLOORPLAN_STAGE),--stage $(FLOORPLAN_STAGE))
