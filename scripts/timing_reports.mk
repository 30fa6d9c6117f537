# TIMING REPORTS
# One sta session for each level, mode and corner, on the final databases'
# netlists and SPEFs. TIMING_REPORTS_BUILD names the build folder they are
# read from. Before 6_final (a routed stage such as 5_route) each level's
# netlist and an extracted SPEF are written from its database first.
TIMING_REPORTS_MK   := $(lastword $(MAKEFILE_LIST))
TIMING_REPORTS_ROOT := $(abspath $(dir $(TIMING_REPORTS_MK))/..)
FLOW_HOME ?= /opt/orfs/flow

TIMING_REPORTS_BUILD       ?= $(TIMING_REPORTS_ROOT)/build
TIMING_REPORTS_STAGE       ?= 6_final
TIMING_REPORTS_SLICE_STAGE ?= $(TIMING_REPORTS_STAGE)
TIMING_REPORTS_TOP_STAGE   ?= $(TIMING_REPORTS_STAGE)
TIMING_REPORTS_JOBS        ?= 2
TIMING_REPORTS_OUT         ?= $(TIMING_REPORTS_ROOT)/build/handoff
TIMING_REPORTS_DIR         ?= $(TIMING_REPORTS_ROOT)/build/timing_reports
TIMING_REPORTS_SCRIPTS      = $(TIMING_REPORTS_ROOT)/scripts/timing_reports

TIMING_REPORTS_LEVELS  ?= phb_slice lilypad_phb lilypad_phb_flat
TIMING_REPORTS_MODES   ?= func shift mbist
TIMING_REPORTS_CORNERS ?= ss tt ff

# INPUTS
# Both levels are finished in their ECO variants. The slice's Liberty views
# are those of its final database, whatever the stage read.
TIMING_REPORTS_RESULTS = $(TIMING_REPORTS_BUILD)/flow/$(1)/results/asap7/$(1)/$(if $(filter 6_final,$(2)),eco,base)
TIMING_REPORTS_SLICE_RESULTS = $(call TIMING_REPORTS_RESULTS,phb_slice,$(TIMING_REPORTS_SLICE_STAGE))
TIMING_REPORTS_TOP_RESULTS   = $(call TIMING_REPORTS_RESULTS,lilypad_phb,$(TIMING_REPORTS_TOP_STAGE))
TIMING_REPORTS_SLICE_VIEWS  ?= $(TIMING_REPORTS_BUILD)/flow/phb_slice/results/asap7/phb_slice/eco

TIMING_REPORTS_VIEW = $(if $(filter 6_final,$(2)),$(3)/6_final.$(4),$(TIMING_REPORTS_DIR)/views/$(1)_$(2).$(4))
TIMING_REPORTS_SLICE_NETLIST ?= $(call TIMING_REPORTS_VIEW,phb_slice,$(TIMING_REPORTS_SLICE_STAGE),$(TIMING_REPORTS_SLICE_RESULTS),v)
TIMING_REPORTS_SLICE_SPEF    ?= $(call TIMING_REPORTS_VIEW,phb_slice,$(TIMING_REPORTS_SLICE_STAGE),$(TIMING_REPORTS_SLICE_RESULTS),spef)
TIMING_REPORTS_TOP_NETLIST   ?= $(call TIMING_REPORTS_VIEW,lilypad_phb,$(TIMING_REPORTS_TOP_STAGE),$(TIMING_REPORTS_TOP_RESULTS),v)
TIMING_REPORTS_TOP_SPEF      ?= $(call TIMING_REPORTS_VIEW,lilypad_phb,$(TIMING_REPORTS_TOP_STAGE),$(TIMING_REPORTS_TOP_RESULTS),spef)

# LIBERTY
# The platform's corner lists for the Vt flavours both levels map to. The
# SRAMs have typical views only, read at every corner.
TIMING_REPORTS_PLATFORM_LIBS = $(shell $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TIMING_REPORTS_ROOT)/flow/lilypad_phb/config.mk WORK_HOME=$(TIMING_REPORTS_DIR)/orfs \
  print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')
TIMING_REPORTS_SRAM = $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(1).lib
TIMING_REPORTS_SLICE_SRAMS = $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(call TIMING_REPORTS_SRAM,$(macro)))
TIMING_REPORTS_CELLS_ss = $(call TIMING_REPORTS_PLATFORM_LIBS,WC)
TIMING_REPORTS_CELLS_tt = $(call TIMING_REPORTS_PLATFORM_LIBS,TC)
TIMING_REPORTS_CELLS_ff = $(call TIMING_REPORTS_PLATFORM_LIBS,BC)
TIMING_REPORTS_VIEW_ss = slow
TIMING_REPORTS_VIEW_tt = typical
TIMING_REPORTS_VIEW_ff = fast

