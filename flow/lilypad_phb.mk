PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
TOP_WORK    ?= $(PROJECT_DIR)/build/flow/lilypad_phb
TOP_CONFIG   = $(PROJECT_DIR)/flow/lilypad_phb/config.mk
NUM_CORES   ?= 8
# Detailed routing runs alone, so it takes all but one core. Its result
# depends on the thread count, which is pinned here.
ROUTE_CORES ?= 14

RESULTS = $(TOP_WORK)/results/asap7/lilypad_phb/base
FINAL   = $(TOP_WORK)/results/asap7/lilypad_phb/eco
REPORTS = $(TOP_WORK)/reports/asap7/lilypad_phb/base
LOGS    = $(TOP_WORK)/logs/asap7/lilypad_phb/base
STAMPS  = $(TOP_WORK)/stamps

# SLICE VIEWS
# Synthesis, floorplan and placement read an abstract of the placed slice,
# written here from its 3_place.odb with an ideal clock inside, so the top
# can be placed while the slice is routed. From the clock tree on, the top
# reads the routed slice's Liberty views (its ECO variant, or the files that
# ROUTED_VIEWS names), since the tree is balanced to the slice's own
# insertion. The floorplan took the placed abstract's LEF into the database,
# so the tree stage first checks that it equals the routed slice's LEF.
SLICE_WORK      ?= $(PROJECT_DIR)/build/flow/phb_slice
SLICE_RESULTS    = $(SLICE_WORK)/results/asap7/phb_slice/base
SLICE_ROUTED     = $(SLICE_WORK)/results/asap7/phb_slice/eco
PLACED_ABSTRACT  = $(TOP_WORK)/abstract_placed
ROUTED_ABSTRACT  = $(TOP_WORK)/abstract
PLACED_VIEWS     = $(PLACED_ABSTRACT)/phb_slice.lef $(PLACED_ABSTRACT)/phb_slice_slow.lib \
                   $(PLACED_ABSTRACT)/phb_slice_fast.lib
ROUTED_VIEWS    ?= $(SLICE_ROUTED)/phb_slice.lef $(SLICE_ROUTED)/phb_slice_slow.lib $(SLICE_ROUTED)/phb_slice_fast.lib
# The ECO judges clock pin slew at the typical corner, with this view.
ROUTED_TYPICAL  ?= $(SLICE_ROUTED)/phb_slice_typical.lib
ROUTED_COPIES    = $(ROUTED_ABSTRACT)/phb_slice.lef $(ROUTED_ABSTRACT)/phb_slice_slow.lib \
                   $(ROUTED_ABSTRACT)/phb_slice_fast.lib

# The platform sets DONT_USE_CELLS with '=', so the list only holds when it
# comes from the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_ANY = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES) \
           DONT_USE_CELLS='$(DONT_USE)' $(TOP_ARGS)
ORFS_PLACED = $(ORFS_ANY) SLICE_ABSTRACT=$(PLACED_ABSTRACT)
ORFS        = $(ORFS_ANY) SLICE_ABSTRACT=$(ROUTED_ABSTRACT)

SHARED = $(PROJECT_DIR)/flow/scripts
TOP    = $(PROJECT_DIR)/flow/lilypad_phb
SDC    = $(PROJECT_DIR)/constraints/lilypad_phb

