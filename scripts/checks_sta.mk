# TIMING AND LAYOUT CHECKS
# Before 6_final (CHECKS_STA_STAGE=3_place or 4_cts) each level's netlist and a
# SPEF of placement estimates are written from its database first.
CHECKS_STA_MK   := $(lastword $(MAKEFILE_LIST))
CHECKS_STA_ROOT := $(abspath $(dir $(CHECKS_STA_MK))/..)
FLOW_HOME   ?= /opt/orfs/flow

CHECKS_STA_STAGE ?= 6_final
CHECKS_STA_JOBS  ?= 4
CHECKS_STA_DIR   ?= $(CHECKS_STA_ROOT)/build/checks_sta
CHECKS_STA_RUN   ?= $(CHECKS_STA_DIR)/$(CHECKS_STA_STAGE)

# Both levels are finished in their ECO variants.
CHECKS_STA_SLICE_RESULTS = $(CHECKS_STA_ROOT)/build/flow/phb_slice/results/asap7/phb_slice/$(if $(filter 6_final,$(CHECKS_STA_STAGE)),eco,base)
CHECKS_STA_TOP_RESULTS   = $(CHECKS_STA_ROOT)/build/flow/lilypad_phb/results/asap7/lilypad_phb/$(if $(filter 6_final,$(CHECKS_STA_STAGE)),eco,base)
CHECKS_STA_SLICE_DB     ?= $(CHECKS_STA_SLICE_RESULTS)/$(CHECKS_STA_STAGE).odb
CHECKS_STA_TOP_DB       ?= $(CHECKS_STA_TOP_RESULTS)/$(CHECKS_STA_STAGE).odb

ifeq ($(CHECKS_STA_STAGE),6_final)
CHECKS_STA_SLICE_NETLIST ?= $(CHECKS_STA_SLICE_RESULTS)/6_final.v
CHECKS_STA_SLICE_SPEF    ?= $(CHECKS_STA_SLICE_RESULTS)/6_final.spef
CHECKS_STA_TOP_NETLIST   ?= $(CHECKS_STA_TOP_RESULTS)/6_final.v
CHECKS_STA_TOP_SPEF      ?= $(CHECKS_STA_TOP_RESULTS)/6_final.spef
else
CHECKS_STA_SLICE_NETLIST ?= $(CHECKS_STA_DIR)/views/phb_slice_$(CHECKS_STA_STAGE).v
CHECKS_STA_SLICE_SPEF    ?= $(CHECKS_STA_DIR)/views/phb_slice_$(CHECKS_STA_STAGE).spef
CHECKS_STA_TOP_NETLIST   ?= $(CHECKS_STA_DIR)/views/lilypad_phb_$(CHECKS_STA_STAGE).v
CHECKS_STA_TOP_SPEF      ?= $(CHECKS_STA_DIR)/views/lilypad_phb_$(CHECKS_STA_STAGE).spef
endif

# Clocks are propagated once the tree is built, and ideal before it.
ifneq ($(filter 3_% 2_% 1_%,$(CHECKS_STA_STAGE)),)
CHECKS_STA_CLOCK_TREE ?= 0
else
CHECKS_STA_CLOCK_TREE ?= 1
endif

# LIBERTY
# The platform's corner lists for the Vt flavours both levels map to, and the
# SRAMs' typical views at every corner.
CHECKS_STA_PLATFORM_LIBS = $(shell $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CHECKS_STA_ROOT)/flow/lilypad_phb/config.mk WORK_HOME=$(CHECKS_STA_DIR)/orfs \
  print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')
CHECKS_STA_SRAM_LIBS = $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
CHECKS_STA_LIBS_ss = $(call CHECKS_STA_PLATFORM_LIBS,WC) $(CHECKS_STA_SRAM_LIBS)
CHECKS_STA_LIBS_tt = $(call CHECKS_STA_PLATFORM_LIBS,TC) $(CHECKS_STA_SRAM_LIBS)
CHECKS_STA_LIBS_ff = $(call CHECKS_STA_PLATFORM_LIBS,BC) $(CHECKS_STA_SRAM_LIBS)

