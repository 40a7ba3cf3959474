# Own checks of the ECO top

ECO_TOP_DIR := $(BUILD)/$(TOP)_eco
ECO_OWN_OUT := $(BUILD)/own_checks_eco
ECO_FLAT_DIR := $(BUILD)/flat/eco
ECO_POWER_DIR := $(BUILD)/power_eco
.PHONY: eco-flat-timing eco-power-ratio eco-own-checks

# Flat timing of one mode at one corner, the ECO top with the routed tile
define eco_flat_template
$(ECO_FLAT_DIR)/$(1)_$(2).hash: STAMP_TEXT = $(FLAT_LIBS_$(2))
$(ECO_FLAT_DIR)/$(1)_$(2).hash: flow/flat_timing.tcl $(FLAT_SDC_$(1)) $(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/final.spef \
  $(TILE_DIR)/final.v $(TILE_DIR)/final.spef FORCE
	$$(stamp)
$(ECO_FLAT_DIR)/$(1)_$(2).summary: private NUM_THREADS = $(FLAT_THREADS)
$(ECO_FLAT_DIR)/$(1)_$(2).summary: $(ECO_FLAT_DIR)/$(1)_$(2).hash
	@echo "flat: timing of $(1) at $(2), $(TOP) ECO with $(TILE) final"
	@rm -f $$@
	@CORNER_LIBS="$(FLAT_LIBS_$(2))" TOP_NETLIST=$(ECO_TOP_DIR)/final.v TILE_NETLIST=$(TILE_DIR)/final.v \
	  TOP_SPEF=$(ECO_TOP_DIR)/final.spef TILE_SPEF=$(TILE_DIR)/final.spef \
	  TOP_SPEF_SOURCE=extracted_final TILE_SPEF_SOURCE=extracted_final \
	  CLOCK_TREE=1 SDC=$(FLAT_SDC_$(1)) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(ECO_FLAT_DIR)/$(1)_$(2) \
	  $$(LAYOUT_RUN) flow/flat_timing.tcl > $(ECO_FLAT_DIR)/$(1)_$(2).log 2>&1 \
	  || (grep "^flat:\|rror" $(ECO_FLAT_DIR)/$(1)_$(2).log | tail -30; exit 1)
	@grep "^flat: \(setup_slack_all\|hold_slack_all\|insertion_max_ps\|skew_ps\)" $(ECO_FLAT_DIR)/$(1)_$(2).log
endef
$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call eco_flat_template,$(mode),$(corner)))))

eco-flat-timing: $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO_FLAT_DIR)/$(mode)_$(corner).summary))
	@python3 scripts/flat_check.py $(ECO_FLAT_DIR)

# Activity of the bench on the ECO top's routed netlist
$(ECO_POWER_DIR)/activity.hash: STAMP_TEXT = $(POWER_RUNS) $(LIBS_TYPICAL)
$(ECO_POWER_DIR)/activity.hash: tools/power_activity.sh $(POWER_BENCH) $(foreach run,$(POWER_RUNS),tests/cases/$(run)/909_1667/commands.hex) \
  $(ECO_TOP_DIR)/final.v $(TILE_DIR)/final.v FORCE
	$(stamp)
$(ECO_POWER_DIR)/activity.log: $(ECO_POWER_DIR)/activity.hash
	@echo "power: activity of $(POWER_RUNS) on the ECO top"
	@tools/power_activity.sh --top $(ECO_TOP_DIR)/final.v --tile $(TILE_DIR)/final.v --libs "$(LIBS_TYPICAL)" \
	  --bench-list tb/firebrat_tb.f --jobs $(NUM_THREADS) --build $(ECO_POWER_DIR) $(POWER_RUNS) > $@.new 2>&1 \
	  || (tail -30 $@.new; exit 1)
	@mv $@.new $@
	@grep "^Built in\|^Window of\|^Activity from" $@

# Standard-cell power of each run at each corner
define eco_power_run_template
$(3)/$(1).power.hash: STAMP_TEXT = $(POWER_LIBS_$(2)) $(CELL_LEFS)
$(3)/$(1).power.hash: flow/power_ratio.tcl $(ECO_POWER_DIR)/activity.log $(ECO_TOP_DIR)/final.v $(TILE_DIR)/final.v \
  $(ECO_TOP_DIR)/final.spef $(TILE_DIR)/final.spef $(SDC_$(TOP)) $(SRAM_LEF) $(SRAM_LIB) FORCE
	$$(stamp)
