# Power ratios from the workload runs

POWER_DIR ?= $(BUILD)/power
POWER_RUNS := workload partial idle
POWER_PERIODS := 833_1667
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

# Corners of the power reports, with their cell libraries and the corner that their headers name
# Both corners read the same activity. The typical corner's reports lie in the power folder and the slow
# corner's, at the targets' corner, in a folder of their own below it.
POWER_CORNERS := tt ss
POWER_LIBS_tt := $(LIBS_TYPICAL)
POWER_LIBS_ss := $(LIBS_SLOW)
POWER_HEADER_tt := TT
POWER_HEADER_ss := SS
power_reports = $(if $(filter tt,$(2)),$(1),$(1)/$(2))
power_session = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" CORNER_LIBS="$(POWER_LIBS_$(1))"
POWER_SESSION = $(call power_session,tt)
power_ratio_sets = $(foreach corner,$(POWER_CORNERS),--corner $(POWER_HEADER_$(corner)) \
  $(foreach run,$(POWER_RUNS),$(call power_reports,$(1),$(corner))/$(run).power.rpt))

# Run the bench once for each copy of the tile, with the routed tile in that copy, the other copies in RTL and
# the top's own netlist, and dump the activity of both netlists over each run's steady window
POWER_BENCH := tb/firebrat_tb.f $(filter-out $$FLOW_HOME/%,$(shell cat tb/firebrat_tb.f)) tests/power/power_tb.sv \
  tests/power/netlist.vlt tests/power/cell_models.py tests/power/routed_tile.py
$(POWER_DIR)/activity.hash: STAMP_TEXT = $(POWER_RUNS) $(LIBS_TYPICAL)
$(POWER_DIR)/activity.hash: tools/power_activity.sh $(POWER_BENCH) $(foreach run,$(POWER_RUNS),tests/cases/$(run)/$(POWER_PERIODS)/commands.hex) \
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

# Report the standard-cell power of each run at each corner
define power_run_template
$(3)/$(1).power.hash: STAMP_TEXT = $(POWER_LIBS_$(2)) $(CELL_LEFS) $(POWER_STAGE)
$(3)/$(1).power.hash: flow/power_ratio.tcl $(POWER_DIR)/activity.log $(POWER_NETLIST_$(TOP)) $(POWER_NETLIST_$(TILE)) \
  $(POWER_SPEF_$(TOP)) $(POWER_SPEF_$(TILE)) $(SDC_$(TOP)) $(SRAM_LEF) $(SRAM_LIB) FORCE
	$$(stamp)
$(3)/$(1).power.rpt: $(3)/$(1).power.hash
	@echo "power: run $(1) at $(POWER_HEADER_$(2))"
	@rm -f $$@
	@$(call power_session,$(2)) MACRO_LEFS="$(SRAM_LEF)" MACRO_LIBS="$(SRAM_LIB)" SDC=$(SDC_$(TOP)) TOP=$(TOP) TILE=$(TILE) \
	  SRAM=$(SRAM) TOP_NETLIST=$(POWER_NETLIST_$(TOP)) TILE_NETLIST=$(POWER_NETLIST_$(TILE)) \
	  TOP_SPEF=$(POWER_SPEF_$(TOP)) TILE_SPEF=$(POWER_SPEF_$(TILE)) RUN=$(1) \
	  ACTIVITY_INFO=$(POWER_DIR)/$(1).activity.txt POWER_REPORT=$$@ \
	  $(LAYOUT_RUN) flow/power_ratio.tcl > $(3)/$(1).power.log 2>&1 || (tail -30 $(3)/$(1).power.log; rm -f $$@; exit 1)
endef
$(foreach corner,$(POWER_CORNERS),$(foreach run,$(POWER_RUNS),\
  $(eval $(call power_run_template,$(run),$(corner),$(call power_reports,$(POWER_DIR),$(corner))))))

# Compare idle and partial load with full load at each corner
power-ratio: $(foreach corner,$(POWER_CORNERS),$(foreach run,$(POWER_RUNS),$(call power_reports,$(POWER_DIR),$(corner))/$(run).power.rpt))
	python3 scripts/power_ratio.py $(call power_ratio_sets,$(POWER_DIR))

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

