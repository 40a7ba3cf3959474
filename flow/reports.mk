# Cell and repeater reports of the routed levels

REPORT_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(VIEWS_DIR)/$(TILE).lef
REPORT_LIBS := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz $(LIBS_SLOW) $(SRAM_LIB) $(VIEWS_DIR)/$(TILE)_ss.lib
.PHONY: cell-breakdown repeater-plan

# Count each level's cells by kind and cause, with the added cells by net class and the hold buffers by link
cell-breakdown: $(TILE_DIR)/final.def $(TOP_DIR)/final.def
	@echo "reports: cells of $(TILE)"
	python3 scripts/cell_breakdown.py $(TILE_DIR) --lef $(REPORT_LEFS) --stages 1_floorplan final --classes \
	  > $(TILE_DIR)/cell_breakdown.txt
	@echo "reports: cells of $(TOP)"
	python3 scripts/cell_breakdown.py $(TOP_DIR) --lef $(REPORT_LEFS) --stages 1_floorplan final --classes \
	  > $(TOP_DIR)/cell_breakdown.txt
	@sed -n '/^cells by kind/,/^$$/p' $(TILE_DIR)/cell_breakdown.txt $(TOP_DIR)/cell_breakdown.txt

# Plan the top's repeaters from the placed top and compare the routed one
repeater-plan: $(TOP_DIR)/7_place.def $(TOP_DIR)/final.def
	@echo "reports: repeater plan of $(TOP)"
	python3 scripts/repeater_plan.py $(TOP_DIR) --lef $(REPORT_LEFS) --liberty $(REPORT_LIBS) \
	  --rc $(PLATFORM_DIR)/setRC.tcl --settings flow/$(TOP).tcl --tile-settings flow/$(TILE).tcl \
	  --sdc $(SDC_$(TOP)) > $(TOP_DIR)/repeater_plan.txt
	@cat $(TOP_DIR)/repeater_plan.txt
