# Power ratios from the workload runs

POWER_DIR ?= $(BUILD)/power
POWER_RUNS := workload partial idle
.PHONY: power-ratio

# Levels at the placed stage, with wires estimated from placement, or at the final stage with extracted SPEF
POWER_STAGE ?= 7_place
POWER_NETLIST_$(TOP) := $(TOP_DIR)/$(POWER_STAGE).v
POWER_NETLIST_$(TILE) := $(TILE_DIR)/$(POWER_STAGE).v
ifeq ($(POWER_STAGE),final)
POWER_SPEF_$(TOP) := $(TOP_DIR)/final.spef
POWER_SPEF_$(TILE) := $(TILE_DIR)/final.spef
else
POWER_SPEF_$(TOP) := $(POWER_DIR)/$(TOP).estimate.spef
POWER_SPEF_$(TILE) := $(POWER_DIR)/$(TILE).estimate.spef
endif
POWER_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" CORNER_LIBS="$(LIBS_TYPICAL)"

# Run the bench once for each copy of the tile, with the routed tile in that copy, the other copies in RTL and
# the top's own netlist, and dump the activity of both netlists over each run's steady window
POWER_BENCH := tb/firebrat_tb.f $(filter-out $$FLOW_HOME/%,$(shell cat tb/firebrat_tb.f)) tests/power/power_tb.sv \
  tests/power/netlist.vlt tests/power/cell_models.py tests/power/routed_tile.py
$(POWER_DIR)/activity.hash: STAMP_TEXT = $(POWER_RUNS) $(LIBS_TYPICAL)
$(POWER_DIR)/activity.hash: tools/power_activity.sh $(POWER_BENCH) $(foreach run,$(POWER_RUNS),tests/cases/$(run)/commands.hex) \
  $(SRAM_MODEL) $(POWER_NETLIST_$(TOP)) $(POWER_NETLIST_$(TILE)) FORCE
	$(stamp)
$(POWER_DIR)/activity.log: $(POWER_DIR)/activity.hash
	@echo "power: activity of $(POWER_RUNS)"
	@tools/power_activity.sh --top $(POWER_NETLIST_$(TOP)) --tile $(POWER_NETLIST_$(TILE)) --libs "$(LIBS_TYPICAL)" \
	  --jobs $(NUM_THREADS) --build $(POWER_DIR) $(POWER_RUNS) > $@.new 2>&1 || (tail -30 $@.new; exit 1)
	@mv $@.new $@
	@grep "^Built in\|^Window of\|^Activity from" $@

# Estimate each level's wires from its placement
define power_estimate_template
$(POWER_DIR)/$(1).estimate.hash: STAMP_TEXT = $(LIBS_TYPICAL) $(CELL_LEFS)
$(POWER_DIR)/$(1).estimate.hash: flow/power_ratio.tcl $(BUILD)/$(1)/7_place.def $(SDC_$(1)) $(2) FORCE
	$$(stamp)
$(POWER_DIR)/$(1).estimate.spef: $(POWER_DIR)/$(1).estimate.hash
	@echo "power: wires of $(1) from placement"
	@$(POWER_SESSION) MACRO_LEFS="$(2)" MACRO_LIBS= SDC=$(SDC_$(1)) PLACED_DEF=$(BUILD)/$(1)/7_place.def ESTIMATE_SPEF=$$@ \
	  $(LAYOUT_RUN) flow/power_ratio.tcl > $(POWER_DIR)/$(1).estimate.log 2>&1 || (tail -30 $(POWER_DIR)/$(1).estimate.log; exit 1)
endef
$(eval $(call power_estimate_template,$(TILE),))
$(eval $(call power_estimate_template,$(TOP),$(SRAM_LEF) $(TILE_DIR)/$(TILE).lef))

# Report the standard-cell power of each run at the typical corner
define power_run_template
$(POWER_DIR)/$(1).power.hash: STAMP_TEXT = $(LIBS_TYPICAL) $(CELL_LEFS) $(POWER_STAGE)
$(POWER_DIR)/$(1).power.hash: flow/power_ratio.tcl $(POWER_DIR)/activity.log $(POWER_NETLIST_$(TOP)) $(POWER_NETLIST_$(TILE)) \
  $(POWER_SPEF_$(TOP)) $(POWER_SPEF_$(TILE)) $(SDC_$(TOP)) $(SRAM_LEF) $(SRAM_LIB) FORCE
	$$(stamp)