# Arguments: level, corner.
TIMING_REPORTS_LIBERTY = $(TIMING_REPORTS_CELLS_$(2)) $(if $(filter lilypad_phb,$(1)), \
  $(call TIMING_REPORTS_SRAM,fakeram7_256x32) $(TIMING_REPORTS_SLICE_VIEWS)/phb_slice_$(TIMING_REPORTS_VIEW_$(2)).lib, \
  $(TIMING_REPORTS_SLICE_SRAMS))

# REPORTS
TIMING_REPORTS_FOLDER_phb_slice        = $(TIMING_REPORTS_OUT)/phb_slice/timing
TIMING_REPORTS_FOLDER_lilypad_phb      = $(TIMING_REPORTS_OUT)/lilypad_phb/timing
TIMING_REPORTS_FOLDER_lilypad_phb_flat = $(TIMING_REPORTS_OUT)/lilypad_phb/timing
TIMING_REPORTS_SDC_phb_slice        = phb_slice
TIMING_REPORTS_SDC_lilypad_phb      = lilypad_phb
TIMING_REPORTS_SDC_lilypad_phb_flat = lilypad_phb

TIMING_REPORTS_OF = $(foreach mode,$(TIMING_REPORTS_MODES),$(foreach corner,$(TIMING_REPORTS_CORNERS), \
  $(TIMING_REPORTS_FOLDER_$(1))/$(1)_$(mode)_$(corner).rpt))
TIMING_REPORTS_ALL = $(foreach level,$(TIMING_REPORTS_LEVELS),$(call TIMING_REPORTS_OF,$(level)))

# A final netlist or SPEF that is missing is left for the session to refuse,
# so the report fails rather than make.
TIMING_REPORTS_FINAL = $(if $(filter 6_final,$(1)),$(wildcard $(2)),$(2))
TIMING_REPORTS_SLICE_INPUTS = $(call TIMING_REPORTS_FINAL,$(TIMING_REPORTS_SLICE_STAGE),$(TIMING_REPORTS_SLICE_NETLIST) $(TIMING_REPORTS_SLICE_SPEF))
TIMING_REPORTS_TOP_INPUTS   = $(call TIMING_REPORTS_FINAL,$(TIMING_REPORTS_TOP_STAGE),$(TIMING_REPORTS_TOP_NETLIST) $(TIMING_REPORTS_TOP_SPEF))
TIMING_REPORTS_COMMON = $(TIMING_REPORTS_SCRIPTS)/report.tcl $(TIMING_REPORTS_ROOT)/scripts/sta/common.tcl /opt/signoff/sdc.tcl

.PHONY: timing-reports timing-reports-record timing-reports-bad-input

# VIEWS
ifneq ($(TIMING_REPORTS_SLICE_STAGE),6_final)
$(TIMING_REPORTS_SLICE_NETLIST) $(TIMING_REPORTS_SLICE_SPEF) &: $(TIMING_REPORTS_SLICE_RESULTS)/$(TIMING_REPORTS_SLICE_STAGE).odb $(TIMING_REPORTS_SCRIPTS)/extract_views.tcl
	$(call TIMING_REPORTS_EXTRACT,$<,$(TIMING_REPORTS_SLICE_NETLIST),$(TIMING_REPORTS_SLICE_SPEF),$(TIMING_REPORTS_SLICE_SRAMS))
endif
ifneq ($(TIMING_REPORTS_TOP_STAGE),6_final)
$(TIMING_REPORTS_TOP_NETLIST) $(TIMING_REPORTS_TOP_SPEF) &: $(TIMING_REPORTS_TOP_RESULTS)/$(TIMING_REPORTS_TOP_STAGE).odb $(TIMING_REPORTS_SCRIPTS)/extract_views.tcl
	$(call TIMING_REPORTS_EXTRACT,$<,$(TIMING_REPORTS_TOP_NETLIST),$(TIMING_REPORTS_TOP_SPEF),$(call TIMING_REPORTS_SRAM,fakeram7_256x32) \
	  $(TIMING_REPORTS_SLICE_VIEWS)/phb_slice_slow.lib)
endif

# Arguments: database, netlist, SPEF, macro Liberty.
TIMING_REPORTS_EXTRACT = @mkdir -p $(TIMING_REPORTS_DIR)/views && echo "writing $(notdir $(2)) and $(notdir $(3)) from $(1)" && \
	VIEW_DB=$(1) VIEW_NETLIST=$(2) VIEW_SPEF=$(3) VIEW_LIBERTY='$(TIMING_REPORTS_CELLS_ss) $(4)' FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit -threads 2 $(TIMING_REPORTS_SCRIPTS)/extract_views.tcl > $(basename $(2)).log 2>&1 \
	  || { tail -n 5 $(basename $(2)).log; rm -f $(2) $(3); echo "extraction from $(1) failed, see $(basename $(2)).log"; exit 1; }