TOP_RTL ?= $(PROJECT_DIR)/rtl/phb_pkg.sv \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/wrappers/*.sv)) \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/phb_collar_*.sv)) \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/phb_top_*.sv)) \
           $(PROJECT_DIR)/rtl/lilypad_phb.sv
export TOP_RTL

SYNTH_INPUTS     = $(TOP_RTL) $(SDC)/func.sdc $(PLACED_VIEWS)
FLOORPLAN_INPUTS = $(SDC)/shift.sdc $(SDC)/mbist.sdc $(TOP)/outline.tcl $(TOP)/floorplan.tcl $(TOP)/pdn.tcl \
                   $(SHARED)/scan_swap.tcl $(SHARED)/check_sdc.tcl $(SHARED)/check_grid.tcl $(TOP)/post_pdn.tcl
PLACE_INPUTS     = $(SHARED)/scan_stitch.tcl $(TOP)/scan_lockup.tcl $(TOP)/pre_global_place.tcl $(SHARED)/report_stage.tcl $(TOP)/port_buffers.tcl
CTS_INPUTS       = $(ROUTED_COPIES) $(SHARED)/pre_cts.tcl $(SHARED)/post_cts.tcl $(SHARED)/flow_sdc.tcl $(TOP)/pre_cts.tcl $(TOP)/post_cts.tcl $(SDC)/func.sdc
ROUTE_INPUTS     = $(SHARED)/pre_global_route.tcl $(TOP)/pre_global_route.tcl $(TOP)/post_global_route.tcl
DETAIL_INPUTS    = $(TOP)/pre_detail_route.tcl
ECO_INPUTS       = $(SHARED)/eco_extract.tcl $(SHARED)/eco_steps.tcl $(TOP)/eco_check.tcl $(TOP)/eco.tcl $(SHARED)/flow_sdc.tcl \
                   $(TOP)/eco_repeat_check.tcl $(TOP)/eco_repeat.tcl $(TOP)/eco_detail_route.tcl $(TOP)/eco_reroute.tcl $(SHARED)/eco_clock_leaves.tcl $(ROUTED_TYPICAL)
FINAL_INPUTS     = $(TOP)/layer_rc.tcl

.PHONY: abstract abstract_routed synth floorplan global_place place cts grt route eco eco-round final handoff check-grid-bad-input FORCE

abstract:        $(PLACED_VIEWS)
abstract_routed: $(ROUTED_COPIES)
synth:        $(RESULTS)/1_synth.odb
floorplan:    $(RESULTS)/2_floorplan.odb
global_place: $(RESULTS)/3_3_place_gp.odb
place:        $(RESULTS)/3_place.odb $(REPORTS)/3_place_summary.txt
cts:          $(RESULTS)/4_cts.odb
grt:          $(RESULTS)/5_1_grt.odb
route:        $(RESULTS)/5_route.odb
eco:          $(FINAL)/5_route.odb
final:        $(FINAL)/6_final.odb $(FINAL)/6_final.gds

# CONTENT KEYS
# As in the slice flow: a stage's key hashes the key of the stage before it,
# its sections of config.mk, the files it reads and the settings given here,
# and is rewritten only when that hash changes.
stage_key = { cat $(STAMPS)/$(1).key 2>/dev/null; \
              awk '/^\# [A-Z][A-Z ]*$$/ { on = index("|$(2)|", "|" substr($$0, 3) "|") > 0 } on' $(TOP_CONFIG); \
              cat $(3); echo '$(4)'; } | sha256sum | cut -c1-64 > $@.new; \
            if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/abstract.key: FORCE
	@mkdir -p $(STAMPS)
	@$(call stage_key,none,MACROS,$(TOP)/slice_abstract.tcl $(SHARED)/view_limits.tcl $(SHARED)/block_lef.tcl $(PROJECT_DIR)/constraints/phb_slice/func.sdc \
	  $(wildcard $(SLICE_RESULTS)/3_place.odb),)

$(STAMPS)/abstract_routed.key: FORCE
	@mkdir -p $(STAMPS)
	@$(call stage_key,none,,$(ROUTED_VIEWS),routed)

$(STAMPS)/synth.key: $(PLACED_VIEWS) FORCE
	@mkdir -p $(STAMPS)
	@$(call stage_key,none,SOURCES|MACROS|CORNERS|SYNTHESIS,$(SYNTH_INPUTS),$(DONT_USE) $(TOP_ARGS))

$(STAMPS)/floorplan.key: $(STAMPS)/synth.key FORCE
	@$(call stage_key,synth,FLOORPLAN|TAPS AND POWER GRID,$(FLOORPLAN_INPUTS),)

$(STAMPS)/place.key: $(STAMPS)/floorplan.key FORCE
	@$(call stage_key,floorplan,PLACEMENT,$(PLACE_INPUTS),)

$(STAMPS)/cts.key: $(STAMPS)/place.key $(ROUTED_COPIES) FORCE
	@$(call stage_key,place,CLOCK TREE,$(CTS_INPUTS),)

$(STAMPS)/route.key: $(STAMPS)/cts.key FORCE
	@$(call stage_key,cts,ROUTING,$(ROUTE_INPUTS),)

$(STAMPS)/detail.key: $(STAMPS)/route.key FORCE
	@$(call stage_key,route,DETAILED ROUTING,$(DETAIL_INPUTS),)

$(STAMPS)/eco.key: $(STAMPS)/detail.key FORCE
	@$(call stage_key,detail,ECO,$(ECO_INPUTS),)

$(STAMPS)/final.key: $(STAMPS)/eco.key FORCE
	@$(call stage_key,eco,FINISH,$(FINAL_INPUTS),)

# STAGES
# One openroad session a corner, so each view gets its own corner's delays.
$(PLACED_VIEWS) &: $(STAMPS)/abstract.key
	@mkdir -p $(PLACED_ABSTRACT)
	for corner in slow fast; do \
	  $(ORFS_PLACED) SLICE_DB=$(SLICE_RESULTS)/3_place.odb SLICE_SDC=$(PROJECT_DIR)/constraints/phb_slice/func.sdc \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(PLACED_ABSTRACT) \
	    RUN_SCRIPT=$(TOP)/slice_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

$(ROUTED_COPIES) &: $(STAMPS)/abstract_routed.key
	@mkdir -p $(ROUTED_ABSTRACT)
	cp $(ROUTED_VIEWS) $(ROUTED_ABSTRACT)/

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.key
	$(ORFS_PLACED) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.key $(RESULTS)/1_synth.odb
	$(ORFS_PLACED) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.key $(RESULTS)/2_floorplan.odb
	$(ORFS_PLACED) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS_PLACED) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(REPORTS)/3_place_summary.txt: $(RESULTS)/3_place.odb
	$(ORFS_PLACED) RUN_SCRIPT=$(SHARED)/report_stage.tcl REPORT_STAGE=3_place run

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.key $(RESULTS)/3_place.odb $(REPORTS)/3_place_summary.txt
	@cmp $(PLACED_ABSTRACT)/phb_slice.lef $(ROUTED_ABSTRACT)/phb_slice.lef || \
	  { echo "The placed slice's LEF differs from the routed slice's: place the top again."; exit 1; }
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(STAMPS)/route.key $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(STAMPS)/detail.key $(RESULTS)/5_1_grt.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# ECO
# The last slew, timing and clock pin misses are mended on the routed
# database, in a flow variant of its own, which is finished from there. Each
# round lists slow nets and clock pins one corner a session, adds repeaters
# and moves clock pins, then swaps Vt for slew, hold and setup. The second
# round mends what the first one's routing left, and may also split a net
# with one buffer (eco_repeat.tcl). The rounds work in a variant of their own,
# whose results are moved into $(FINAL) at the end, the database last, so a run
# stopped midway leaves no database that make would take for a finished ECO.
# A run stopped midway goes on from the round it was in: the work folder keeps
# the ECO's key, each round's starting database and sign-off constraints, and
# a mark for each round done. A work folder with another key starts afresh.
ECO_CORNERS = slow fast typical
ECO_ROUNDS  = 1 2
ECO_WORK    = $(TOP_WORK)/results/asap7/lilypad_phb/eco_work
$(FINAL)/5_route.odb: $(STAMPS)/eco.key $(RESULTS)/5_route.odb
	@if ! cmp -s $(STAMPS)/eco.key $(ECO_WORK)/eco.key; then \
	  echo "ECO: starts from the routed database"; \
	  rm -rf $(ECO_WORK); mkdir -p $(ECO_WORK); \
	  cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ECO_WORK)/ && cp $(STAMPS)/eco.key $(ECO_WORK)/eco.key || exit 1; \
	fi
	mkdir -p $(FINAL)
	for round in $(ECO_ROUNDS); do \
	  if [ -e $(ECO_WORK)/round_$$round.done ]; then echo "ECO round $$round: done in this work folder"; continue; fi; \
	  if [ -e $(ECO_WORK)/round_$$round.start.odb ]; then \
	    echo "ECO round $$round: goes on from its starting database"; \
	    cp $(ECO_WORK)/round_$$round.start.odb $(ECO_WORK)/5_route.odb && cp $(ECO_WORK)/round_$$round.start.sdc $(ECO_WORK)/5_route.sdc || exit 1; \
	  else \
	    cp $(ECO_WORK)/5_route.odb $(ECO_WORK)/round_$$round.start.odb.new && cp $(ECO_WORK)/5_route.sdc $(ECO_WORK)/round_$$round.start.sdc && \
	      mv $(ECO_WORK)/round_$$round.start.odb.new $(ECO_WORK)/round_$$round.start.odb || exit 1; \
	  fi; \
	  $(MAKE) -f $(PROJECT_DIR)/flow/lilypad_phb.mk eco-round ROUND=$$round || exit 1; \
	  touch $(ECO_WORK)/round_$$round.done; \
	done
	cd $(ECO_WORK) && rm -f eco.key round_*.done round_*.start.odb round_*.start.sdc
	cd $(ECO_WORK) && mv $$(ls | grep -vx 5_route.odb) $(FINAL)/
	mv $(ECO_WORK)/5_route.odb $(FINAL)/5_route.odb

# One round of the ECO on the database in $(ECO_WORK).
eco-round:
	for corner in $(ECO_CORNERS); do \
	  $(ORFS) FLOW_VARIANT=eco_work CORNERS=$$corner ECO_SLICE_TYPICAL_LIB=$(ROUTED_TYPICAL) \
	    ECO_REPEAT_LIST=$(ECO_WORK)/eco_repeat_$$corner.txt RUN_SCRIPT=$(TOP)/eco_repeat_check.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_repeat_check_$(ROUND)_$$corner run || exit 1; \
	done
	rm -f $(ECO_WORK)/eco_reroute.txt $(ECO_WORK)/eco_reroute_pins.txt $(ECO_WORK)/eco_reroute_scopes.txt $(ECO_WORK)/5_4_eco_guided.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=eco_work ECO_REPEAT_LISTS='$(foreach corner,$(ECO_CORNERS),$(ECO_WORK)/eco_repeat_$(corner).txt)' \
	  ECO_SPLIT=$(if $(filter 1,$(ROUND)),0,1) RUN_SCRIPT=$(TOP)/eco_repeat.tcl RUN_LOG_NAME_STEM=5_4_eco_repeat_$(ROUND) run
	for attempt in 1 2; do \
	  [ -e $(ECO_WORK)/eco_reroute.txt ] || break; \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=eco_work RUN_SCRIPT=$(TOP)/eco_reroute.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_reroute_$(ROUND)_$$attempt run || exit 1; \
	done
	@if [ -e $(ECO_WORK)/eco_reroute.txt ]; then \
	  echo "ECO round $(ROUND) is not routed clean: $$(cat $(ECO_WORK)/eco_reroute.txt)"; exit 1; fi
	rm -f $(ECO_WORK)/5_4_eco_guided.odb
	$(ORFS) FLOW_VARIANT=eco_work ECO_SWAP_LIST=$(ECO_WORK)/eco_swaps.txt RUN_SCRIPT=$(TOP)/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check_$(ROUND) run
	$(ORFS) FLOW_VARIANT=eco_work ECO_SWAP_LIST=$(ECO_WORK)/eco_swaps.txt RUN_SCRIPT=$(TOP)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(ROUND) run

$(FINAL)/6_final.odb: $(STAMPS)/final.key $(FINAL)/5_route.odb
	$(ORFS) FLOW_VARIANT=eco do-finish

$(FINAL)/6_final.gds: $(FINAL)/6_final.odb
	$(ORFS) FLOW_VARIANT=eco do-gds

# SUPPLY CUT CHECK
# Passes only when the floorplan's supply cut check stops on a cut that lies
# under a top strap.
check-grid-bad-input: $(RESULTS)/2_floorplan.odb
	@mkdir -p $(LOGS)
	@-$(ORFS_PLACED) RUN_SCRIPT=$(PROJECT_DIR)/tests/cases/supply_cut_under_strap.tcl RUN_LOG_NAME_STEM=check_grid_bad_input \
	  CHECK_DB=$< run > $(LOGS)/check_grid_bad_input.log 2>&1
	@grep -E 'FLW-093[56]' $(LOGS)/check_grid_bad_input.log || true
	@if grep -q 'FLW-0935' $(LOGS)/check_grid_bad_input.log; then \
	  echo "the supply cut check stopped on the cut under a strap, as it must"; \
	else \
	  echo "the supply cut check did not stop on the cut under a strap"; exit 1; \
	fi

# HAND-OFF
# The top's layout, abstract, netlist and parasitics, with the constraints
# of every mode, and one Liberty view a corner. Each view is written in a
# session of its own, with the slices' views of the same corner. The kit's
# extraction rules hold one RC corner, so one SPEF serves all three.
HANDOFF      = $(PROJECT_DIR)/build/handoff/lilypad_phb
VIEW_CORNERS = slow fast typical
VIEWS        = $(foreach corner,$(VIEW_CORNERS),$(FINAL)/lilypad_phb_$(corner).lib)
VIEW_INPUTS  = $(TOP)/views.tcl $(SHARED)/view_limits.tcl $(SDC)/func.sdc $(ROUTED_COPIES) $(ROUTED_TYPICAL)

.PHONY: views
views: $(VIEWS)

$(STAMPS)/views.key: $(STAMPS)/final.key FORCE
	@$(call stage_key,final,,$(VIEW_INPUTS),)

$(VIEWS) &: $(STAMPS)/views.key $(FINAL)/6_final.odb
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS) FLOW_VARIANT=eco VIEW_CORNER=$$corner ECO_SLICE_TYPICAL_LIB=$(ROUTED_TYPICAL) \
	    RUN_SCRIPT=$(TOP)/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done

handoff: $(FINAL)/6_final.odb $(FINAL)/6_final.gds $(VIEWS)
	@mkdir -p $(HANDOFF)
	$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(TOP)/handoff_lef.tcl RUN_LOG_NAME_STEM=handoff_lef HANDOFF_DIR=$(HANDOFF) run
	cp $(FINAL)/6_final.gds $(HANDOFF)/lilypad_phb.gds
	cp $(FINAL)/6_final.v $(HANDOFF)/lilypad_phb.v
	cp $(FINAL)/6_final.spef $(HANDOFF)/lilypad_phb.spef
	cp $(VIEWS) $(HANDOFF)/
	for mode in func shift mbist; do cp $(SDC)/$$mode.sdc $(HANDOFF)/lilypad_phb_$$mode.sdc || exit 1; done
	ls -l $(HANDOFF)