$(POWER_DIR)/$(1).power.rpt: $(POWER_DIR)/$(1).power.hash
	@echo "power: run $(1)"
	@rm -f $$@
	@$(POWER_SESSION) MACRO_LEFS="$(SRAM_LEF)" MACRO_LIBS="$(SRAM_LIB)" SDC=$(SDC_$(TOP)) TOP=$(TOP) TILE=$(TILE) SRAM=$(SRAM) \
	  TOP_NETLIST=$(POWER_NETLIST_$(TOP)) TILE_NETLIST=$(POWER_NETLIST_$(TILE)) \
	  TOP_SPEF=$(POWER_SPEF_$(TOP)) TILE_SPEF=$(POWER_SPEF_$(TILE)) RUN=$(1) \
	  ACTIVITY_INFO=$(POWER_DIR)/$(1).activity.txt POWER_REPORT=$$@ \
	  $(LAYOUT_RUN) flow/power_ratio.tcl > $(POWER_DIR)/$(1).power.log 2>&1 || (tail -30 $(POWER_DIR)/$(1).power.log; rm -f $$@; exit 1)
endef
$(foreach run,$(POWER_RUNS),$(eval $(call power_run_template,$(run))))

# Compare idle and partial load with full load
power-ratio: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power.rpt)
	python3 scripts/power_ratio.py --full $(POWER_DIR)/workload.power.rpt --partial $(POWER_DIR)/partial.power.rpt \
	  --idle $(POWER_DIR)/idle.power.rpt

# List every cell's power in each run of a build whose power ratios are made, without rebuilding anything
# The sessions read the same netlists, parasitics and dumps as the reports.
.PHONY: power-cells power-causes
power-cells:
	@$(foreach run,$(POWER_RUNS),grep -qx "netlists $(POWER_NETLIST_$(TOP)) $(POWER_NETLIST_$(TILE))" $(POWER_DIR)/$(run).power.rpt || \
	  { echo "power: no $(run) report of these netlists in $(POWER_DIR), so make power-ratio POWER_STAGE=$(POWER_STAGE) first"; exit 1; };)
	@$(foreach run,$(POWER_RUNS),echo "power: cells of run $(run)" && \
	  $(POWER_SESSION) MACRO_LEFS="$(SRAM_LEF)" MACRO_LIBS="$(SRAM_LIB)" SDC=$(SDC_$(TOP)) TOP=$(TOP) TILE=$(TILE) SRAM=$(SRAM) \
	  TOP_NETLIST=$(POWER_NETLIST_$(TOP)) TILE_NETLIST=$(POWER_NETLIST_$(TILE)) \
	  TOP_SPEF=$(POWER_SPEF_$(TOP)) TILE_SPEF=$(POWER_SPEF_$(TILE)) RUN=$(run) \
	  ACTIVITY_INFO=$(POWER_DIR)/$(run).activity.txt POWER_REPORT=$(POWER_DIR)/$(run).cells.rpt \
	  CELL_LIST=$(POWER_DIR)/$(run).cells.txt $(LAYOUT_RUN) flow/power_ratio.tcl > $(POWER_DIR)/$(run).cells.log 2>&1 \
	  || { tail -30 $(POWER_DIR)/$(run).cells.log; exit 1; };)

# Split the change of power from an earlier build by cause: make power-causes POWER_BASE=OTHER_BUILD
POWER_BASE ?=
power-causes:
	@test -n "$(POWER_BASE)" || { echo "power: name the earlier build with POWER_BASE"; exit 1; }
	python3 scripts/power_causes.py --base $(POWER_BASE)/power --base-tile $(POWER_BASE)/$(TILE)/final.v \
	  --base-top $(POWER_BASE)/$(TOP)/final.v --new $(POWER_DIR) --new-tile $(POWER_NETLIST_$(TILE)) \
	  --new-top $(POWER_NETLIST_$(TOP)) --computing u_tile_0 u_tile_1