$(3)/$(1).power.rpt: $(3)/$(1).power.hash
	@echo "power: run $(1) on the ECO top at $(POWER_HEADER_$(2))"
	@rm -f $$@
	@$(call power_session,$(2)) MACRO_LEFS="$(SRAM_LEF)" MACRO_LIBS="$(SRAM_LIB)" SDC=$(SDC_$(TOP)) TOP=$(TOP) TILE=$(TILE) \
	  SRAM=$(SRAM) TOP_NETLIST=$(ECO_TOP_DIR)/final.v TILE_NETLIST=$(TILE_DIR)/final.v \
	  TOP_SPEF=$(ECO_TOP_DIR)/final.spef TILE_SPEF=$(TILE_DIR)/final.spef RUN=$(1) \
	  ACTIVITY_INFO=$(ECO_POWER_DIR)/$(1).activity.txt POWER_REPORT=$$@ \
	  $(LAYOUT_RUN) flow/power_ratio.tcl > $(3)/$(1).power.log 2>&1 || (tail -30 $(3)/$(1).power.log; rm -f $$@; exit 1)
endef
$(foreach corner,$(POWER_CORNERS),$(foreach run,$(POWER_RUNS),\
  $(eval $(call eco_power_run_template,$(run),$(corner),$(call power_reports,$(ECO_POWER_DIR),$(corner))))))

eco-power-ratio: $(foreach corner,$(POWER_CORNERS),$(foreach run,$(POWER_RUNS),\
  $(call power_reports,$(ECO_POWER_DIR),$(corner))/$(run).power.rpt))
	python3 scripts/power_ratio.py $(call power_ratio_sets,$(ECO_POWER_DIR))

# List every cell's power in each run of the ECO top, in the sessions of its reports, without rebuilding anything
.PHONY: eco-power-cells eco-power-causes
eco-power-cells:
	@$(foreach run,$(POWER_RUNS),grep -qx "netlists $(ECO_TOP_DIR)/final.v $(TILE_DIR)/final.v" $(ECO_POWER_DIR)/$(run).power.rpt || \
	  { echo "power: no $(run) report of the ECO top in $(ECO_POWER_DIR), so make eco-power-ratio first"; exit 1; };)
	@$(foreach run,$(POWER_RUNS),echo "power: cells of run $(run) on the ECO top" && \
	  $(POWER_SESSION) MACRO_LEFS="$(SRAM_LEF)" MACRO_LIBS="$(SRAM_LIB)" SDC=$(SDC_$(TOP)) TOP=$(TOP) TILE=$(TILE) SRAM=$(SRAM) \
	  TOP_NETLIST=$(ECO_TOP_DIR)/final.v TILE_NETLIST=$(TILE_DIR)/final.v \
	  TOP_SPEF=$(ECO_TOP_DIR)/final.spef TILE_SPEF=$(TILE_DIR)/final.spef RUN=$(run) \
	  ACTIVITY_INFO=$(ECO_POWER_DIR)/$(run).activity.txt POWER_REPORT=$(ECO_POWER_DIR)/$(run).cells.rpt \
	  CELL_LIST=$(ECO_POWER_DIR)/$(run).cells.txt $(LAYOUT_RUN) flow/power_ratio.tcl > $(ECO_POWER_DIR)/$(run).cells.log 2>&1 \
	  || { tail -30 $(ECO_POWER_DIR)/$(run).cells.log; exit 1; };)

# Split the ECO top's change of power from release 1.3's routed top by cause
# The base is this build's own power folder at the final stage, and each cell list is checked against the
# netlists of its folder, because a list of the placed netlists there would otherwise be compared without notice.
eco-power-causes:
	@$(foreach run,$(POWER_RUNS),grep -qx "netlists $(TOP_DIR)/final.v $(TILE_DIR)/final.v" $(POWER_DIR)/$(run).cells.rpt || \
	  { echo "power: no $(run) cell list of the routed top in $(POWER_DIR), so make power-ratio power-cells POWER_STAGE=final first"; \
	  exit 1; };)
	@$(foreach run,$(POWER_RUNS),grep -qx "netlists $(ECO_TOP_DIR)/final.v $(TILE_DIR)/final.v" $(ECO_POWER_DIR)/$(run).cells.rpt || \
	  { echo "power: no $(run) cell list of the ECO top in $(ECO_POWER_DIR), so make eco-power-cells first"; exit 1; };)
	python3 scripts/power_causes.py --base $(POWER_DIR) --base-tile $(TILE_DIR)/final.v --base-top $(TOP_DIR)/final.v \
	  --new $(ECO_POWER_DIR) --new-tile $(TILE_DIR)/final.v --new-top $(ECO_TOP_DIR)/final.v --computing u_tile_0 u_tile_1

