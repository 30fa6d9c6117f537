# PROTOCOL MODELS
# make model: generate, compile and run the Murphi models with rumur.

MODEL_RUNS    := directory directory_liveness slice_pipeline
MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_LIMIT   := 300

.PHONY: model model-tool $(MODEL_RUNS:%=model-%)

# The runs go one after another, whatever -j the caller gave, so no more than two threads are in use.
.NOTPARALLEL: model
model: $(MODEL_RUNS:%=model-%)

model-tool:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "make model: rumur not found; install the Debian package rumur (apt-get install rumur)" >&2; \
	  exit 1; }
	@command -v gcc >/dev/null 2>&1 || { echo "make model: gcc not found" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# Sources of each run. The liveness run is the directory model at two live packets with its
# liveness property on, because the proof at three packets runs past the time limit.
MODEL_SOURCE_directory          := model/directory.m
MODEL_SOURCE_slice_pipeline     := model/slice_pipeline.m
MODEL_SOURCE_directory_liveness := $(MODEL_BUILD)/directory_liveness.m

$(MODEL_BUILD)/directory_liveness.m: model/directory.m | model-tool
	@sed -e 's/^  PACKET_BUDGET: 3;/  PACKET_BUDGET: 2;/' -e 's/^  CHECK_LIVENESS: 0;/  CHECK_LIVENESS: 1;/' $< > $@
	@grep -q '^  PACKET_BUDGET: 2;' $@ && grep -q '^  CHECK_LIVENESS: 1;' $@ || \
	  { echo "make model: could not set the liveness run's constants in $@" >&2; rm -f $@; exit 1; }

model-directory_liveness: $(MODEL_BUILD)/directory_liveness.m

# The verifier exits non-zero on an invariant, assertion, deadlock or liveness failure.
# A run cut off by the time limit, or a log without the verifier's own pass line, also fails.
$(MODEL_RUNS:%=model-%): model-%: model-tool
	@rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_SOURCE_$*)
	@gcc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.log); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, over $(MODEL_LIMIT) s, log $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  sed -n '/error trace for the error/,/^Startstate/p' $(MODEL_BUILD)/$*.log | sed -n 3p >&2; \
	  echo "model $*: FAIL (exit $$status), trace in $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	else \
	  echo "model $*: pass, $$states states, $$seconds s"; \
	fi

# BROKEN COPIES
# Each copy is a committed model with one fix of the design review taken out by its patch, and it
# must stop the verifier on the error named here. The copies run on one thread, so the search order,
# and with it the first error met, is the same in every run.
MODEL_BAD      := $(MODEL_BUILD)/bad_input
MODEL_BAD_RUNS := directory_candidate directory_stale slice_pipeline_bypass

MODEL_BAD_SOURCE_directory_candidate   := model/directory.m
MODEL_BAD_SOURCE_directory_stale       := model/directory.m
MODEL_BAD_SOURCE_slice_pipeline_bypass := model/slice_pipeline.m

MODEL_BAD_ERROR_directory_candidate   := candidate flow not held while its lookup is outstanding
MODEL_BAD_ERROR_directory_stale       := verdict covers a packet that arrived after it
MODEL_BAD_ERROR_slice_pipeline_bypass := walk ends before the cut of its chain

.PHONY: model-bad-input $(MODEL_BAD_RUNS:%=model-bad-input-%)

.NOTPARALLEL: model-bad-input
model-bad-input: $(MODEL_BAD_RUNS:%=model-bad-input-%)

# Only exit status 1 with the expected error and its trace passes. A time-out (124), a crash or a
# pass of the broken copy fails, and so does a patch that no longer applies or changes nothing.
$(MODEL_BAD_RUNS:%=model-bad-input-%): model-bad-input-%: model-tool
	@command -v patch >/dev/null 2>&1 || { echo "make model-bad-input: patch not found" >&2; exit 1; }
	@rm -rf $(MODEL_BAD)/$* && mkdir -p $(MODEL_BAD)/$*/model
	@cp $(MODEL_BAD_SOURCE_$*) $(MODEL_BAD)/$*/model/
	@patch -d $(MODEL_BAD)/$* -p1 --fuzz=0 --batch --no-backup-if-mismatch --quiet < tests/cases/model_$*.patch \
	  || { echo "model-bad-input $*: FAIL, tests/cases/model_$*.patch does not apply to $(MODEL_BAD_SOURCE_$*)" >&2; exit 1; }
	@! cmp -s $(MODEL_BAD_SOURCE_$*) $(MODEL_BAD)/$*/$(MODEL_BAD_SOURCE_$*) \
	  || { echo "model-bad-input $*: FAIL, the patch leaves $(MODEL_BAD_SOURCE_$*) as it is" >&2; exit 1; }
	@rumur --quiet --threads 1 --output $(MODEL_BAD)/$*/$*.c $(MODEL_BAD)/$*/$(MODEL_BAD_SOURCE_$*)
	@gcc -std=c11 -O2 -mcx16 -o $(MODEL_BAD)/$*/$* $(MODEL_BAD)/$*/$*.c -lpthread
	@log=$(MODEL_BAD)/$*/$*.log; \
	start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_BAD)/$*/$* > $$log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$log); \
	error=$$(sed -n '/error trace for the error/,/^Startstate/p' $$log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	rule=$$(sed -n '/^Rule .* fired\.$$/h; /^End of the error trace/{x;p;q;}' $$log); \
	if [ $$status -eq 1 ] && [ "$$error" = "$(MODEL_BAD_ERROR_$*)" ] && [ -n "$$rule" ]; then \
	  echo "model-bad-input $*: fails as it must, \"$$error\", $$states states, $$seconds s"; \
	  echo "  last step: $$rule"; \
	else \
	  echo "model-bad-input $*: FAIL, expected \"$(MODEL_BAD_ERROR_$*)\", got exit $$status and \"$$error\", log $$log" >&2; \
	  exit 1; \
	fi
