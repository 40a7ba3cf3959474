# Tile port budgets from the routed array

PORT_DIR := $(BUILD)/port_budgets
PORT_THREADS ?= $(FLAT_THREADS)
# Run whose build the budgets come from, named in the tables
PORT_RUN ?=
# The array's scan shift budget on its compute chains, as its shift constraints set it
PORT_SHIFT_CHAIN_BUDGET := 2000
.PHONY: port-budgets ci-port-budgets

# Levels and corners
PORT_SDC_tile := $(SDC_$(TILE))
PORT_SDC_array := $(SDC_$(TOP))
PORT_LAYOUTS_tile := $(TILE_DIR)/final.v $(TILE_DIR)/final.spef
PORT_LAYOUTS_array := $(PORT_LAYOUTS_tile) $(TOP_DIR)/final.v $(TOP_DIR)/final.spef
PORT_LIBS_ss := $(LIBS_SLOW) $(SRAM_LIB)
PORT_LIBS_ff := $(LIBS_FAST) $(SRAM_LIB)

# Port figures of the routed tile alone or in the array at one corner: level, corner
define port_report_template
$(PORT_DIR)/$(1)_$(2).hash: STAMP_TEXT = $(PORT_LIBS_$(2))
$(PORT_DIR)/$(1)_$(2).hash: flow/port_budgets.tcl $(PORT_SDC_$(1)) $(PORT_LAYOUTS_$(1)) FORCE
	$$(stamp)
$(PORT_DIR)/$(1)_$(2).ports: private NUM_THREADS = $(PORT_THREADS)
$(PORT_DIR)/$(1)_$(2).ports: $(PORT_DIR)/$(1)_$(2).hash
	@echo "ports: figures of the $(1) at $(2)"
	@rm -f $$@
	@PORT_LEVEL=$(1) PORT_CORNER=$(2) CORNER_LIBS="$(PORT_LIBS_$(2))" SDC=$(PORT_SDC_$(1)) \
	  TILE_NETLIST=$(TILE_DIR)/final.v TILE_SPEF=$(TILE_DIR)/final.spef \
	  TOP_NETLIST=$(TOP_DIR)/final.v TOP_SPEF=$(TOP_DIR)/final.spef PORT_OUT=$$@ \
	  $$(LAYOUT_RUN) flow/port_budgets.tcl > $(PORT_DIR)/$(1)_$(2).log 2>&1 \
	  || (grep "^ports:\|rror" $(PORT_DIR)/$(1)_$(2).log | tail -30; exit 1)
endef
$(foreach level,tile array,$(foreach corner,ss ff,$(eval $(call port_report_template,$(level),$(corner)))))
PORT_REPORTS := $(foreach level,tile array,$(foreach corner,ss ff,$(PORT_DIR)/$(level)_$(corner).ports))

# Derive the budgets and the specification's tables
port_budgets_run = python3 scripts/port_budgets.py --tile-ss $(1) --tile-ff $(2) --array-ss $(3) --array-ff $(4) \
  --shift-chain-budget $(PORT_SHIFT_CHAIN_BUDGET)
port-budgets: $(PORT_REPORTS)
	$(call port_budgets_run,$(PORT_DIR)/tile_ss.ports,$(PORT_DIR)/tile_ff.ports,$(PORT_DIR)/array_ss.ports,$(PORT_DIR)/array_ff.ports) \
	  --run "$(PORT_RUN)" --out $(PORT_DIR)

# Derivation on a small report set cut from run F14's, then with one report broken, which must fail for its reason
# Arguments: case, the four reports, the line that gives the reason
define port_budgets_case
@echo "ci: port budgets, $(1), which must fail"
@$(call port_budgets_run,$(2),$(3),$(4),$(5)) --out $(CI_OUT)/port_budgets_case > $(CI_OUT)/port_budgets_case.log 2>&1; \
  status=$$?; if [ $$status -ne 2 ]; then cat $(CI_OUT)/port_budgets_case.log; echo "ci: exit $$status, expected 2"; exit 1; fi
@grep -qxF "$(6)" $(CI_OUT)/port_budgets_case.log || { cat $(CI_OUT)/port_budgets_case.log; echo "ci: wrong reason"; exit 1; }
endef
PORT_CASE := tests/cases/port_budgets
ci-bad-inputs: ci-port-budgets
ci-port-budgets:
	@mkdir -p $(CI_OUT)
	@echo "ci: port budgets from the small report set, which must pass"
	@$(call port_budgets_run,$(PORT_CASE)/tile_ss.ports,$(PORT_CASE)/tile_ff.ports,$(PORT_CASE)/array_ss.ports,$(PORT_CASE)/array_ff.ports) \
	  --out $(CI_OUT)/port_budgets > $(CI_OUT)/port_budgets.log 2>&1 \
	  || { cat $(CI_OUT)/port_budgets.log; echo "ci: the small report set failed"; exit 1; }
	@grep "^ports: in_data -max" $(CI_OUT)/port_budgets.log
	$(call port_budgets_case,the array at SS cut short,$(PORT_CASE)/tile_ss.ports,$(PORT_CASE)/tile_ff.ports,$(PORT_CASE)_truncated.ports,$(PORT_CASE)/array_ff.ports,ERROR $(PORT_CASE)_truncated.ports: truncated$(comma) no 'status complete' line)
	$(call port_budgets_case,a line that is no record,$(PORT_CASE)/tile_ss.ports,$(PORT_CASE)_unparsed.ports,$(PORT_CASE)/array_ss.ports,$(PORT_CASE)/array_ff.ports,ERROR $(PORT_CASE)_unparsed.ports:45: unparsed line 'input - cfg_valid port_buffer_401649/A rise')
	$(call port_budgets_case,the tile at FF missing,$(PORT_CASE)/tile_ss.ports,$(PORT_CASE)/tile_ff_missing.ports,$(PORT_CASE)/array_ss.ports,$(PORT_CASE)/array_ff.ports,ERROR $(PORT_CASE)/tile_ff_missing.ports: cannot be read (No such file or directory))
	@echo "ci: the broken port reports failed as they should"
