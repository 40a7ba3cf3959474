# Whole sign-off of the 1.2 GHz grade, the tile and the top

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FLAGS ?= --record
OWN_OUT := $(BUILD)/own_checks
CHECK_LIBS = $(LIBS_SLOW) $(SRAM_LIB)
.PHONY: signoff signoff-layouts signoff-runs own-checks own-checks-tile own-checks-top

# Build both levels to GDS, the tile's routed views first
signoff-layouts:
	$(MAKE) final-tile gds-tile views-tile
	$(MAKE) final-top gds-top

# Run the sign-off command on the tile, then on the top, whose levels check reads the tile's run
signoff-runs: signoff-layouts
	@mkdir -p $(OWN_OUT)
	@rm -f $(OWN_OUT)/verdicts
	signoff run signoff/$(TILE)_$(GRADE).toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TILE)_$(GRADE) \
	  || echo $(TILE)_$(GRADE) >> $(OWN_OUT)/verdicts
	signoff run signoff/$(TOP)_$(GRADE).toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_$(GRADE) \
	  || echo $(TOP)_$(GRADE) >> $(OWN_OUT)/verdicts

# Run one own check into the list of failures: name, log, command
own_check = $(3) > $(OWN_OUT)/$(2) 2>&1 || echo $(1) >> $(OWN_OUT)/failed

# Run the project's own checks, each to the end, and fail afterwards if any failed
# The tile's utilization is planned at placement, so its floorplan check reads the placed tile. The clock
# tree and hold repair add about three points by the routed stage, which the run record gives.
own-checks: signoff-layouts
	@mkdir -p $(OWN_OUT)
	@rm -f $(OWN_OUT)/failed
	@$(MAKE) --no-print-directory own-checks-tile own-checks-top
	@if [ -s $(OWN_OUT)/failed ]; then echo "own checks failed: $$(tr '\n' ' ' < $(OWN_OUT)/failed)"; exit 1; fi
	@echo "own checks: all passed"

own-checks-tile:
	@echo "own checks: scan shift through every chain of the tile"
	@cp $(TILE_DIR)/final.v $(OWN_OUT)/$(TILE)_final.v
	@$(call own_check,scan_tile,scan_tile.log,tools/scan_shift.sh $(OWN_OUT)/$(TILE)_final.v)
	@tail -2 $(OWN_OUT)/scan_tile.log
	@echo "own checks: four-state reset of the tile's RTL, synthesized and routed netlists"
	@cp $(TILE_DIR)/synth.v $(OWN_OUT)/$(TILE)_synth.v
	@$(call own_check,four_state_tile_rtl,four_state_tile_rtl.log,tools/four_state.sh --tile)
	@tail -1 $(OWN_OUT)/four_state_tile_rtl.log
	@$(call own_check,four_state_tile_synth,four_state_tile_synth.log,tools/four_state.sh --tile --netlist $(OWN_OUT)/$(TILE)_synth.v)
	@tail -1 $(OWN_OUT)/four_state_tile_synth.log
	@$(call own_check,four_state_tile,four_state_tile.log,tools/four_state.sh --tile --netlist $(OWN_OUT)/$(TILE)_final.v)
	@tail -2 $(OWN_OUT)/four_state_tile.log
	@echo "own checks: tile floorplan and scan plan, on the placed tile"
	@$(call own_check,floorplan,floorplan.log,python3 scripts/check_floorplan.py --level tile --def $(TILE_DIR)/7_place.def --settings flow/$(TILE).tcl)
	@tail -1 $(OWN_OUT)/floorplan.log
	@echo "own checks: tile pins against release 1.3's, from the pin file"
	@$(call own_check,pins_tile,pins_tile.log,python3 scripts/check_pins.py flow/pins/$(TILE).pins $(TILE_DIR)/final.def)
	@tail -1 $(OWN_OUT)/pins_tile.log
	@echo "own checks: reach of every spare kind in the tile"
	@$(call own_check,spares_tile,spares_tile.log,$(MAKE) --no-print-directory spare-reach-tile)
	@tail -1 $(OWN_OUT)/spares_tile.log
	@echo "own checks: crosstalk bound of the tile's worst paths"
	@$(call own_check,crosstalk_tile,crosstalk_tile.log,$(MAKE) --no-print-directory crosstalk-tile)
	@grep "^crosstalk: \(FAIL\|.*every bound\)" $(OWN_OUT)/crosstalk_tile.log || tail -2 $(OWN_OUT)/crosstalk_tile.log

