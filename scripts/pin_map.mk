# PIN MAP
PIN_MAP_MK   := $(lastword $(MAKEFILE_LIST))
PIN_MAP_ROOT := $(abspath $(dir $(PIN_MAP_MK))/..)

PIN_MAP_LEF ?= build/handoff/lilypad_phb/lilypad_phb.lef
PIN_MAP_RST ?= doc/pin_map.rst
PIN_MAP_BAD  = build/pin_map/bad_input

.PHONY: pin-map pin-map-bad-input

# Paths stay relative to the checkout, since the table's first line names the LEF.
pin-map:
	cd $(PIN_MAP_ROOT) && python3 scripts/pin_map/pin_map.py $(PIN_MAP_LEF) $(PIN_MAP_RST)

# BAD INPUT
# Passes only when the map is refused for a pin that stands 0.6 um inside the
# west edge.
pin-map-bad-input:
	@cd $(PIN_MAP_ROOT) && mkdir -p $(PIN_MAP_BAD) && status=0; \
	python3 scripts/pin_map/pin_map.py tests/cases/pin_map_off_edge.lef $(PIN_MAP_BAD)/pin_map.rst \
	  > $(PIN_MAP_BAD)/pin_map.log 2>&1 && status=1; \
	cat $(PIN_MAP_BAD)/pin_map.log; \
	grep -q 'pin data_in\[1\] at (0.6, 5.256) is on no die edge' $(PIN_MAP_BAD)/pin_map.log || status=1; \
	if [ $$status -eq 0 ]; then echo "the pin map refused the pin off the die edge, as it must"; \
	else echo "the pin map did not refuse the pin off the die edge"; exit 1; fi
