# Murphi models of the north port and the cache pipeline

MODEL_MK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(MODEL_MK_DIR)/../build/model)
MODEL_NAMES := north_port pipeline
MODEL_TIME_LIMIT := 300
MODEL_CFLAGS := -O2 -mcx16

# Pack nothing: both models fit in memory, and unpacked states check faster
RUMUR_FLAGS := --pack-state off

MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

# Keep the generated C next to its verifier
.SECONDARY: $(addsuffix .c,$(MODEL_VERIFIERS))

.PHONY: model model-tools

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur is not on PATH (Debian package rumur)"; exit 1; }
	@command -v gcc > /dev/null || { echo "model: gcc is not on PATH"; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout is not on PATH (coreutils)"; exit 1; }

# Generate and compile each verifier
$(MODEL_BUILD)/%.c: $(MODEL_MK_DIR)/%.m | model-tools
	@mkdir -p $(@D)
	@echo "model: generating $(notdir $@)"
	@rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c | model-tools
	@echo "model: compiling $(notdir $@)"
	@gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run both models, then fail if either found an error or ran out of time.
# A verifier exits with 0 only when it found no error and hit every cover
# property, and it then says so on its status line.
model: model-tools $(MODEL_VERIFIERS)
	@failed=""; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model: checking $$name (limit $(MODEL_TIME_LIMIT) s, log $$log)"; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name FAILED, still running after $(MODEL_TIME_LIMIT) s"; \
	    failed="$$failed $$name"; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model: $$name FAILED (exit $$status) after $$seconds s: $$states"; \
	    grep -A 2 'error trace for' $$log | sed 's/^/model:   /'; \
	    grep 'not hit' $$log | sed 's/^[[:space:]]*/model:   /'; \
	    failed="$$failed $$name"; \
	  else \
	    echo "model: $$name passed in $$seconds s: $$states"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "model: failed:$$failed"; exit 1; fi; \
	echo "model: both models passed"