# SESSIONS
# Arguments: level, mode, corner.
define TIMING_REPORTS_SESSION
	@mkdir -p $(@D) $(TIMING_REPORTS_DIR)/logs
	@rm -f $@
	@REPORT_LEVEL=$(1) REPORT_MODE=$(2) REPORT_CORNER=$(3) REPORT_FILE=$@ REPORT_LIBERTY='$(call TIMING_REPORTS_LIBERTY,$(1),$(3))' \
	REPORT_SDC=$(TIMING_REPORTS_ROOT)/constraints/$(TIMING_REPORTS_SDC_$(1))/$(2).sdc \
	REPORT_SLICE_NETLIST=$(TIMING_REPORTS_SLICE_NETLIST) REPORT_SLICE_SPEF=$(TIMING_REPORTS_SLICE_SPEF) \
	REPORT_TOP_NETLIST=$(TIMING_REPORTS_TOP_NETLIST) REPORT_TOP_SPEF=$(TIMING_REPORTS_TOP_SPEF) \
	REPORT_ROOT=$(TIMING_REPORTS_ROOT) REPORT_BUILD=$(TIMING_REPORTS_BUILD) FLOW_HOME=$(FLOW_HOME) \
	  sta -no_splash -exit -threads 1 $(TIMING_REPORTS_SCRIPTS)/report.tcl > $(TIMING_REPORTS_DIR)/logs/$(notdir $(basename $@)).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || [ ! -f $@ ]; then \
	  grep '^Error' $(TIMING_REPORTS_DIR)/logs/$(notdir $(basename $@)).log | tail -n 3; \
	  echo "$(notdir $(basename $@)): the session failed (exit $$status), see $(TIMING_REPORTS_DIR)/logs/$(notdir $(basename $@)).log"; \
	  rm -f $@; exit 1; \
	fi
endef

TIMING_REPORTS_INPUTS_phb_slice        = $(TIMING_REPORTS_SLICE_INPUTS)
TIMING_REPORTS_INPUTS_lilypad_phb      = $(TIMING_REPORTS_TOP_INPUTS) $(wildcard $(TIMING_REPORTS_SLICE_VIEWS)/phb_slice_*.lib)
TIMING_REPORTS_INPUTS_lilypad_phb_flat = $(TIMING_REPORTS_SLICE_INPUTS) $(TIMING_REPORTS_TOP_INPUTS)

define TIMING_REPORTS_RULE
$(TIMING_REPORTS_FOLDER_$(1))/$(1)_$(2)_$(3).rpt: $(TIMING_REPORTS_INPUTS_$(1)) \
  $(TIMING_REPORTS_ROOT)/constraints/$(TIMING_REPORTS_SDC_$(1))/$(2).sdc $(TIMING_REPORTS_COMMON)
	$$(call TIMING_REPORTS_SESSION,$(1),$(2),$(3))
endef
$(foreach level,$(TIMING_REPORTS_LEVELS),$(foreach mode,$(TIMING_REPORTS_MODES),$(foreach corner,$(TIMING_REPORTS_CORNERS), \
  $(eval $(call TIMING_REPORTS_RULE,$(level),$(mode),$(corner))))))

# SUMMARY
# A report counts only with every section present. Negative slack and
# electrical violations are marked but do not fail the target.
TIMING_REPORTS_SECTIONS = '^netlist ' '^spef ' '^liberty ' '^estimate ' '^SLACK BY PATH GROUP$$' '^setup  all ' '^hold   all ' \
  '^ELECTRICAL CHECKS$$' '^max slew ' '^max capacitance ' '^max fanout ' '^UNCONSTRAINED ENDPOINTS$$' \
  '^WORST SETUP PATH OF EACH GROUP$$' '^WORST HOLD PATH OF EACH GROUP$$' '^SUMMARY ' '^END OF REPORT$$'

