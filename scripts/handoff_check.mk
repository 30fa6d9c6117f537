# HAND-OFF CHECK
HANDOFF_CHECK_MK   := $(lastword $(MAKEFILE_LIST))
HANDOFF_CHECK_ROOT := $(abspath $(dir $(HANDOFF_CHECK_MK))/..)

HANDOFF_CHECK_DIR    ?= $(HANDOFF_CHECK_ROOT)/build/handoff
HANDOFF_CHECK_LEVELS ?= phb_slice lilypad_phb
HANDOFF_CHECK_TOP    ?= lilypad_phb
HANDOFF_CHECK_LOGS    = $(HANDOFF_CHECK_ROOT)/build/handoff_check
HANDOFF_CHECK         = python3 $(HANDOFF_CHECK_ROOT)/scripts/handoff_check/handoff_check.py

.PHONY: handoff-check handoff-check-bad-input

handoff-check:
	$(HANDOFF_CHECK) $(HANDOFF_CHECK_DIR) $(HANDOFF_CHECK_LEVELS) --top $(HANDOFF_CHECK_TOP)

# BAD INPUTS
# The tiny set must pass. Its broken copy holds a LEF pin that no other view
# has, a bus bit missing from the netlist, an output that one Liberty view
# gives as an input, an empty SDC and a missing flat timing report, and the
# check must fail on each of them.
HANDOFF_CHECK_CASES = $(HANDOFF_CHECK_ROOT)/tests/cases
HANDOFF_CHECK_FAULTS = 'empty file tiny_block_mbist.sdc' \
                       'missing file timing/tiny_block_flat_shift_ff.rpt' \
                       'pin spare_in: LEF input, netlist absent' \
                       'pin data_out\[3\]: LEF output, netlist absent' \
                       'pin valid: .* typical.lib input'

handoff-check-bad-input:
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	@status=0; \
	$(HANDOFF_CHECK) $(HANDOFF_CHECK_CASES)/handoff_tiny tiny_block --top tiny_block \
	  > $(HANDOFF_CHECK_LOGS)/tiny.log 2>&1 || status=1; \
	cat $(HANDOFF_CHECK_LOGS)/tiny.log; \
	$(HANDOFF_CHECK) $(HANDOFF_CHECK_CASES)/handoff_tiny_broken tiny_block --top tiny_block \
	  > $(HANDOFF_CHECK_LOGS)/tiny_broken.log 2>&1 && status=1; \
	cat $(HANDOFF_CHECK_LOGS)/tiny_broken.log; \
	grep -q '^HANDOFF CHECK FAILED' $(HANDOFF_CHECK_LOGS)/tiny_broken.log || status=1; \
	for fault in $(HANDOFF_CHECK_FAULTS); do \
	  grep -q "FAIL tiny_block: $$fault" $(HANDOFF_CHECK_LOGS)/tiny_broken.log || { echo "not reported: $$fault"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "the hand-off check passed the tiny set and failed on each fault of its broken copy, as it must"; \
	else echo "the hand-off check did not judge the tiny sets as it must"; exit 1; fi
