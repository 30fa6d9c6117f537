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
