# Flat timing across the hierarchy

FLAT_TOP_STAGE ?= final
FLAT_TILE_STAGE ?= final
FLAT_RUN ?= $(FLAT_TOP_STAGE)-$(FLAT_TILE_STAGE)
FLAT_DIR := $(BUILD)/flat/$(FLAT_RUN)
FLAT_THREADS ?= 4
.PHONY: flat-timing flat-check

# Clocks are ideal until the top has its tree
PLACED_STAGES := 4_gpl 5_stitch 6_repair 7_place
FLAT_CLOCK_TREE ?= $(if $(filter $(PLACED_STAGES),$(FLAT_TOP_STAGE)),0,1)

# Modes and corners
FLAT_SDC_func := $(SDC_$(TOP))
FLAT_SDC_shift := constraints/$(TOP)_shift.sdc
FLAT_LIBS_ss := $(LIBS_SLOW) $(SRAM_LIB)
FLAT_LIBS_ff := $(LIBS_FAST) $(SRAM_LIB)

# Netlist and wires of one level: level, stage
# Stages with a netlist of their own give it, and the final stage its extracted wires. Other stages are
# extracted once detailed routing is done, and estimated before, on global routes once they exist.
define flat_level_template
FLAT_LAYOUT_$(1) := $(BUILD)/$(1)/$(2).odb
FLAT_NETLIST_$(1) := $(if $(filter 7_place final,$(2)),$(BUILD)/$(1)/$(2).v,$(FLAT_DIR)/$(1).v)
FLAT_SPEF_$(1) := $(if $(filter final,$(2)),$(BUILD)/$(1)/final.spef,$(FLAT_DIR)/$(1).spef)
FLAT_WIRES_$(1) := $(if $(filter 10_droute,$(2)),extraction,$(if $(filter 9_groute,$(2)),global_routing,placement))
FLAT_SPEF_SOURCE_$(1) := $(if $(filter final 10_droute,$(2)),extracted,estimated)_$(2)
ifneq ($(2),final)
$(FLAT_DIR)/$(1).hash: STAMP_TEXT = $(LIBS_SLOW) $(2) $$(FLAT_WIRES_$(1))
$(FLAT_DIR)/$(1).hash: flow/flat_timing.tcl flow/$(1).tcl $(FLAT_LAYOUT_$(1)) FORCE
	$$(stamp)
$(FLAT_DIR)/$(1).spef: private NUM_THREADS = $(FLAT_THREADS)
$(FLAT_DIR)/$(1).spef: $(FLAT_DIR)/$(1).hash
	@echo "flat: wires of $(1) from $(2)"
	@CORNER_LIBS="$(LIBS_SLOW) $(if $(filter $(TOP),$(1)),$(SRAM_LIB))" WIRES_LAYOUT=$(FLAT_LAYOUT_$(1)) \
	  WIRES_DESIGN=$(1) WIRES_FROM=$$(FLAT_WIRES_$(1)) WIRES_SPEF=$$@.part WIRES_NETLIST=$(FLAT_DIR)/$(1).v \
	  $$(LAYOUT_RUN) flow/flat_timing.tcl > $(FLAT_DIR)/$(1).log 2>&1 || (tail -30 $(FLAT_DIR)/$(1).log; exit 1)
	@mv $$@.part $$@
$(FLAT_DIR)/$(1).v: $(FLAT_DIR)/$(1).spef ;
endif
endef
$(eval $(call flat_level_template,$(TOP),$(FLAT_TOP_STAGE)))
$(eval $(call flat_level_template,$(TILE),$(FLAT_TILE_STAGE)))

# Flat timing of one mode at one corner
define flat_run_template
$(FLAT_DIR)/$(1)_$(2).hash: STAMP_TEXT = $(FLAT_LIBS_$(2)) $(FLAT_CLOCK_TREE) $(FLAT_SPEF_SOURCE_$(TOP)) $(FLAT_SPEF_SOURCE_$(TILE))
$(FLAT_DIR)/$(1)_$(2).hash: flow/flat_timing.tcl $(FLAT_SDC_$(1)) $(FLAT_LAYOUT_$(TOP)) $(FLAT_LAYOUT_$(TILE)) \
  $(FLAT_NETLIST_$(TOP)) $(FLAT_NETLIST_$(TILE)) $(FLAT_SPEF_$(TOP)) $(FLAT_SPEF_$(TILE)) FORCE
	$$(stamp)
$(FLAT_DIR)/$(1)_$(2).summary: private NUM_THREADS = $(FLAT_THREADS)
$(FLAT_DIR)/$(1)_$(2).summary: $(FLAT_DIR)/$(1)_$(2).hash
	@echo "flat: timing of $(1) at $(2), $(TOP) $(FLAT_TOP_STAGE) with $(TILE) $(FLAT_TILE_STAGE)"
	@rm -f $$@
	@CORNER_LIBS="$(FLAT_LIBS_$(2))" TOP_NETLIST=$(FLAT_NETLIST_$(TOP)) TILE_NETLIST=$(FLAT_NETLIST_$(TILE)) \
	  TOP_SPEF=$(FLAT_SPEF_$(TOP)) TILE_SPEF=$(FLAT_SPEF_$(TILE)) \
	  TOP_SPEF_SOURCE=$(FLAT_SPEF_SOURCE_$(TOP)) TILE_SPEF_SOURCE=$(FLAT_SPEF_SOURCE_$(TILE)) \
	  CLOCK_TREE=$(FLAT_CLOCK_TREE) SDC=$(FLAT_SDC_$(1)) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_DIR)/$(1)_$(2) \
	  $$(LAYOUT_RUN) flow/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 \
	  || (grep "^flat:\|rror" $(FLAT_DIR)/$(1)_$(2).log | tail -30; exit 1)
	@grep "^flat: \(setup_slack_all\|hold_slack_all\|insertion_max_ps\|skew_ps\)" $(FLAT_DIR)/$(1)_$(2).log
endef
$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call flat_run_template,$(mode),$(corner)))))
FLAT_SUMMARIES := $(foreach mode,func shift,$(foreach corner,ss ff,$(FLAT_DIR)/$(mode)_$(corner).summary))

# Judge the summaries against the targets
flat-timing: $(FLAT_SUMMARIES)
	@python3 scripts/flat_check.py $(FLAT_DIR)
flat-check:
	@python3 scripts/flat_check.py $(FLAT_DIR)
