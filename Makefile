SHELL := /bin/bash
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

.PHONY: help sim sim-banks4 model model-bad-input check-function signoff

help:
	@echo "simulation:   make sim | sim-banks4"
	@echo "models:       make model | model-bad-input"
	@echo "slice stages: make slice-synth | slice-floorplan | slice-place | slice-cts | slice-route | slice-final | slice-views | slice-handoff"
	@echo "top stages:   make top-synth | top-floorplan | top-place | top-cts | top-route | top-final | top-handoff"
	@echo "sign-off:     make check-function | signoff"
	@echo "reports:      make synth-breakdown | synth-breakdown-slice [NUM_BANKS=4] | synth-breakdown-bad-input"
	@echo "pin map:      make pin-map | pin-map-bad-input"
	@echo "top ECO:      make eco-route-bad-input"
	@echo "timing:       make timing-reports | timing-reports-record RUN=<name> | timing-reports-bad-input"

# SIMULATION AND MODELS
sim sim-banks4:
	$(MAKE) -f tb/tb.mk $@

model model-bad-input:
	$(MAKE) -f model/model.mk $@

# FLOW STAGES
slice-%:
	$(MAKE) -f flow/phb_slice.mk $*

top-%:
	$(MAKE) -f flow/lilypad_phb.mk $*

# SIGN-OFF
TOP_FLOORPLAN = build/flow/lilypad_phb/results/asap7/lilypad_phb/base/2_floorplan.odb

.PHONY: bumps
bumps: $(TOP_FLOORPLAN)
	BUMP_ODB=$(TOP_FLOORPLAN) BUMP_TOML=signoff/lilypad_phb.bumps.toml openroad -no_splash -exit scripts/bump_sources.tcl

check-function:
	signoff run signoff/phb_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/phb_slice.function
	signoff run signoff/lilypad_phb.toml --only lock,design,bench,mutants,coverage --out build/signoff/lilypad_phb.function

# TOP ECO ROUTING ON ITS CASES
# The step that decides whether an ECO round of the top routed clean, with the
# router stubbed: passes only when each case ends as it must.
.PHONY: eco-route-bad-input
eco-route-bad-input:
	@mkdir -p build
	tclsh tests/cases/eco_route_unclean.tcl flow/lilypad_phb/eco_detail_route.tcl tests/cases/eco_route_two_violations.rpt

# OWN CHECKS
-include scripts/checks_scan.mk
-include scripts/checks_sta.mk
-include scripts/ir_maps.mk
-include scripts/ir_top.mk
-include scripts/mutant_proofs.mk
-include scripts/pin_map.mk
-include scripts/synth_breakdown.mk
-include scripts/handoff_check.mk
-include scripts/timing_reports.mk

# FULL SIGN-OFF
# Both levels from a clean checkout to GDS and their hand-off views, the slice's
# sign-off run before the top's, then the project's own checks. Every step runs
# and the summary fails when any did.
OWN_CHECKS = scan-shift four-state scan-port-proof flat-timing clock-tree vt-share outline ir-maps ir-top mutant-proofs \
             timing-reports handoff-check

signoff:
	@failed=""; \
	for step in slice-handoff top-handoff; do \
	  $(MAKE) $$step || { failed="$$failed $$step"; }; \
	done; \
	signoff run signoff/phb_slice.toml || failed="$$failed signoff:phb_slice"; \
	signoff run signoff/lilypad_phb.toml || failed="$$failed signoff:lilypad_phb"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
