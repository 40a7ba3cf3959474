# Tool commands and settings

# Tools
SYNTHESIS   ?= gatesyn
LAYOUT      ?= laypnr
EQUIVALENCE ?= eqcheck
SIMULATOR   ?= poppy
VIEWER      ?= openroad

# Layout runs
LAYOUT_RUN = $(LAYOUT) -no_init -no_splash -threads $(NUM_THREADS) -exit

# Timer settings of the layout tool's own, read from the clock tree on
export TIMING_PARTS := tools/timing_parts.tcl

# Extraction of routed layouts for timing, by the open extractor that sign-off uses, since the layout tool's own read
# the routed tile's worst setup 5.5 ps short of sign-off in run F15
export EXTRACT_RUN = $(VIEWER) -no_init -no_splash -threads $(NUM_THREADS) -exit

# Settings of the router's own, read by every layout session
export LAYOUT_PARTS := tools/layout_parts.tcl

# Synthesis of one level: make sets DESIGN, RTL_LIST, SDC, BLACKBOXES and OUT
SYNTH_RUN = $(SYNTHESIS) tools/synth.tcl
SYNTH_EFFORT ?= medium

# Equivalence of the last netlist of the flow against the RTL
# The checker refuses a path through a link and inputs beside it, so it runs in the real folder with its
# inputs one folder below. Scan outputs leave both designs, or, where only some bits of a port carry
# stitched chains, those bits are driven low in the netlist's copy as in the RTL. The scan enable is held at 0.
EQ_BUDGET_S ?= 3600
define EQ_RUN
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cd $$(realpath $(EQ_DIR)) && $(SYNTHESIS) ref --top $(EQ_TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(foreach box,$(EQ_BOXES),--blackbox $(box)) \
	  $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port)) --threads $(NUM_THREADS) \
	  --findings in/ref.findings -o in/ref.v $(abspath $(EQ_RTL)) > ref.log 2>&1
	python3 tools/eqcheck_prepare.py --netlist $(EQ_NETLIST) --hints $(EQ_HINTS) --folder $$(realpath $(EQ_DIR)) \
	  --top $(EQ_TOP) --libs "$(EQ_LIBS)" --clocks "$(EQ_CLOCKS)" --constants "$(EQ_CONSTANTS)" \
	  --resets "$(EQ_RESETS)" --reset-cycles $(EQ_RESET_CYCLES) --remove "$(EQ_REMOVED_PORTS)" \
	  --detach "$(EQ_DETACHED_BITS)" --threads $(NUM_THREADS) --budget $(EQ_BUDGET_S)
	cd $$(realpath $(EQ_DIR)) && $(EQUIVALENCE) --config job.yaml
endef

# Rules for one level: level, clocks, removed ports, resets, reset cycles, bits driven low
define EQUIVALENCE_RULES
$(BUILD)/$(1)/equivalence.pass: EQ_DIR = $(BUILD)/$(1)/equivalence
$(BUILD)/$(1)/equivalence.pass: EQ_TOP = $(1)
$(BUILD)/$(1)/equivalence.pass: EQ_RTL = $(RTL_$(1))
$(BUILD)/$(1)/equivalence.pass: EQ_BOXES = $(BLACKBOXES_$(1))
$(BUILD)/$(1)/equivalence.pass: EQ_LIBS = $(LIBS_SLOW) $(if $(filter $(TOP),$(1)),$(SRAM_LIB))
$(BUILD)/$(1)/equivalence.pass: EQ_NETLIST = $(BUILD)/$(1)/7_place.v
$(BUILD)/$(1)/equivalence.pass: EQ_HINTS = $(BUILD)/$(1)/synth_hints
$(BUILD)/$(1)/equivalence.pass: EQ_CLOCKS = $(2)
$(BUILD)/$(1)/equivalence.pass: EQ_CONSTANTS = scan_en=0
$(BUILD)/$(1)/equivalence.pass: EQ_REMOVED_PORTS = $(3)
$(BUILD)/$(1)/equivalence.pass: EQ_RESETS = $(4)
$(BUILD)/$(1)/equivalence.pass: EQ_RESET_CYCLES = $(5)
$(BUILD)/$(1)/equivalence.pass: EQ_DETACHED_BITS = $(6)
$(BUILD)/$(1)/equivalence.hash: STAMP_TEXT = $(LIBS_SLOW) $(2) $(3) $(4) $(5) $(6)
$(BUILD)/$(1)/equivalence.hash: $(BUILD)/$(1)/7_place.odb $(RTL_$(1)) tools/tools.mk tools/eqcheck_job.yaml tools/eqcheck_prepare.py FORCE
	$$(stamp)
$(BUILD)/$(1)/equivalence.pass: $(BUILD)/$(1)/equivalence.hash
	@echo "equivalence of $(1)"
	@rm -f $$@
	$$(EQ_RUN)
	@touch $$@
endef

# Names by the tool
eqcheck-tile: equivalence-tile
eqcheck-top: equivalence-top
.PHONY: eqcheck-tile eqcheck-top

# Check the tools are installed
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTHESIS) $(LAYOUT) $(EQUIVALENCE) $(SIMULATOR) $(VIEWER); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	  echo "  $$tool: $$(command -v $$tool)"; \
	done