# Leakage of every cell at SS in the idle run, by threshold voltage and unit, against an earlier build if one is named
# The earlier build is read in place: make vt-plan VT_BASE=BUILD VT_BASE_TOP=TOP_FOLDER VT_BASE_POWER=POWER_FOLDER, where
# its activity notes name their dumps from the root of its own checkout, the folder above BUILD. Its session reads this
# checkout's constraints, whose clock periods move its clock power but not its leakage, the only figure taken from it.
VT_RUN := idle
VT_DIR := $(POWER_DIR)/ss
VT_NAME ?= this build
VT_BASE ?=
VT_BASE_NAME ?= earlier build
VT_BASE_TOP ?= $(TOP)
VT_BASE_POWER ?= power
vt_leakage = $(call power_session,ss) MACRO_LEFS="$(SRAM_LEF)" MACRO_LIBS="$(SRAM_LIB)" SDC=$(SDC_$(TOP)) TOP=$(TOP) TILE=$(TILE) \
  SRAM=$(SRAM) TOP_NETLIST=$(1)/final.v TILE_NETLIST=$(2)/final.v TOP_SPEF=$(1)/final.spef TILE_SPEF=$(2)/final.spef \
  RUN=$(VT_RUN) ACTIVITY_INFO=$(3)/$(VT_RUN).activity.txt ACTIVITY_ROOT=$(4) POWER_REPORT=$(5).rpt LEAKAGE_LIST=$(5).txt \
  $(LAYOUT_RUN) flow/power_ratio.tcl > $(5).log 2>&1 || { tail -30 $(5).log; exit 1; }
vt_build = --build "$(1)" $(2)/final.v $(3)/final.v $(4).txt $(4).rpt
.PHONY: vt-plan
vt-plan:
	@test "$(POWER_STAGE)" = final || { echo "power: vt-plan reads the final netlists, so give POWER_STAGE=final"; exit 1; }
	@grep -qx "netlists $(POWER_NETLIST_$(TOP)) $(POWER_NETLIST_$(TILE))" $(VT_DIR)/$(VT_RUN).power.rpt || \
	  { echo "power: no SS $(VT_RUN) report of these netlists in $(VT_DIR), so make power-ratio POWER_STAGE=final first"; exit 1; }
	@echo "power: leakage of each cell in run $(VT_RUN) at SS"
	@$(call vt_leakage,$(TOP_DIR),$(TILE_DIR),$(POWER_DIR),.,$(VT_DIR)/$(VT_RUN).leakage)
	$(if $(VT_BASE),@echo "power: leakage of each cell of $(VT_BASE) in run $(VT_RUN) at SS")
	$(if $(VT_BASE),@$(call vt_leakage,$(VT_BASE)/$(VT_BASE_TOP),$(VT_BASE)/$(TILE),$(VT_BASE)/$(VT_BASE_POWER),$(VT_BASE)/..,$(VT_DIR)/base_$(VT_RUN).leakage))
	python3 scripts/vt_plan.py --tile $(TILE) --top $(TOP) --liberty $(LIBS_SLOW) \
	  $(if $(VT_BASE),$(call vt_build,$(VT_BASE_NAME),$(VT_BASE)/$(TILE),$(VT_BASE)/$(VT_BASE_TOP),$(VT_DIR)/base_$(VT_RUN).leakage)) \
	  $(call vt_build,$(VT_NAME),$(TILE_DIR),$(TOP_DIR),$(VT_DIR)/$(VT_RUN).leakage)

# Ratio check on broken report sets, each of which must fail with its exit code and for its own reason
# Arguments: case, report sets, exit code, the line that gives the reason
POWER_CASES := tests/cases
comma := ,
define power_ratio_case
@echo "ci: power ratios, $(1), which must fail"
@python3 scripts/power_ratio.py $(2) > $(CI_OUT)/power_ratio_case.log 2>&1; status=$$?; \
  if [ $$status -ne $(3) ]; then cat $(CI_OUT)/power_ratio_case.log; echo "ci: exit $$status, expected $(3)"; exit 1; fi