.PHONY: flat-timing clock-tree vt-share outline checks-sta \
        flat-timing-bad-input clock-tree-bad-input clock-tree-derate-bad-input vt-share-bad-input outline-bad-input checks-sta-bad-input

checks-sta: flat-timing clock-tree vt-share outline
checks-sta-bad-input: flat-timing-bad-input clock-tree-bad-input clock-tree-derate-bad-input vt-share-bad-input outline-bad-input

# VIEWS
ifeq ($(CHECKS_STA_STAGE),6_final)
$(CHECKS_STA_SLICE_NETLIST) $(CHECKS_STA_SLICE_SPEF) $(CHECKS_STA_TOP_NETLIST) $(CHECKS_STA_TOP_SPEF):
	@echo "$@ is missing: finish the flow or name an earlier CHECKS_STA_STAGE"; exit 1
else
CHECKS_STA_WRITE_VIEWS = mkdir -p $(CHECKS_STA_DIR)/views && \
	VIEW_DB=$(1) VIEW_NETLIST=$(2) VIEW_SPEF=$(3) VIEW_LIBERTY='$(CHECKS_STA_LIBS_ss)' \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_splash -exit -threads 2 $(CHECKS_STA_ROOT)/scripts/flat_timing/write_views.tcl > $(basename $(2)).log 2>&1

$(CHECKS_STA_SLICE_NETLIST) $(CHECKS_STA_SLICE_SPEF) &: $(CHECKS_STA_SLICE_DB) $(CHECKS_STA_ROOT)/scripts/flat_timing/write_views.tcl
	$(call CHECKS_STA_WRITE_VIEWS,$(CHECKS_STA_SLICE_DB),$(CHECKS_STA_SLICE_NETLIST),$(CHECKS_STA_SLICE_SPEF))

$(CHECKS_STA_TOP_NETLIST) $(CHECKS_STA_TOP_SPEF) &: $(CHECKS_STA_TOP_DB) $(CHECKS_STA_ROOT)/scripts/flat_timing/write_views.tcl
	$(call CHECKS_STA_WRITE_VIEWS,$(CHECKS_STA_TOP_DB),$(CHECKS_STA_TOP_NETLIST),$(CHECKS_STA_TOP_SPEF))
endif