own-checks-top:
	@echo "own checks: crossing bounds of the array's constraints"
	@$(call own_check,crossing_bounds,crossing_bounds.log,tclsh scripts/check_crossing_bounds.tcl --func constraints/$(TOP).sdc --shift constraints/$(TOP)_shift.sdc)
	@tail -1 $(OWN_OUT)/crossing_bounds.log
	@echo "own checks: flat timing across both levels, insertion delay and skew"
	@$(call own_check,flat,flat.log,$(MAKE) --no-print-directory flat-timing flat-check)
	@tail -3 $(OWN_OUT)/flat.log
	@echo "own checks: idle and partial-load power against full load"
	@$(call own_check,power,power.log,$(MAKE) --no-print-directory power-ratio POWER_STAGE=final)
	@tail -4 $(OWN_OUT)/power.log
	@echo "own checks: clock-gated flops"
	@$(call own_check,gated,gated.log,python3 scripts/gated_share.py $(TOP_DIR)/final.v $(TILE_DIR)/final.v $(CHECK_LIBS) --top $(TOP))
	@tail -2 $(OWN_OUT)/gated.log
	@echo "own checks: SLVT share"
	@$(call own_check,vt,vt.log,python3 scripts/vt_share.py $(TOP_DIR)/final.v $(TILE_DIR)/final.v)
	@tail -2 $(OWN_OUT)/vt.log
	@echo "own checks: scan shift through every chain of the top"
	@cp $(TOP_DIR)/final.v $(OWN_OUT)/$(TOP)_final.v
	@$(call own_check,scan_top,scan_top.log,tools/scan_shift.sh $(OWN_OUT)/$(TOP)_final.v $(OWN_OUT)/$(TILE)_final.v)
	@tail -2 $(OWN_OUT)/scan_top.log
	@echo "own checks: four-state reset of the top's RTL, synthesized and routed netlists"
	@cp $(TOP_DIR)/synth.v $(OWN_OUT)/$(TOP)_synth.v
	@$(call own_check,four_state_top_rtl,four_state_top_rtl.log,tools/four_state.sh)
	@tail -1 $(OWN_OUT)/four_state_top_rtl.log
	@$(call own_check,four_state_top_synth,four_state_top_synth.log,tools/four_state.sh --netlist $(OWN_OUT)/$(TOP)_synth.v --netlist $(OWN_OUT)/$(TILE)_synth.v)
	@tail -1 $(OWN_OUT)/four_state_top_synth.log
	@$(call own_check,four_state_top,four_state_top.log,tools/four_state.sh --netlist $(OWN_OUT)/$(TOP)_final.v --netlist $(OWN_OUT)/$(TILE)_final.v)
	@tail -2 $(OWN_OUT)/four_state_top.log
	@echo "own checks: top floorplan and scan plan"
	@$(call own_check,floorplan_top,floorplan_top.log,python3 scripts/check_floorplan.py --level top --def $(TOP_DIR)/final.def --settings flow/$(TOP).tcl $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(VIEWS_DIR)/$(TILE).lef))
	@tail -1 $(OWN_OUT)/floorplan_top.log
	@echo "own checks: top pins against release 1.4's, from the pin file"
	@$(call own_check,pins_top,pins_top.log,python3 scripts/check_pins.py flow/pins/$(TOP).pins $(TOP_DIR)/final.def)
	@tail -1 $(OWN_OUT)/pins_top.log
	@echo "own checks: reach of every spare kind at the top, and in its south-west corner with a cluster used up"
	@$(call own_check,spares_top,spares_top.log,$(MAKE) --no-print-directory spare-reach-top)
	@tail -1 $(OWN_OUT)/spares_top.log
	@echo "own checks: crosstalk bound of the array's worst paths, flat at SS and FF"
	@$(call own_check,crosstalk_top,crosstalk_top.log,$(MAKE) --no-print-directory crosstalk-top)
	@grep "^crosstalk: \(FAIL\|.*every bound\)" $(OWN_OUT)/crosstalk_top.log || tail -2 $(OWN_OUT)/crosstalk_top.log

signoff: signoff-runs own-checks
	@if [ -s $(OWN_OUT)/verdicts ]; then echo "sign-off failed: $$(tr '\n' ' ' < $(OWN_OUT)/verdicts)"; exit 1; fi
	@echo "sign-off: the tile and the top of the $(GRADE) grade and the own checks ran; read each verdict above"
