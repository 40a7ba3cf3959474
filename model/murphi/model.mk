# Protocol models

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_NAMES := link sequencer egress_regions
MODEL_RUMUR_FLAGS := --threads 8
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-tools model-bad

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

# Seeded faults of the egress model, each as constant=value:word of its expected error
MODEL_BAD := \
  FAULT=1:overwrites \
  FAULT=2:order \
  FAULT=3:deadlock \
  FAULT=4:deadlock \
  TOGGLE_STAGES=2:withdrawn

# Run every seeded fault and fail unless each is caught with its expected error
model-bad: | model-tools
	@mkdir -p $(MODEL_BUILD)
	@for variant in $(MODEL_BAD); do \
	  setting=$${variant%%:*}; \
	  constant=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  expect=$${variant#*:}; \
	  name=egress_regions_$$(echo $$constant | tr 'A-Z' 'a-z')$$value; \
	  echo "model: checking $$name, expecting $$expect"; \
	  sed "s/^  $$constant: [0-9]*;/  $$constant: $$value;/" $(MODEL_SOURCE)/egress_regions.m > $(MODEL_BUILD)/$$name.m; \
	  if ! grep -q "^  $$constant: $$value;" $(MODEL_BUILD)/$$name.m; then \
	    echo "model: $$name could not set $$constant"; \
	    exit 1; \
	  fi; \
	  rumur $(MODEL_RUMUR_FLAGS) --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m > /dev/null || exit 1; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name.verifier $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  log=$(MODEL_BUILD)/$$name.log; \
	  if $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; then \
	    echo "model: $$name PASSED but must fail, see $$log"; \
	    exit 1; \
	  fi; \
	  if ! grep -A 2 "error trace for" $$log | grep -q "$$expect"; then \
	    grep -A 2 "error trace for" $$log; \
	    echo "model: $$name failed without the expected $$expect, see $$log"; \
	    exit 1; \
	  fi; \
	  steps=$$(grep -c "fired\.$$" $$log); \
	  echo "model: $$name caught, $$expect after $$steps steps"; \
	done
