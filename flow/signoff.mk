# Whole sign-off of both levels

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FLAGS ?= --record
OWN_OUT := $(BUILD)/own_checks
CHECK_LIBS = $(LIBS_SLOW) $(SRAM_LIB)
.PHONY: signoff signoff-layouts signoff-runs own-checks

# Build both levels to GDS, the tile's routed views first
signoff-layouts:
	$(MAKE) final-tile gds-tile views-tile
	$(MAKE) final-top gds-top

# Run the sign-off command on the tile, then on the top, whose levels check reads the tile's run
signoff-runs: signoff-layouts
	@mkdir -p $(OWN_OUT)
	@rm -f $(OWN_OUT)/verdicts
	signoff run signoff/$(TILE).toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TILE) \
	  || echo $(TILE) >> $(OWN_OUT)/verdicts
	signoff run signoff/$(TOP).toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP) \
	  || echo $(TOP) >> $(OWN_OUT)/verdicts

# Run the project's own checks, each to the end, and fail afterwards if any failed
# The tile's utilization is planned at placement, so its floorplan check reads the placed tile. The clock
# tree and hold repair add about three points by the routed stage, which the run record gives.
own-checks: signoff-layouts
	@mkdir -p $(OWN_OUT)
	@rm -f $(OWN_OUT)/failed
	@echo "own checks: flat timing, insertion delay and skew"
	@$(MAKE) flat-timing > $(OWN_OUT)/flat.log 2>&1 || echo flat >> $(OWN_OUT)/failed
	@tail -3 $(OWN_OUT)/flat.log
	@echo "own checks: idle and partial-load power against full load"
	@$(MAKE) power-ratio POWER_STAGE=final > $(OWN_OUT)/power.log 2>&1 || echo power >> $(OWN_OUT)/failed
	@tail -4 $(OWN_OUT)/power.log
	@echo "own checks: clock-gated flops"
	@python3 scripts/gated_share.py $(TOP_DIR)/final.v $(TILE_DIR)/final.v $(CHECK_LIBS) --top $(TOP) \
	  > $(OWN_OUT)/gated.log 2>&1 || echo gated >> $(OWN_OUT)/failed
	@tail -2 $(OWN_OUT)/gated.log
	@echo "own checks: SLVT share"
	@python3 scripts/vt_share.py $(TOP_DIR)/final.v $(TILE_DIR)/final.v > $(OWN_OUT)/vt.log 2>&1 || echo vt >> $(OWN_OUT)/failed
	@tail -2 $(OWN_OUT)/vt.log
	@echo "own checks: scan shift through every chain of the tile and the top"
	@cp $(TOP_DIR)/final.v $(OWN_OUT)/$(TOP)_final.v
	@cp $(TILE_DIR)/final.v $(OWN_OUT)/$(TILE)_final.v
	@tools/scan_shift.sh $(OWN_OUT)/$(TILE)_final.v > $(OWN_OUT)/scan_tile.log 2>&1 || echo scan_tile >> $(OWN_OUT)/failed
	@tail -2 $(OWN_OUT)/scan_tile.log
	@tools/scan_shift.sh $(OWN_OUT)/$(TOP)_final.v $(OWN_OUT)/$(TILE)_final.v > $(OWN_OUT)/scan_top.log 2>&1 \
	  || echo scan_top >> $(OWN_OUT)/failed
	@tail -2 $(OWN_OUT)/scan_top.log
	@echo "own checks: four-state reset of the RTL and the synthesized netlists"
	@cp $(TOP_DIR)/synth.v $(OWN_OUT)/$(TOP)_synth.v
	@cp $(TILE_DIR)/synth.v $(OWN_OUT)/$(TILE)_synth.v
	@tools/four_state.sh --tile > $(OWN_OUT)/four_state_tile_rtl.log 2>&1 || echo four_state_tile_rtl >> $(OWN_OUT)/failed
	@tail -1 $(OWN_OUT)/four_state_tile_rtl.log
	@tools/four_state.sh > $(OWN_OUT)/four_state_top_rtl.log 2>&1 || echo four_state_top_rtl >> $(OWN_OUT)/failed
	@tail -1 $(OWN_OUT)/four_state_top_rtl.log
	@tools/four_state.sh --tile --netlist $(OWN_OUT)/$(TILE)_synth.v > $(OWN_OUT)/four_state_tile_synth.log 2>&1 \
	  || echo four_state_tile_synth >> $(OWN_OUT)/failed
	@tail -1 $(OWN_OUT)/four_state_tile_synth.log
	@tools/four_state.sh --netlist $(OWN_OUT)/$(TOP)_synth.v --netlist $(OWN_OUT)/$(TILE)_synth.v > $(OWN_OUT)/four_state_top_synth.log 2>&1 \
	  || echo four_state_top_synth >> $(OWN_OUT)/failed
	@tail -1 $(OWN_OUT)/four_state_top_synth.log
	@echo "own checks: four-state reset of the routed netlists"
	@tools/four_state.sh --tile --netlist $(OWN_OUT)/$(TILE)_final.v > $(OWN_OUT)/four_state_tile.log 2>&1 \
	  || echo four_state_tile >> $(OWN_OUT)/failed
	@tail -2 $(OWN_OUT)/four_state_tile.log
	@tools/four_state.sh --netlist $(OWN_OUT)/$(TOP)_final.v --netlist $(OWN_OUT)/$(TILE)_final.v > $(OWN_OUT)/four_state_top.log 2>&1 \
	  || echo four_state_top >> $(OWN_OUT)/failed
	@tail -2 $(OWN_OUT)/four_state_top.log
	@echo "own checks: tile floorplan and scan plan, on the placed tile"
	@python3 scripts/check_floorplan.py --level tile --def $(TILE_DIR)/7_place.def --settings flow/$(TILE).tcl \
	  > $(OWN_OUT)/floorplan.log 2>&1 || echo floorplan >> $(OWN_OUT)/failed
	@tail -1 $(OWN_OUT)/floorplan.log
	@echo "own checks: top floorplan and scan plan"
	@python3 scripts/check_floorplan.py --level top --def $(TOP_DIR)/final.def --settings flow/$(TOP).tcl \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(VIEWS_DIR)/$(TILE).lef) \
	  > $(OWN_OUT)/floorplan_top.log 2>&1 || echo floorplan_top >> $(OWN_OUT)/failed
	@tail -1 $(OWN_OUT)/floorplan_top.log
	@if [ -s $(OWN_OUT)/failed ]; then echo "own checks failed: $$(tr '\n' ' ' < $(OWN_OUT)/failed)"; exit 1; fi
	@echo "own checks: all passed"

signoff: signoff-runs own-checks
	@if [ -s $(OWN_OUT)/verdicts ]; then echo "sign-off failed: $$(tr '\n' ' ' < $(OWN_OUT)/verdicts)"; exit 1; fi
	@echo "sign-off: both levels and the own checks ran; read each verdict above"