# Run every own check on the ECO top, each to the end, and fail afterwards if any failed
eco-own-checks:
	@mkdir -p $(ECO_OWN_OUT)
	@rm -f $(ECO_OWN_OUT)/failed
	@echo "own checks, ECO: flat timing, insertion delay and skew"
	@$(MAKE) eco-flat-timing > $(ECO_OWN_OUT)/flat.log 2>&1 || echo flat >> $(ECO_OWN_OUT)/failed
	@tail -3 $(ECO_OWN_OUT)/flat.log
	@echo "own checks, ECO: idle and partial-load power against full load"
	@$(MAKE) eco-power-ratio > $(ECO_OWN_OUT)/power.log 2>&1 || echo power >> $(ECO_OWN_OUT)/failed
	@tail -4 $(ECO_OWN_OUT)/power.log
	@echo "own checks, ECO: clock-gated flops"
	@python3 scripts/gated_share.py $(ECO_TOP_DIR)/final.v $(TILE_DIR)/final.v $(CHECK_LIBS) --top $(TOP) \
	  > $(ECO_OWN_OUT)/gated.log 2>&1 || echo gated >> $(ECO_OWN_OUT)/failed
	@tail -2 $(ECO_OWN_OUT)/gated.log
	@echo "own checks, ECO: SLVT share"
	@python3 scripts/vt_share.py $(ECO_TOP_DIR)/final.v $(TILE_DIR)/final.v > $(ECO_OWN_OUT)/vt.log 2>&1 || echo vt >> $(ECO_OWN_OUT)/failed
	@tail -2 $(ECO_OWN_OUT)/vt.log
	@echo "own checks, ECO: scan shift through every chain of the top"
	@cp $(ECO_TOP_DIR)/final.v $(ECO_OWN_OUT)/$(TOP)_eco_final.v
	@cp $(TILE_DIR)/final.v $(ECO_OWN_OUT)/$(TILE)_final.v
	@tools/scan_shift.sh $(ECO_OWN_OUT)/$(TOP)_eco_final.v $(ECO_OWN_OUT)/$(TILE)_final.v > $(ECO_OWN_OUT)/scan_top.log 2>&1 \
	  || echo scan_top >> $(ECO_OWN_OUT)/failed
	@tail -2 $(ECO_OWN_OUT)/scan_top.log
	@echo "own checks, ECO: four-state reset of the RTL and of the synthesized and routed netlists"
	@tools/four_state.sh > $(ECO_OWN_OUT)/four_state_top_rtl.log 2>&1 \
	  || echo four_state_top_rtl >> $(ECO_OWN_OUT)/failed
	@tail -1 $(ECO_OWN_OUT)/four_state_top_rtl.log
	@cp $(ECO_TOP_DIR)/synth.v $(ECO_OWN_OUT)/$(TOP)_eco_synth.v
	@cp $(TILE_DIR)/synth.v $(ECO_OWN_OUT)/$(TILE)_synth.v
	@tools/four_state.sh --netlist $(ECO_OWN_OUT)/$(TOP)_eco_synth.v --netlist $(ECO_OWN_OUT)/$(TILE)_synth.v \
	  > $(ECO_OWN_OUT)/four_state_top_synth.log 2>&1 || echo four_state_top_synth >> $(ECO_OWN_OUT)/failed
	@tail -1 $(ECO_OWN_OUT)/four_state_top_synth.log
	@tools/four_state.sh --netlist $(ECO_OWN_OUT)/$(TOP)_eco_final.v --netlist $(ECO_OWN_OUT)/$(TILE)_final.v \
	  > $(ECO_OWN_OUT)/four_state_top.log 2>&1 || echo four_state_top >> $(ECO_OWN_OUT)/failed
	@tail -2 $(ECO_OWN_OUT)/four_state_top.log
	@echo "own checks, ECO: top floorplan and scan plan"
	@python3 scripts/check_floorplan.py --level top --def $(ECO_TOP_DIR)/final.def --settings flow/$(TOP).tcl \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(VIEWS_DIR)/$(TILE).lef) \
	  > $(ECO_OWN_OUT)/floorplan_top.log 2>&1 || echo floorplan_top >> $(ECO_OWN_OUT)/failed
	@tail -1 $(ECO_OWN_OUT)/floorplan_top.log
	@if [ -s $(ECO_OWN_OUT)/failed ]; then echo "own checks of the ECO failed: $$(tr '\n' ' ' < $(ECO_OWN_OUT)/failed)"; exit 1; fi
	@echo "own checks, ECO: all passed"

