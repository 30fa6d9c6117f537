# PROTOCOL MODELS
# make model: generate, compile and run both Murphi models with rumur.

MODEL_NAMES   := directory slice_pipeline
MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_LIMIT   := 300

.PHONY: model model-tool $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

model-tool:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "make model: rumur not found; install the Debian package rumur (apt-get install rumur)" >&2; \
	  exit 1; }
	@command -v gcc >/dev/null 2>&1 || { echo "make model: gcc not found" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# The verifier exits non-zero on an invariant, assertion, deadlock or liveness failure.
# A run cut off by the time limit, or a log without the verifier's own pass line, also fails.
$(MODEL_NAMES:%=model-%): model-%: model-tool
	@rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c model/$*.m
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
