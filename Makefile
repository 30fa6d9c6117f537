SHELL := /bin/bash
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

.PHONY: help sim sim-banks4 model check-function check-early signoff

help:
	@echo "simulation:   make sim | sim-banks4"
	@echo "models:       make model"
	@echo "slice stages: make slice-synth | slice-floorplan | slice-place | slice-cts | slice-route | slice-final"
	@echo "top stages:   make top-synth | top-floorplan | top-place | top-cts | top-route | top-final"
	@echo "sign-off:     make check-function | check-early | signoff"

# SIMULATION AND MODELS
sim sim-banks4:
	$(MAKE) -f tb/tb.mk $@

model:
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
	signoff run signoff/phb_slice.toml --only lock,design,bench,mutants --out build/signoff/phb_slice.function
	signoff run signoff/lilypad_phb.toml --only lock,design,bench,mutants --out build/signoff/lilypad_phb.function

signoff: slice-final top-final
	signoff run signoff/phb_slice.toml
	signoff run signoff/lilypad_phb.toml
