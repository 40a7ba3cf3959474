# Hand-off views for chip integration

HANDOFF_DIR := $(BUILD)/handoff
.PHONY: handoff

# Collect each level's GDS, LEF, Liberty by corner, netlist, SPEF and constraints
handoff: gds-tile views-tile gds-top views-top
	@mkdir -p $(HANDOFF_DIR)
	cp $(TILE_DIR)/final.gds $(HANDOFF_DIR)/$(TILE).gds
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(VIEWS_DIR)/$(TILE).lef $(TOP_DIR)/views/$(TOP).lef $(HANDOFF_DIR)/
	cp $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(TILE)_$(corner).lib $(TOP_DIR)/views/$(TOP)_$(corner).lib) $(HANDOFF_DIR)/
	cp $(TILE_DIR)/final.v $(HANDOFF_DIR)/$(TILE).v
	cp $(TOP_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(TILE_DIR)/final.spef $(HANDOFF_DIR)/$(TILE).spef
	cp $(TOP_DIR)/final.spef $(HANDOFF_DIR)/$(TOP).spef
	cp constraints/$(TILE).sdc constraints/$(TILE)_shift.sdc constraints/$(TOP).sdc constraints/$(TOP)_shift.sdc $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)