# FLAT TIMING
# One sta session for each mode and corner, CHECKS_STA_JOBS at a time. Each
# session writes its summary and exits 0 once it has judged, so every
# session runs. The func sessions also write the clock insertion table.
# Only the slice ports with a failing path are printed here; the summaries
# list every port.
CHECKS_STA_MODES    = func shift mbist
CHECKS_STA_CORNERS  = ss tt ff
CHECKS_STA_SESSIONS = $(foreach mode,$(CHECKS_STA_MODES),$(foreach corner,$(CHECKS_STA_CORNERS),$(CHECKS_STA_RUN)/flat/$(mode)_$(corner).summary))
CHECKS_STA_FLAT_INPUTS = $(CHECKS_STA_SLICE_NETLIST) $(CHECKS_STA_SLICE_SPEF) $(CHECKS_STA_TOP_NETLIST) $(CHECKS_STA_TOP_SPEF) \
  $(foreach mode,$(CHECKS_STA_MODES),$(CHECKS_STA_ROOT)/constraints/lilypad_phb/$(mode).sdc) \
  $(wildcard $(CHECKS_STA_ROOT)/scripts/flat_timing/*.tcl) $(CHECKS_STA_ROOT)/scripts/sta/common.tcl $(CHECKS_STA_CASE) /opt/signoff/sdc.tcl

$(CHECKS_STA_RUN)/flat/%.summary: $(CHECKS_STA_FLAT_INPUTS)
	@mkdir -p $(@D)
	@rm -f $@
	@mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PREFIX=$(@D)/$* FLAT_SDC=$(CHECKS_STA_ROOT)/constraints/lilypad_phb/$$mode.sdc FLAT_CASE=$(CHECKS_STA_CASE) \
	FLAT_LIBERTY="$(CHECKS_STA_LIBS_$(lastword $(subst _, ,$*)))" FLAT_CLOCK_TREE=$(CHECKS_STA_CLOCK_TREE) \
	FLAT_SLICE_NETLIST=$(CHECKS_STA_SLICE_NETLIST) FLAT_SLICE_SPEF=$(CHECKS_STA_SLICE_SPEF) \
	FLAT_TOP_NETLIST=$(CHECKS_STA_TOP_NETLIST) FLAT_TOP_SPEF=$(CHECKS_STA_TOP_SPEF) \
	FLAT_CLOCK_TABLE=$$([ $$mode = func ] && echo $(@D)/clock_$$corner.txt) \
	sta -no_splash -exit -threads 1 $(CHECKS_STA_ROOT)/scripts/flat_timing/flat_timing.tcl > $(@D)/$*.log 2>&1 \
	  || { echo "flat timing $* did not run to its verdict, see $(@D)/$*.log"; tail -n 5 $(@D)/$*.log; rm -f $@; exit 1; }

# A clock-tree run builds the func summaries as prerequisites of its tables,
# and make deleted them afterwards as intermediate files.
.SECONDARY: $(CHECKS_STA_SESSIONS)

CHECKS_STA_CLOCK_TABLES = $(foreach corner,$(CHECKS_STA_CORNERS),$(CHECKS_STA_RUN)/flat/clock_$(corner).txt)

$(CHECKS_STA_RUN)/flat/clock_%.txt: $(CHECKS_STA_RUN)/flat/func_%.summary
	@test -f $@ || { echo "$@ was not written by the func session"; exit 1; }

flat-timing:
	@$(MAKE) --no-print-directory -f $(CHECKS_STA_MK) -k -j$(CHECKS_STA_JOBS) $(CHECKS_STA_SESSIONS); status=$$?; \
	for summary in $(CHECKS_STA_SESSIONS); do \
	  if [ ! -f $$summary ]; then echo "FAIL $$summary is missing"; status=1; continue; fi; \
	  awk '!/^     port / || / -[0-9.]+ ps/' $$summary; \
	  grep -qx 'RESULT pass' $$summary || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "FLAT TIMING PASSED"; else echo "FLAT TIMING FAILED"; fi; exit $$status

# CLOCK TREE
clock-tree:
	@$(MAKE) --no-print-directory -f $(CHECKS_STA_MK) -j$(CHECKS_STA_JOBS) $(CHECKS_STA_CLOCK_TABLES)
	@tclsh $(CHECKS_STA_ROOT)/scripts/clock_tree/check_clock_tree.tcl $(CHECKS_STA_CLOCK_TABLES)

# VT MIX AND OUTLINE
# The database of each level, read by openroad without Liberty.
CHECKS_STA_LAYOUT = mkdir -p $(CHECKS_STA_RUN)/layout; \
	for level in phb_slice lilypad_phb; do \
	  if [ $$level = phb_slice ]; then db=$(CHECKS_STA_SLICE_DB); else db=$(CHECKS_STA_TOP_DB); fi; \
	  log=$(CHECKS_STA_RUN)/layout/$(1)_$$level.log; \
	  LAYOUT_LEVEL=$$level LAYOUT_DB=$$db LAYOUT_CASE=$(CHECKS_STA_CASE) \
	    openroad -no_splash -exit $(CHECKS_STA_ROOT)/scripts/layout_checks/$(1).tcl > $$log 2>&1 || status=1; \
	  grep -v '^\[INFO' $$log; \
	done

vt-share:
	@status=0; $(call CHECKS_STA_LAYOUT,vt_share); exit $$status

outline:
	@status=0; $(call CHECKS_STA_LAYOUT,outline); exit $$status

# BAD INPUTS
# Each passes only when its check runs to a verdict and fails on the case
# for the expected reason.
CHECKS_STA_BAD = $(CHECKS_STA_DIR)/bad_input

flat-timing-bad-input:
	@mkdir -p $(CHECKS_STA_BAD)
	@-$(MAKE) --no-print-directory -f $(CHECKS_STA_MK) flat-timing CHECKS_STA_RUN=$(CHECKS_STA_BAD)/flat_hold_margin \
	  CHECKS_STA_CASE=$(CHECKS_STA_ROOT)/tests/cases/flat_hold_margin.sdc > $(CHECKS_STA_BAD)/flat_timing.log 2>&1
	@grep -E '^(FAIL|FLAT TIMING)' $(CHECKS_STA_BAD)/flat_timing.log || true
	@if grep -qx 'FLAT TIMING FAILED' $(CHECKS_STA_BAD)/flat_timing.log && \
	    [ $$(grep -Ec '^FAIL hold/(func|shift|mbist)/(ss|tt|ff) ' $(CHECKS_STA_BAD)/flat_timing.log) -eq 9 ] && \
	    [ $$(grep -Eo '^FAIL hold/[^/ ]+/(func|shift|mbist)/(ss|tt|ff) ' $(CHECKS_STA_BAD)/flat_timing.log | \
	         sed 's|^FAIL hold/[^/]*/||' | sort -u | wc -l) -eq 9 ]; then \
	  echo "flat timing failed hold in all nine sessions and at an interface in each, as it must"; \
	else \
	  echo "flat timing did not fail hold in every session and at an interface in each"; exit 1; \
	fi

# A clock-tree run on a broken case must fail one item at every corner.
define clock_tree_case
	@mkdir -p $(CHECKS_STA_BAD)
	@-$(MAKE) --no-print-directory -f $(CHECKS_STA_MK) clock-tree CHECKS_STA_RUN=$(CHECKS_STA_BAD)/$(1) \
	  CHECKS_STA_CASE=$(CHECKS_STA_ROOT)/tests/cases/$(1).tcl > $(CHECKS_STA_BAD)/$(1).log 2>&1
	@grep -E '^(FAIL|CLOCK TREE)' $(CHECKS_STA_BAD)/$(1).log || true
	@if grep -q '^CLOCK TREE CHECK FAILED' $(CHECKS_STA_BAD)/$(1).log && \
	    [ $$(grep -c '^FAIL clock/$(2)/' $(CHECKS_STA_BAD)/$(1).log) -eq 3 ]; then \
	  echo "the clock tree check failed $(3) at every corner, as it must"; \
	else \
	  echo "the clock tree check did not fail $(3) at every corner"; exit 1; \
	fi
endef

clock-tree-bad-input:
	$(call clock_tree_case,clock_slice_late,skew,the skew)

clock-tree-derate-bad-input:
	$(call clock_tree_case,clock_late_derate,insertion,the insertion under a late derate)

vt-share-bad-input:
	@mkdir -p $(CHECKS_STA_BAD)
	@-$(MAKE) --no-print-directory -f $(CHECKS_STA_MK) vt-share CHECKS_STA_RUN=$(CHECKS_STA_BAD)/vt_slvt_swap CHECKS_STA_CASE=$(CHECKS_STA_ROOT)/tests/cases/vt_slvt_swap.tcl \
	  > $(CHECKS_STA_BAD)/vt_share.log 2>&1
	@grep -E '^(FAIL|ok)' $(CHECKS_STA_BAD)/vt_share.log || true
	@if [ $$(grep -c '^FAIL vt/' $(CHECKS_STA_BAD)/vt_share.log) -eq 2 ]; then \
	  echo "the Vt check failed both levels, as it must"; \
	else \
	  echo "the Vt check did not fail both levels"; exit 1; \
	fi

outline-bad-input:
	@mkdir -p $(CHECKS_STA_BAD)
	@-$(MAKE) --no-print-directory -f $(CHECKS_STA_MK) outline CHECKS_STA_RUN=$(CHECKS_STA_BAD)/outline_slice_moved CHECKS_STA_CASE=$(CHECKS_STA_ROOT)/tests/cases/outline_slice_moved.tcl \
	  > $(CHECKS_STA_BAD)/outline.log 2>&1
	@grep -E '^(FAIL|OUTLINE)' $(CHECKS_STA_BAD)/outline.log || true
	@if grep -q '^FAIL slices/channel .*upper row' $(CHECKS_STA_BAD)/outline.log && \
	    grep -q '^FAIL slices/columns' $(CHECKS_STA_BAD)/outline.log; then \
	  echo "the outline check failed the moved slice, as it must"; \
	else \
	  echo "the outline check did not catch the moved slice"; exit 1; \
	fi