@grep -qxF "$(4)" $(CI_OUT)/power_ratio_case.log || { cat $(CI_OUT)/power_ratio_case.log; echo "ci: wrong reason"; exit 1; }
endef
POWER_TT_CASE = --corner TT $(addprefix $(POWER_CASES)/power_idle_high/,full.rpt partial.rpt) $(POWER_CASES)/$(1)
POWER_SS_CASE = --corner TT $(addprefix $(POWER_CASES)/power_ss_idle_high/tt/,full.rpt partial.rpt idle.rpt) \
  --corner SS $(addprefix $(POWER_CASES)/power_ss_idle_high/ss/,full.rpt partial.rpt) $(POWER_CASES)/$(1)

.PHONY: ci-power-ratio
ci-bad-inputs: ci-power-ratio
ci-power-ratio:
	@mkdir -p $(CI_OUT)
	$(call power_ratio_case,idle at 30% of full load,$(call POWER_TT_CASE,power_idle_high/idle.rpt),1,ratio TT idle/full 0.297$(comma) limit 0.15$(comma) MISSED)
	$(call power_ratio_case,u_tile_5 60% annotated,$(call POWER_TT_CASE,power_unannotated/idle.rpt),2,ERROR TT idle: only 60.0% of the 81707 pins of u_tile_5 have activity$(comma) below 95%)
	$(call power_ratio_case,u_tile_6 missing,$(call POWER_TT_CASE,power_tile_missing/idle.rpt),2,ERROR $(POWER_CASES)/power_tile_missing/idle.rpt: 7 tile instances found$(comma) expected 8)
	$(call power_ratio_case,idle at 15.6% of full load at SS alone,$(call POWER_SS_CASE,power_ss_idle_high/ss/idle.rpt),1,POWER RATIO FAIL at SS)
	@grep -qxF "ratio SS idle/full 0.156, limit 0.15, MISSED" $(CI_OUT)/power_ratio_case.log || { cat $(CI_OUT)/power_ratio_case.log; echo "ci: wrong reason"; exit 1; }
	$(call power_ratio_case,a TT report among the SS ones,$(call POWER_SS_CASE,power_ss_idle_high/tt/idle.rpt),2,ERROR $(POWER_CASES)/power_ss_idle_high/tt/idle.rpt: corner 'TT'$(comma) expected SS)
	$(call power_ratio_case,an SS report of another window,$(call POWER_SS_CASE,power_ss_other_activity/idle.rpt),2,ERROR SS idle: 'window_ns' is '700.0 5700.9' against '623.0 5623.9' in the TT report of the same load)
	@echo "ci: the broken power reports failed as they should"

# Threshold plan of a leakage list cut off inside a line, which must fail
VT_CASE := tests/cases/vt_plan_truncated
VT_CASE_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
.PHONY: ci-vt-plan
ci-bad-inputs: ci-vt-plan
ci-vt-plan:
	@mkdir -p $(CI_OUT)
	@echo "ci: threshold plan of a leakage list cut off inside a line, which must fail"
	@python3 scripts/vt_plan.py --tile $(TILE) --top $(TOP) --liberty $(VT_CASE_LIBS) \
	  --build truncated $(VT_CASE)/tile.v $(VT_CASE)/top.v $(VT_CASE)/idle.leakage.txt $(VT_CASE)/idle.leakage.rpt \
	  > $(CI_OUT)/vt_plan.log 2>&1; status=$$?; \
	  if [ $$status -ne 2 ]; then cat $(CI_OUT)/vt_plan.log; echo "ci: exit $$status, expected 2"; exit 1; fi
	@grep -q "^vt: ERROR $(VT_CASE)/idle.leakage.txt line 7 is not level, group, cell, name and leakage" $(CI_OUT)/vt_plan.log \
	  || { cat $(CI_OUT)/vt_plan.log; echo "ci: wrong reason"; exit 1; }
	@echo "ci: the case failed as it should"
