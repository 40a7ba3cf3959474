# Top floorplan checks

IR_DIR := $(TOP_DIR)/ir_floorplan
IR_MACRO_LIBS := $(SRAM_LIB) $(TILE_DIR)/$(TILE)_tt.lib
.PHONY: ir-floorplan

# Estimate the tile's power at the typical corner from its placed netlist
$(IR_DIR)/tile_power.hash: STAMP_TEXT = $(LIBS_TYPICAL) $(CELL_LEFS)
$(IR_DIR)/tile_power.hash: flow/ir_floorplan.tcl flow/$(TILE).tcl $(SDC_$(TILE)) $(TILE_DIR)/7_place.odb FORCE
	$(stamp)
$(IR_DIR)/tile_power.txt: $(IR_DIR)/tile_power.hash
	@echo "ir: power of $(TILE)"
	@DESIGN=$(TILE) STAGE_IN=$(TILE_DIR)/7_place.odb SDC=$(SDC_$(TILE)) CORNER_LIBS="$(LIBS_TYPICAL)" \
	  MACRO_LEFS= MACRO_LIBS= IR_DIR=$(IR_DIR) POWER_ESTIMATE=$@ \
	  $(LAYOUT_RUN) flow/ir_floorplan.tcl > $(IR_DIR)/tile_power.log 2>&1 || (tail -30 $(IR_DIR)/tile_power.log; exit 1)
	@grep "^ir:" $(IR_DIR)/tile_power.log

# Analyze the top's floorplan grid, then draw each rail's drop in the viewer, which solves it again
$(IR_DIR)/ir.hash: STAMP_TEXT = $(LIBS_TYPICAL) $(CELL_LEFS)
$(IR_DIR)/ir.hash: flow/ir_floorplan.tcl flow/$(TOP).tcl $(SDC_$(TOP)) $(TOP_DIR)/2_pdn.odb $(IR_DIR)/tile_power.txt \
  $(MACRO_LEFS_$(TOP)) $(IR_MACRO_LIBS) FORCE
	$(stamp)
$(IR_DIR)/ir.rpt: $(IR_DIR)/ir.hash
	@echo "ir: floorplan grid of $(TOP)"
	@rm -f $@
	@DESIGN=$(TOP) STAGE_IN=$(TOP_DIR)/2_pdn.odb SDC=$(SDC_$(TOP)) CORNER_LIBS="$(LIBS_TYPICAL)" \
	  MACRO_LEFS="$(MACRO_LEFS_$(TOP))" MACRO_LIBS="$(IR_MACRO_LIBS)" IR_DIR=$(IR_DIR) TILE_POWER=$(IR_DIR)/tile_power.txt \
	  $(LAYOUT_RUN) flow/ir_floorplan.tcl > $(IR_DIR)/ir.log 2>&1 || (grep "^ir:\|Error" $(IR_DIR)/ir.log | tail -30; exit 1)
	@grep "^ir:" $(IR_DIR)/ir.log
	@for net in VDD VSS; do \
	  QT_QPA_PLATFORM=offscreen DESIGN=$(TOP) STAGE_IN=$(TOP_DIR)/2_pdn.def SDC=$(SDC_$(TOP)) CORNER_LIBS="$(LIBS_TYPICAL)" \
	    MACRO_LEFS="$(MACRO_LEFS_$(TOP))" MACRO_LIBS="$(IR_MACRO_LIBS)" IR_DIR=$(IR_DIR)/viewer TILE_POWER=$(IR_DIR)/tile_power.txt \
	    IR_PICTURE=$$net $(VIEWER) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/ir_floorplan.tcl > $(IR_DIR)/viewer_$$net.log 2>&1 \
	    || { grep "^ir:\|Error" $(IR_DIR)/viewer_$$net.log | tail -30; exit 1; }; \
	  grep "^ir: V.. worst\|^ir: drew" $(IR_DIR)/viewer_$$net.log; \
	done

ir-floorplan: $(IR_DIR)/ir.rpt
