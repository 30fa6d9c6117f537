PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
SLICE_WORK  ?= $(PROJECT_DIR)/build/flow/phb_slice
SLICE_CONFIG = $(PROJECT_DIR)/flow/phb_slice/config.mk
NUM_CORES   ?= 8
NUM_BANKS   ?= 8

RESULTS = $(SLICE_WORK)/results/asap7/phb_slice/base
FINAL   = $(SLICE_WORK)/results/asap7/phb_slice/eco
REPORTS = $(SLICE_WORK)/reports/asap7/phb_slice/base
LOGS    = $(SLICE_WORK)/logs/asap7/phb_slice/base
STAMPS  = $(SLICE_WORK)/stamps
HANDOFF = $(PROJECT_DIR)/build/handoff/phb_slice

VIEW_CORNERS = slow fast typical
VIEWS        = $(FINAL)/phb_slice.lef $(foreach c,$(VIEW_CORNERS),$(FINAL)/phb_slice_$(c).lib)

# The platform sets DONT_USE_CELLS with '=', so the slice's list only holds
# when it comes from the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
       NUM_CORES=$(NUM_CORES) NUM_BANKS=$(NUM_BANKS) \
       DONT_USE_CELLS='$(DONT_USE)' SLICE_RTL='$(SLICE_RTL)'

SHARED = $(PROJECT_DIR)/flow/scripts
SLICE  = $(PROJECT_DIR)/flow/phb_slice
SDC    = $(PROJECT_DIR)/constraints/phb_slice

SYNTH_INPUTS     = $(SLICE_RTL) $(SDC)/func.sdc
FLOORPLAN_INPUTS = $(SLICE)/floorplan.tcl $(SLICE)/pdn.tcl $(SHARED)/scan_swap.tcl $(SHARED)/check_grid.tcl
PLACE_INPUTS     = $(SHARED)/scan_stitch.tcl $(SHARED)/check_sdc.tcl $(SDC)/shift.sdc $(SDC)/mbist.sdc
REPORT_INPUTS    = $(SHARED)/report_stage.tcl $(SDC)/func.sdc
CTS_INPUTS       = $(SHARED)/pre_cts.tcl $(SLICE)/post_cts.tcl $(SHARED)/post_cts.tcl $(SHARED)/flow_sdc.tcl
ROUTE_INPUTS     = $(SHARED)/pre_global_route.tcl $(SLICE)/grt_port_hold.tcl $(SLICE)/port_hold.tcl $(SDC)/func.sdc
ECO_INPUTS       = $(SHARED)/eco_extract.tcl $(SHARED)/eco_steps.tcl $(SLICE)/eco_check.tcl $(SLICE)/eco_clock_check.tcl $(SHARED)/eco_clock_leaves.tcl $(SLICE)/eco.tcl $(SLICE)/port_hold.tcl $(SHARED)/flow_sdc.tcl
FINAL_INPUTS     =
VIEW_INPUTS      = $(SLICE)/views.tcl $(SHARED)/view_limits.tcl $(SHARED)/block_lef.tcl $(SDC)/func.sdc

