# Whole sign-off of the tile and of the ECO top

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FLAGS ?= --record
OWN_OUT := $(BUILD)/own_checks
CHECK_LIBS = $(LIBS_SLOW) $(SRAM_LIB)
.PHONY: signoff signoff-layouts signoff-runs own-checks

# Build both release 1.3 levels to GDS, the tile's routed views first, then the release 1.4 ECO: its synthesis, which
# equiv and the own checks read, and its metal-only layout on the routed top
signoff-layouts:
	$(MAKE) final-tile gds-tile views-tile
	$(MAKE) final-top gds-top
	$(MAKE) eco-synth eco-gds eco-paths eco-picture

# Run the sign-off command on the tile, then on the ECO top, whose levels check reads the tile's run
# The release 1.3 top is the ECO's start and was signed off as such; its own configuration still serves CI.
signoff-runs: signoff-layouts
	@mkdir -p $(OWN_OUT)
	@rm -f $(OWN_OUT)/verdicts
	signoff run signoff/$(TILE).toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TILE) \
	  || echo $(TILE) >> $(OWN_OUT)/verdicts
	signoff run signoff/$(TOP)_eco.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_eco \
	  || echo $(TOP)-eco >> $(OWN_OUT)/verdicts

# Run the project's own checks, each to the end, and fail afterwards if any failed
# The tile's utilization is planned at placement, so its floorplan check reads the placed tile. The clock
# tree and hold repair add about three points by the routed stage, which the run record gives. The top's
# checks run on the ECO top.
own-checks: signoff-layouts
	@mkdir -p $(OWN_OUT)
	@rm -f $(OWN_OUT)/failed
	@echo "own checks: scan shift through every chain of the tile"
	@cp $(TILE_DIR)/final.v $(OWN_OUT)/$(TILE)_final.v
	@tools/scan_shift.sh $(OWN_OUT)/$(TILE)_final.v > $(OWN_OUT)/scan_tile.log 2>&1 || echo scan_tile >> $(OWN_OUT)/failed
	@tail -2 $(OWN_OUT)/scan_tile.log
	@echo "own checks: four-state reset of the tile's RTL, synthesized and routed netlists"
	@cp $(TILE_DIR)/synth.v $(OWN_OUT)/$(TILE)_synth.v
	@tools/four_state.sh --tile > $(OWN_OUT)/four_state_tile_rtl.log 2>&1 || echo four_state_tile_rtl >> $(OWN_OUT)/failed
	@tail -1 $(OWN_OUT)/four_state_tile_rtl.log
	@tools/four_state.sh --tile --netlist $(OWN_OUT)/$(TILE)_synth.v > $(OWN_OUT)/four_state_tile_synth.log 2>&1 \
	  || echo four_state_tile_synth >> $(OWN_OUT)/failed
	@tail -1 $(OWN_OUT)/four_state_tile_synth.log
	@tools/four_state.sh --tile --netlist $(OWN_OUT)/$(TILE)_final.v > $(OWN_OUT)/four_state_tile.log 2>&1 \
	  || echo four_state_tile >> $(OWN_OUT)/failed
	@tail -2 $(OWN_OUT)/four_state_tile.log
	@echo "own checks: tile floorplan and scan plan, on the placed tile"
	@python3 scripts/check_floorplan.py --level tile --def $(TILE_DIR)/7_place.def --settings flow/$(TILE).tcl \
	  > $(OWN_OUT)/floorplan.log 2>&1 || echo floorplan >> $(OWN_OUT)/failed
	@tail -1 $(OWN_OUT)/floorplan.log
	@echo "own checks: crossing bounds of the array's constraints"
	@tclsh scripts/check_crossing_bounds.tcl --func constraints/$(TOP).sdc --shift constraints/$(TOP)_shift.sdc \
	  > $(OWN_OUT)/crossing_bounds.log 2>&1 || echo crossing_bounds >> $(OWN_OUT)/failed
	@tail -1 $(OWN_OUT)/crossing_bounds.log
	@echo "own checks: the ECO top"
	@$(MAKE) --no-print-directory eco-own-checks > $(OWN_OUT)/eco.log 2>&1 || echo eco >> $(OWN_OUT)/failed
	@grep "^own checks\|passed\|PASS\|FAIL" $(OWN_OUT)/eco.log | tail -30
	@if [ -s $(OWN_OUT)/failed ]; then echo "own checks failed: $$(tr '\n' ' ' < $(OWN_OUT)/failed)"; exit 1; fi
	@echo "own checks: all passed"

signoff: signoff-runs own-checks
	@if [ -s $(OWN_OUT)/verdicts ]; then echo "sign-off failed: $$(tr '\n' ' ' < $(OWN_OUT)/verdicts)"; exit 1; fi
	@echo "sign-off: the tile, the ECO top and the own checks ran; read each verdict above"
