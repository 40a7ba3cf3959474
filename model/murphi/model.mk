# Protocol models

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_NAMES := link sequencer
MODEL_RUMUR_FLAGS := --threads 8
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-tools

# Check the model checker is installed
model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the rumur package"; exit 1; }

# Generate each verifier
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $*"
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

# Compile each verifier
$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run every model and stop at the first error
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model: checking $$name"; \
	  start=$$(date +%s); \
	  if ! $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; then \
	    grep -A 3 "error trace for" $$log; \
	    echo "model: $$name FAILED, trace in $$log"; \
	    exit 1; \
	  fi; \
	  if ! grep -q "No error found" $$log; then \
	    echo "model: $$name gave no result, see $$log"; \
	    exit 1; \
	  fi; \
	  states=$$(grep -A 2 "State Space Explored" $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  echo "model: $$name passed in $$(( $$(date +%s) - start )) s, $$states"; \
	done