SLICE_RTL ?= $(PROJECT_DIR)/rtl/phb_pkg.sv \
             $(sort $(wildcard $(PROJECT_DIR)/rtl/wrappers/*.sv)) \
             $(sort $(wildcard $(PROJECT_DIR)/rtl/phb_collar_*.sv)) \
             $(sort $(wildcard $(PROJECT_DIR)/rtl/phb_slice*.sv))

.PHONY: synth floorplan global_place place cts route eco final views handoff ci_place check-floorplan check-floorplan-bad-input \
        check-sdc-bad-input FORCE

synth:        $(RESULTS)/1_synth.odb
floorplan:    $(RESULTS)/2_floorplan.odb
global_place: $(RESULTS)/3_3_place_gp.odb
place:        $(RESULTS)/3_place.odb $(REPORTS)/3_place_summary.txt
cts:          $(RESULTS)/4_cts.odb
route:        $(RESULTS)/5_route.odb
eco:          $(FINAL)/5_route.odb
final:        $(FINAL)/6_final.odb
views:        $(VIEWS)
handoff:      $(HANDOFF)/phb_slice.gds

# CONTENT KEYS
# A stage's key hashes the key of the stage before it, its sections of
# config.mk, the files it reads and the settings given here. The key file is
# rewritten only when the hash changes, so a stage reruns on a change of
# content and never on a date alone.
stage_key = { cat $(STAMPS)/$(1).key 2>/dev/null; \
              awk '/^\# [A-Z][A-Z ]*$$/ { on = index("|$(2)|", "|" substr($$0, 3) "|") > 0 } on' $(SLICE_CONFIG); \
              cat /dev/null $(3); echo '$(4)'; } | sha256sum | cut -c1-64 > $@.new; \
            if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.key: FORCE
	@mkdir -p $(STAMPS)
	@$(call stage_key,none,SOURCES|CORNERS|SYNTHESIS,$(SYNTH_INPUTS),$(DONT_USE) $(NUM_BANKS))

$(STAMPS)/floorplan.key: $(STAMPS)/synth.key FORCE
	@$(call stage_key,synth,FLOORPLAN|TAPS AND POWER GRID,$(FLOORPLAN_INPUTS),)

$(STAMPS)/place.key: $(STAMPS)/floorplan.key FORCE
	@$(call stage_key,floorplan,PLACEMENT,$(PLACE_INPUTS),)

$(STAMPS)/report.key: $(STAMPS)/place.key FORCE
	@$(call stage_key,place,,$(REPORT_INPUTS),)

$(STAMPS)/cts.key: $(STAMPS)/place.key FORCE
	@$(call stage_key,place,CLOCK TREE,$(CTS_INPUTS),)

$(STAMPS)/route.key: $(STAMPS)/cts.key FORCE
	@$(call stage_key,cts,ROUTING,$(ROUTE_INPUTS),)

$(STAMPS)/eco.key: $(STAMPS)/route.key FORCE
	@$(call stage_key,route,ECO,$(ECO_INPUTS),)

$(STAMPS)/eco_round2.key: $(STAMPS)/eco.key FORCE
	@$(call stage_key,eco,,$(ECO_INPUTS),round 2)

$(STAMPS)/final.key: $(STAMPS)/eco_round2.key FORCE
	@$(call stage_key,eco_round2,FINISH,$(FINAL_INPUTS),)

$(STAMPS)/views.key: $(STAMPS)/final.key FORCE
	@$(call stage_key,final,,$(VIEW_INPUTS),)

# STAGES
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.key
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.key $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.key $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(REPORTS)/3_place_summary.txt: $(STAMPS)/report.key $(RESULTS)/3_place.odb
	$(ORFS) RUN_SCRIPT=$(SHARED)/report_stage.tcl REPORT_STAGE=3_place run

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.key $(RESULTS)/3_place.odb
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(STAMPS)/route.key $(RESULTS)/4_cts.odb
	$(ORFS) do-route

# ECO
# The last timing misses are mended on the routed database in a work variant,
# whose results are moved out at the end, the database last, so a run stopped
# midway leaves no database that make would take for a finished round. The
# second round runs the same checks on the first one's result: its clock
# buffers delay their registers, so paths into them can lose hold. The eco
# variant holds the second round's result and is finished from there.
ECO_WORK   = $(SLICE_WORK)/results/asap7/phb_slice/eco_work
ECO_ROUND1 = $(SLICE_WORK)/results/asap7/phb_slice/eco_round1
ECO_LISTS  = ECO_GATE_LIST=$(ECO_WORK)/eco_gates.txt ECO_HOLD_LIST=$(ECO_WORK)/eco_hold.txt \
             ECO_SWAP_LIST=$(ECO_WORK)/eco_swaps.txt ECO_SIZE_LIST=$(ECO_WORK)/eco_sizes.txt \
             ECO_SPLIT_LIST=$(ECO_WORK)/eco_splits.txt ECO_CLOCK_LIST=$(ECO_WORK)/eco_clock_pins.txt

# eco_round: from the database in folder $(1) into folder $(2), round $(3)
define eco_round
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK) $(2)
	cp $(1)/5_route.odb $(1)/5_route.sdc $(ECO_WORK)/
	$(ORFS) FLOW_VARIANT=eco_work $(ECO_LISTS) RUN_SCRIPT=$(SLICE)/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check_$(3) run
	$(ORFS) FLOW_VARIANT=eco_work $(ECO_LISTS) CORNERS=typical RUN_SCRIPT=$(SLICE)/eco_clock_check.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_clock_check_$(3) run
	$(ORFS) FLOW_VARIANT=eco_work $(ECO_LISTS) RUN_SCRIPT=$(SLICE)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(3) run
	cd $(ECO_WORK) && mv $$(ls | grep -vx 5_route.odb) $(2)/
	mv $(ECO_WORK)/5_route.odb $(2)/5_route.odb
endef

$(ECO_ROUND1)/5_route.odb: $(STAMPS)/eco.key $(RESULTS)/5_route.odb
	$(call eco_round,$(RESULTS),$(ECO_ROUND1),1)

$(FINAL)/5_route.odb: $(STAMPS)/eco_round2.key $(ECO_ROUND1)/5_route.odb
	$(call eco_round,$(ECO_ROUND1),$(FINAL),2)

$(FINAL)/6_final.odb: $(STAMPS)/final.key $(FINAL)/5_route.odb
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds

# VIEWS
# The slice's LEF and one Liberty view a corner, each written in a session of
# its own from the routed database and its extracted parasitics.

$(VIEWS) &: $(STAMPS)/views.key $(FINAL)/6_final.odb
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS) FLOW_VARIANT=eco VIEW_CORNER=$$corner RUN_SCRIPT=$(SLICE)/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done

# HAND-OFF
# GDS, LEF, Liberty, netlist, parasitics and each mode's constraints. The
# kit's extraction rules hold one RC corner, so one SPEF serves all three.

$(HANDOFF)/phb_slice.gds: $(VIEWS)
	mkdir -p $(HANDOFF)
	cp $(FINAL)/6_final.gds $(HANDOFF)/phb_slice.gds
	cp $(FINAL)/6_final.v $(HANDOFF)/phb_slice.v
	cp $(FINAL)/6_final.spef $(HANDOFF)/phb_slice.spef
	cp $(VIEWS) $(HANDOFF)/
	for mode in func shift mbist; do cp $(SDC)/$$mode.sdc $(HANDOFF)/phb_slice_$$mode.sdc || exit 1; done

# CI PLACEMENT
# CI places the same floorplan without the timing- and routability-driven
# passes, which take most of global placement's time and only move cells,
# and without the metrics reports. The constraint, supply, macro, pin and
# scan checks see the same netlist.
CI_RESULTS = $(SLICE_WORK)/results/asap7/phb_slice/ci

ci_place: $(CI_RESULTS)/3_3_place_gp.odb

$(STAMPS)/ci_place.key: $(STAMPS)/floorplan.key FORCE
	@$(call stage_key,floorplan,PLACEMENT,$(PLACE_INPUTS),ci)

$(CI_RESULTS)/3_3_place_gp.odb: $(STAMPS)/ci_place.key $(RESULTS)/2_floorplan.odb
	mkdir -p $(CI_RESULTS)
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(CI_RESULTS)/
	$(ORFS) FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1 \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# FLOORPLAN CHECK
# By default the check reads the CI's placed database. check-floorplan-bad-input
# passes only when the check runs to its verdict and fails on the broken case.
CHECK_DB ?= $(CI_RESULTS)/3_3_place_gp.odb
CHECK    = $(ORFS) RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
           CHECK_DB=$(CHECK_DB)

check-floorplan: $(CHECK_DB)
	$(CHECK) run

check-floorplan-bad-input: $(CHECK_DB)
	@mkdir -p $(LOGS)
	@-$(CHECK) CHECK_CASE=$(PROJECT_DIR)/tests/cases/floorplan_broken.tcl run > $(LOGS)/check_floorplan_bad_input.log 2>&1
	@grep -E '^(FAIL|FLOORPLAN CHECK)' $(LOGS)/check_floorplan_bad_input.log || true
	@if grep -q '^FLOORPLAN CHECK FAILED' $(LOGS)/check_floorplan_bad_input.log; then \
	  echo "check_floorplan failed on the broken floorplan, as it must"; \
	else \
	  echo "check_floorplan did not judge the broken floorplan"; exit 1; \
	fi

# CONSTRAINT CHECK
# check-sdc-bad-input passes only when the flow's constraint check reports
# the constraints that match nothing in the broken case.
check-sdc-bad-input: $(CI_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(LOGS)
	@-$(ORFS) RUN_SCRIPT=$(SHARED)/check_sdc.tcl RUN_LOG_NAME_STEM=check_sdc_bad_input \
	  CHECK_SDC_MODE=$(PROJECT_DIR)/tests/cases/sdc_unmatched.sdc CHECK_SDC_DB=$< run > $(LOGS)/check_sdc_bad_input.log 2>&1
	@grep 'matches nothing' $(LOGS)/check_sdc_bad_input.log || true
	@if [ $$(grep -c 'matches nothing' $(LOGS)/check_sdc_bad_input.log) -eq 2 ]; then \
	  echo "the constraint check failed on both faults, as it must"; \
	else \
	  echo "the constraint check did not report both faults"; exit 1; \
	fi