# Views of the ECO top for chip integration, one session a corner
ECO_VIEWS_OUT := $(ECO_TOP_DIR)/views
.PHONY: eco-views
$(ECO_VIEWS_OUT)/views.hash: STAMP_TEXT = $(LIBS_SLOW) $(LIBS_TYPICAL) $(LIBS_FAST) $(CELL_LEFS) $(TOP_LATE_VIEWS)
$(ECO_VIEWS_OUT)/views.hash: flow/abstract.tcl $(FLOW_COMMON) flow/$(TOP).tcl $(SDC_$(TOP)) $(ECO_TOP_DIR)/final.odb FORCE
	$(stamp)
$(ECO_TOP_DIR)/abstract.sdc: $(SDC_$(TOP))
	grep -v set_driving_cell $< > $@
define eco_view_template
$(ECO_VIEWS_OUT)/$(TOP)_$(1).lib: $(ECO_VIEWS_OUT)/views.hash $(ECO_TOP_DIR)/abstract.sdc
	@mkdir -p $(ECO_VIEWS_OUT)
	@echo "layout: $(TOP) ECO view at $(1)"
	@DESIGN=$(TOP) BUILD_DIR=$(ECO_TOP_DIR) STAGE_IN=$(ECO_TOP_DIR)/final.odb STAGE_OUT=$(ECO_VIEWS_OUT)/$(TOP)_$(1) SDC=$(SDC_$(TOP)) \
	  VIEW_CORNER=$(1) CORNER_LIBS="$(2)" VIEW_SDC=$(ECO_TOP_DIR)/abstract.sdc ROUTED=1 \
	  MACRO_LEFS="$(TOP_LATE_LEFS)" MACRO_LIBS="$(SRAM_LIB) $(TOP_VIEWS_DIR)/$(TILE)_$(1).lib" \
	  $(LAYOUT_RUN) flow/abstract.tcl > $(ECO_VIEWS_OUT)/$(TOP)_$(1).log 2>&1 || (tail -30 $(ECO_VIEWS_OUT)/$(TOP)_$(1).log; exit 1)
endef
$(eval $(call eco_view_template,ss,$(LIBS_SLOW)))
$(eval $(call eco_view_template,tt,$(LIBS_TYPICAL)))
$(eval $(call eco_view_template,ff,$(LIBS_FAST)))
eco-views: $(foreach corner,ss tt ff,$(ECO_VIEWS_OUT)/$(TOP)_$(corner).lib)

# Splice of a rewired layout in which a net outside the change differs from the start, which must fail
ECO_SPLICE_CASE := tests/cases/eco_splice_other_net
.PHONY: ci-eco-splice
ci-eco-splice:
	@mkdir -p $(CI_OUT)
	@echo "ci: ECO splice of a layout whose unchanged net differs from the start, which must fail"
	@if python3 scripts/eco_splice.py --layout $(ECO_SPLICE_CASE)/rewired.def --routed $(ECO_SPLICE_CASE)/routed.def \
	    --nets $(ECO_SPLICE_CASE)/changed.nets --start $(ECO_SPLICE_CASE)/start.def --out $(CI_OUT)/eco_splice.def \
	    > $(CI_OUT)/eco_splice.log 2>&1; then \
	  cat $(CI_OUT)/eco_splice.log; echo "ci: the splice passed a net that the patch does not change"; exit 1; fi
	@grep "^splice: FAIL held differs from the start although the patch does not change it$$" $(CI_OUT)/eco_splice.log \
	  || { cat $(CI_OUT)/eco_splice.log; echo "ci: the case failed for the wrong reason"; exit 1; }
	@echo "ci: the case failed as it should"
