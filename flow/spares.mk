# Spare cell reports

# Count, measure and price the spares of each final layout, at the typical corner of the power sign-off
SPARES_OUT := $(BUILD)/spares
.PHONY: spares-tile spares-top
spares-tile: $(TILE_DIR)/final.odb
	@mkdir -p $(SPARES_OUT)
	$(call run_stage,$(TILE),flow/spare_cells.tcl,$(TILE_DIR)/final.odb,$(SPARES_OUT)/$(TILE),CORNER_LIBS="$(LIBS_TYPICAL)")
	@grep "^spare:" $(SPARES_OUT)/$(TILE).log
spares-top: $(TOP_DIR)/final.odb
	@mkdir -p $(SPARES_OUT)
	@echo "spares of $(TOP)"
	@DESIGN=$(TOP) BUILD_DIR=$(TOP_DIR) STAGE_IN=$(TOP_DIR)/final.odb SDC=$(SDC_$(TOP)) CORNER_LIBS="$(LIBS_TYPICAL)" \
	  MACRO_LEFS="$(TOP_LATE_LEFS)" MACRO_LIBS="$(SRAM_LIB) $(TOP_VIEWS_DIR)/$(TILE)_tt.lib" \
	  $(LAYOUT_RUN) flow/spare_cells.tcl > $(SPARES_OUT)/$(TOP).log 2>&1 || (tail -30 $(SPARES_OUT)/$(TOP).log; exit 1)
	@grep "^spare:" $(SPARES_OUT)/$(TOP).log