TIMING_REPORTS_CHECK = status=0; written=0; negative=0; \
	for report in $(1); do \
	  name=$$(basename $$report .rpt); \
	  if [ ! -f $$report ]; then echo "FAIL $$name: no report"; status=1; continue; fi; \
	  lacking=""; \
	  for section in $(TIMING_REPORTS_SECTIONS); do grep -q "$$section" $$report || lacking="$$lacking $$section"; done; \
	  for check in SETUP HOLD; do \
	    awk -v check=$$check '/^WORST / { on = ($$2 == check) } /^SUMMARY / { on = 0 } on && /slack \((MET|VIOLATED)\)/ { found = 1 } \
	      END { exit !found }' $$report || lacking="$$lacking $$check-path"; \
	  done; \
	  if [ -n "$$lacking" ]; then echo "FAIL $$name: the report lacks$$lacking"; status=1; continue; fi; \
	  written=$$((written + 1)); \
	  awk '/^SUMMARY / { \
	    mark = ($$6 < 0 || $$8 < 0) ? "  NEGATIVE SLACK" : ""; \
	    if ($$13 + $$14 + $$15 > 0) mark = mark "  ELECTRICAL VIOLATIONS"; \
	    if ($$17 > 0) mark = mark "  UNCONSTRAINED ENDPOINTS"; \
	    printf "%-17s %-6s %-3s setup %8.1f ps  hold %7.1f ps  failing %d setup, %d hold  slew %d cap %d fanout %d  unconstrained %d%s\n", \
	      $$2, $$3, $$4, $$6, $$8, $$10, $$11, $$13, $$14, $$15, $$17, mark }' $$report; \
	  grep '^SUMMARY ' $$report | awk '{ exit !($$6 < 0 || $$8 < 0) }' && negative=$$((negative + 1)); \
	done; \
	total=$(words $(1)); \
	if [ $$status -eq 0 ]; then echo "TIMING REPORTS WRITTEN: $$written of $$total, $$negative with negative slack"; \
	else echo "TIMING REPORTS FAILED: $$((total - written)) of $$total not written"; fi

timing-reports:
	@$(MAKE) --no-print-directory -f $(TIMING_REPORTS_MK) -k -j$(TIMING_REPORTS_JOBS) $(TIMING_REPORTS_ALL); \
	$(call TIMING_REPORTS_CHECK,$(TIMING_REPORTS_ALL)); exit $$status

# RECORD
# The reports of a run, copied into its record.
timing-reports-record:
	@test -n "$(RUN)" || { echo "name the run: make timing-reports-record RUN=<name>"; exit 1; }
	@$(MAKE) --no-print-directory -f $(TIMING_REPORTS_MK) timing-reports
	@mkdir -p $(TIMING_REPORTS_ROOT)/runs/$(RUN)/timing
	@cp $(TIMING_REPORTS_ALL) $(TIMING_REPORTS_ROOT)/runs/$(RUN)/timing/
	@echo "$(words $(TIMING_REPORTS_ALL)) reports copied into runs/$(RUN)/timing"

# BAD INPUTS
# Passes only when the slice's report is refused for a SPEF that does not
# exist, with the session's own message, and when the summary refuses a
# report whose worst hold path is missing.
TIMING_REPORTS_BAD  = $(TIMING_REPORTS_DIR)/bad_input
TIMING_REPORTS_CASE = $(TIMING_REPORTS_ROOT)/tests/cases/timing_report_no_hold_path.rpt

timing-reports-bad-input:
	@rm -rf $(TIMING_REPORTS_BAD)
	@mkdir -p $(TIMING_REPORTS_BAD)
	@$(MAKE) --no-print-directory -f $(TIMING_REPORTS_MK) timing-reports TIMING_REPORTS_LEVELS=phb_slice \
	  TIMING_REPORTS_MODES=func TIMING_REPORTS_CORNERS=ss TIMING_REPORTS_SLICE_SPEF=$(TIMING_REPORTS_BAD)/absent.spef \
	  TIMING_REPORTS_OUT=$(TIMING_REPORTS_BAD)/handoff TIMING_REPORTS_DIR=$(TIMING_REPORTS_BAD) \
	  > $(TIMING_REPORTS_BAD)/missing_spef.log 2>&1; echo "exit $$?" >> $(TIMING_REPORTS_BAD)/missing_spef.log
	@cat $(TIMING_REPORTS_BAD)/missing_spef.log
	@( $(call TIMING_REPORTS_CHECK,$(TIMING_REPORTS_CASE)); exit $$status ) > $(TIMING_REPORTS_BAD)/no_hold_path.log 2>&1; \
	  echo "exit $$?" >> $(TIMING_REPORTS_BAD)/no_hold_path.log
	@cat $(TIMING_REPORTS_BAD)/no_hold_path.log
	@status=0; \
	if grep -qx 'exit 0' $(TIMING_REPORTS_BAD)/missing_spef.log || \
	    ! grep -q 'Cannot read .*/absent.spef' $(TIMING_REPORTS_BAD)/missing_spef.log || \
	    ! grep -q '^TIMING REPORTS FAILED: 1 of 1 not written' $(TIMING_REPORTS_BAD)/missing_spef.log; then \
	  echo "the timing reports did not refuse the missing SPEF"; status=1; \
	fi; \
	if grep -qx 'exit 0' $(TIMING_REPORTS_BAD)/no_hold_path.log || \
	    ! grep -qx 'FAIL timing_report_no_hold_path: the report lacks HOLD-path' $(TIMING_REPORTS_BAD)/no_hold_path.log; then \
	  echo "the summary did not refuse the report without its hold path"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "the timing reports refused the missing SPEF and the report without its hold path, as they must"; fi; \
	exit $$status
