# Murphi models

# Each verifier uses two threads and must finish within MODEL_TIMEOUT
# seconds. A time-out, a missing tool or any error found fails the target.
MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODELS := handover bank_pipeline
MODEL_BINS := $(addprefix $(MODEL_DIR)/,$(MODELS))

.PHONY: model
model: $(MODEL_BINS)
	@for name in $(MODELS); do \
	  echo "model: checking $$name (bound $(MODEL_TIMEOUT) s)"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s); \
	  grep -E "states, .* rules fired" $(MODEL_DIR)/$$name.log | tail -1; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name timed out after $(MODEL_TIMEOUT) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    grep -A3 -E "error trace for|violated" $(MODEL_DIR)/$$name.log | head -8; \
	    echo "model: $$name FAILED (log in $(MODEL_DIR)/$$name.log)"; exit 1; \
	  fi; \
	  echo "model: $$name passed in $$((end - start)) s"; \
	done

$(MODEL_BINS): $(MODEL_DIR)/%: model/%.m
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread
