SHELL := /bin/bash

FLOW_HOME ?= /opt/orfs/flow
TB_BUILD  := build/tb
TB_JOBS   ?= 2

# SOURCES
RTL_FILES := rtl/phb_pkg.sv $(wildcard rtl/wrappers/*.sv) rtl/phb_collar_sp.sv rtl/phb_collar_rf.sv \
             $(wildcard rtl/phb_slice_*.sv) rtl/phb_slice.sv $(wildcard rtl/phb_top_*.sv) rtl/lilypad_phb.sv
MACRO_FILES := $(wildcard macros/*.v)
MACRO_HEADERS := $(wildcard macros/*.svh)
TB_FILES  := tb/phb_ref_model.sv tb/lilypad_phb_tb.sv

# The clock-gate cell model comes from the platform's own Verilog, found when make runs
ICG_MODEL = $(shell grep -l "^module ICGx1_ASAP7_75t_R" $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v | head -1)

# The bench's probes inside the design (collar select checks) are built here and left out by sign-off.
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(TB_JOBS) \
                   --top-module lilypad_phb_tb +define+PHB_RTL_PROBES

TB_RUNS := test=workload test=virus test=actions test=timeout test=errors test=reset_core test=reset_reg \
           test=bist test=backpressure test=contexts test=random,seed=1 test=cover_order

.PHONY: sim sim-banks4 sim-build

# BUILD
$(TB_BUILD)/sim/lilypad_phb_tb: $(RTL_FILES) $(MACRO_FILES) $(MACRO_HEADERS) $(TB_FILES)
	@test -n "$(ICG_MODEL)" || { echo "no ICGx1_ASAP7_75t_R model under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	mkdir -p $(TB_BUILD)/sim
	verilator $(VERILATOR_FLAGS) -Mdir $(TB_BUILD)/sim/obj -o ../lilypad_phb_tb \
	  $(RTL_FILES) $(MACRO_FILES) $(ICG_MODEL) $(TB_FILES) > $(TB_BUILD)/sim/build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/sim/build.log; exit 1; }

sim-build: $(TB_BUILD)/sim/lilypad_phb_tb

# RUNS
# Each run starts from the project root with the clock period added last, as sign-off runs it.
# A run passes when its last line before Verilator's own report is BENCH PASS.
define run_bench
	@mkdir -p $(2)/logs; \
	failed=0; \
	for run in $(TB_RUNS); do \
	  args="+$${run//,/ +} $(3) +period_ns=1.25"; \
	  log=$(2)/logs/$${run//[=,]/_}.log; \
	  start=$$(date +%s%N); \
	  timeout 120 $(1) $$args > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v "^- \|^FIGURE \|^ *$$" $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" $$log; then \
	    printf "PASS %-26s %6d ms\n" "$$run" "$$ms"; \
	  else \
	    printf "FAIL %-26s %6d ms  (%s)\n" "$$run" "$$ms" "$$log"; \
	    failed=1; \
	  fi; \
	  grep "^FIGURE" $$log | sed 's/^/     /'; \
	done; \
	exit $$failed
endef

sim: $(TB_BUILD)/sim/lilypad_phb_tb
	$(call run_bench,$(TB_BUILD)/sim/lilypad_phb_tb,$(TB_BUILD)/sim)

# FOUR BANKS
# Outside sign-off: the slice is compiled from a copy whose NUM_BANKS default is 4, since the hardened
# slice's instances take no parameter override.
# The contexts run then opens 100 contexts a slice, which fit in its 128 cells, and the errors run fills
# 128 cells.
BANKS4_RTL := $(filter-out rtl/phb_slice.sv,$(RTL_FILES))

$(TB_BUILD)/banks4/lilypad_phb_tb: $(RTL_FILES) $(MACRO_FILES) $(MACRO_HEADERS) $(TB_FILES)
	@test -n "$(ICG_MODEL)" || { echo "no ICGx1_ASAP7_75t_R model under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	mkdir -p $(TB_BUILD)/banks4
	sed 's/parameter int NUM_BANKS = 8/parameter int NUM_BANKS = 4/' rtl/phb_slice.sv > $(TB_BUILD)/banks4/phb_slice.sv
	@grep -q "parameter int NUM_BANKS = 4" $(TB_BUILD)/banks4/phb_slice.sv || { echo "NUM_BANKS default not found in rtl/phb_slice.sv"; exit 1; }
	verilator $(VERILATOR_FLAGS) -Mdir $(TB_BUILD)/banks4/obj -o ../lilypad_phb_tb \
	  $(BANKS4_RTL) $(TB_BUILD)/banks4/phb_slice.sv $(MACRO_FILES) $(ICG_MODEL) $(TB_FILES) > $(TB_BUILD)/banks4/build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/banks4/build.log; exit 1; }

sim-banks4: $(TB_BUILD)/banks4/lilypad_phb_tb
	$(call run_bench,$(TB_BUILD)/banks4/lilypad_phb_tb,$(TB_BUILD)/banks4,+open_contexts=100 +slice_cells=128)
