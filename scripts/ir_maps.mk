# IR MAPS
# Drop maps of both rails from each level's sign-off run, with the bumps
# drawn on the top's maps.
IR_MAPS_MK     := $(lastword $(MAKEFILE_LIST))
IR_MAPS_ROOT   := $(abspath $(dir $(IR_MAPS_MK))/..)
IR_MAPS_SCRIPT  = $(IR_MAPS_ROOT)/scripts/ir_map/ir_map.py

IR_MAPS_LEVELS  ?= phb_slice lilypad_phb
IR_MAPS_RUNS    ?= $(IR_MAPS_ROOT)/build/signoff
IR_MAPS_DIR     ?= $(IR_MAPS_ROOT)/build/ir_maps
IR_MAPS_SOURCES_lilypad_phb = --sources $(IR_MAPS_ROOT)/signoff/lilypad_phb.bumps.toml

.PHONY: ir-maps ir-maps-bad-input

ir-maps:
	@status=0; \
	for level in $(IR_MAPS_LEVELS); do \
	  case $$level in lilypad_phb) sources="$(IR_MAPS_SOURCES_lilypad_phb)";; *) sources="";; esac; \
	  echo "== $$level"; \
	  python3 $(IR_MAPS_SCRIPT) $(IR_MAPS_RUNS)/$$level $(IR_MAPS_DIR)/$$level $$sources || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "IR MAPS WRITTEN"; else echo "IR MAPS FAILED"; fi; exit $$status

# BAD INPUTS
# The sample must map, and each damaged copy of it must fail for its own reason.
IR_MAPS_BAD   = $(IR_MAPS_DIR)/bad_input
IR_MAPS_CASES = $(IR_MAPS_ROOT)/tests/cases

ir-maps-bad-input:
	@rm -rf $(IR_MAPS_BAD); status=0; \
	for case in sample broken missing empty header; do \
	  mkdir -p $(IR_MAPS_BAD)/$$case/ir; \
	  cp $(IR_MAPS_CASES)/ir_sample_VDD.voltage.csv $(IR_MAPS_BAD)/$$case/ir/VDD.voltage.csv; \
	  cp $(IR_MAPS_CASES)/ir_sample_VDD.current.csv $(IR_MAPS_BAD)/$$case/ir/VDD.current.csv; \
	done; \
	cp $(IR_MAPS_CASES)/ir_broken_VDD.voltage.csv $(IR_MAPS_BAD)/broken/ir/VDD.voltage.csv; \
	rm $(IR_MAPS_BAD)/missing/ir/VDD.current.csv; \
	: > $(IR_MAPS_BAD)/empty/ir/VDD.voltage.csv; \
	cp $(IR_MAPS_CASES)/ir_sample_VDD.current.csv $(IR_MAPS_BAD)/header/ir/VDD.voltage.csv; \
	for case in sample broken missing empty header; do \
	  python3 $(IR_MAPS_SCRIPT) $(IR_MAPS_BAD)/$$case $(IR_MAPS_BAD)/$$case/out --rails VDD --supply 0.63 \
	    > $(IR_MAPS_BAD)/$$case.log 2>&1; echo $$? > $(IR_MAPS_BAD)/$$case.status; \
	done; \
	expect() { \
	  if [ $$(cat $(IR_MAPS_BAD)/$$1.status) -eq $$2 ] && grep -q "$$3" $(IR_MAPS_BAD)/$$1.log && \
	     { [ $$2 -eq 0 ] || [ ! -e $(IR_MAPS_BAD)/$$1/out/VDD_drop.png ]; }; then \
	    echo "ok   $$1: $$(grep -m1 "$$3" $(IR_MAPS_BAD)/$$1.log)"; \
	  else \
	    echo "FAIL $$1: expected exit $$2 and '$$3', see $(IR_MAPS_BAD)/$$1.log"; status=1; \
	  fi; \
	}; \
	expect sample 0 'VDD: worst drop 6.359 mV, 1.009 %'; \
	expect broken 1 'VDD.voltage.csv:7 cannot be parsed'; \
	expect missing 1 'VDD.current.csv is missing'; \
	expect empty 1 'VDD.voltage.csv is empty'; \
	expect header 1 'VDD.voltage.csv has an unexpected header'; \
	if [ $$status -eq 0 ]; then echo "the IR map script mapped the sample and failed every damaged copy, as it must"; \
	else echo "the IR map script did not fail every damaged copy"; fi; exit $$status
