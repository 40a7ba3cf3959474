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

# Top stages from the clock tree to GDS

# Tile views: the routed ones once they exist, else the placed ones
TOP_VIEWS_DIR := $(if $(wildcard $(VIEWS_DIR)/$(TILE)_ss.lib),$(VIEWS_DIR),$(TILE_DIR))
TOP_LATE_LEFS := $(SRAM_LEF) $(TOP_VIEWS_DIR)/$(TILE).lef
TOP_LATE_LIBS_SLOW := $(SRAM_LIB) $(TOP_VIEWS_DIR)/$(TILE)_ss.lib
TOP_LATE_LIBS_FAST := $(SRAM_LIB) $(TOP_VIEWS_DIR)/$(TILE)_ff.lib
TOP_TILE_INSERTION := $(if $(filter $(VIEWS_DIR),$(TOP_VIEWS_DIR)),$(VIEWS_DIR)/$(TILE)_ss.insertion)
TOP_LATE_VIEWS := $(TOP_LATE_LEFS) $(TOP_LATE_LIBS_SLOW) $(TOP_LATE_LIBS_FAST) $(TOP_TILE_INSERTION)
TOP_LATE_COMMON := flow/open_top.tcl flow/save.tcl $(LATE_TIMING) $(LAYOUT_PARTS) flow/reports_top.tcl flow/$(TOP).tcl $(SDC_$(TOP))

# The tile's views are stamped by content, not made prerequisites, so that these stages never rebuild the tile.
# The placement stages read the placed tile views: place the top against the routed ones before these stages,
# since the clock stage stops where the placed tile pins differ from the views.
define top_late_stage
$(TOP_DIR)/$(1).hash: STAMP_TEXT = $(LIBS_SLOW) $(LIBS_FAST) $(CELL_LEFS) $(TOP_LATE_VIEWS) $$(shell cat $(TOP_LATE_VIEWS) | sha256sum)
$(TOP_DIR)/$(1).hash: flow/$(2).tcl $(TOP_LATE_COMMON) $(3) FORCE
	$$(stamp)
$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).hash
	@echo "layout: $(1) of $(TOP) with views from $(TOP_VIEWS_DIR)"
	@DESIGN=$(TOP) BUILD_DIR=$(TOP_DIR) STAGE_IN=$(3) STAGE_OUT=$(TOP_DIR)/$(1) SDC=$(SDC_$(TOP)) TILE_INSERTION=$(TOP_TILE_INSERTION) \
	  LIBS_FAST="$(LIBS_FAST)" MACRO_LEFS="$(TOP_LATE_LEFS)" MACRO_LIBS="$(TOP_LATE_LIBS_SLOW)" MACRO_LIBS_FAST="$(TOP_LATE_LIBS_FAST)" \
	  $(LAYOUT_RUN) flow/$(2).tcl > $(TOP_DIR)/$(1).log 2>&1 || (tail -30 $(TOP_DIR)/$(1).log; exit 1)
	@grep -h "^clock:\|^route:\|^fix:\|^final:\|^worst slack\|^tns\|GRT-0096\|GRT-0118" $(TOP_DIR)/$(1).log || true
$(TOP_DIR)/$(1).def: $(TOP_DIR)/$(1).odb ;
endef
$(eval $(call top_late_stage,8_cts,clock_tree_top,$(TOP_DIR)/7_place.odb))
$(eval $(call top_late_stage,9_groute,global_route_top,$(TOP_DIR)/8_cts.odb))
$(TOP_DIR)/9_groute.hash: flow/routing_rules.tcl
$(eval $(call top_late_stage,10_droute,detail_route_top,$(TOP_DIR)/9_groute.odb))
$(eval $(call top_late_stage,11_fix,fix_hold,$(TOP_DIR)/10_droute.odb))
$(eval $(call top_late_stage,final,finish_top,$(TOP_DIR)/11_fix.odb))

# Top GDS: the final DEF with the cells' layouts and the tile's GDS merged into its eight instances
# The SRAM view has no layout, so its cell stays an empty abstract.
TOP_MACRO_GDS := $(TILE_DIR)/final.gds
TOP_EMPTY_CELLS := fakeregfile_*
$(TOP_DIR)/gds.hash: STAMP_TEXT = $(CELL_LEFS) $(CELL_GDS) $(TOP_LATE_LEFS) $(TOP_EMPTY_CELLS) $(shell cat $(TOP_MACRO_GDS) $(TOP_LATE_LEFS) | sha256sum)
$(TOP_DIR)/gds.hash: flow/stream_gds_top.py $(TOP_DIR)/final.def $(LAYER_MAP) FORCE
	$(stamp)
$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.hash
	@echo "layout: GDS of $(TOP)"
	@$(KLAYOUT) -zz -rd design=$(TOP) -rd def_file=$(TOP_DIR)/final.def -rd gds=$@ -rd layer_map=$(LAYER_MAP) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(abspath $(TOP_LATE_LEFS))" -rd cell_gds="$(CELL_GDS)" -rd macro_gds="$(TOP_MACRO_GDS)" \
	  -rd empty_cells="$(TOP_EMPTY_CELLS)" -r flow/stream_gds_top.py > $(TOP_DIR)/gds.log 2>&1 \
	  || (tail -30 $(TOP_DIR)/gds.log; exit 1)
	@grep "^gds:" $(TOP_DIR)/gds.log

# Picture of the routed top
$(TOP_DIR)/routed_picture.hash: $(TOP_DIR)/final.def scripts/picture.tcl FORCE
	$(stamp)
$(TOP_DIR)/routed.png: $(TOP_DIR)/routed_picture.hash
	@echo "picture of the routed $(TOP)"
	@QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP_DIR)/final.def PICTURE=$@ PICTURE_RESOLUTION=0.12 MACRO_LEFS="$(TOP_LATE_LEFS)" \
	  $(VIEWER) -no_init -no_splash -exit scripts/picture.tcl > $(TOP_DIR)/routed_picture.log 2>&1

# Whole sign-off of the top, once the tile's own whole run exists
TOP_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_$(GRADE)
.PHONY: cts-top groute-top route-top final-top gds-top signoff-top
cts-top: $(TOP_DIR)/8_cts.odb
groute-top: $(TOP_DIR)/9_groute.odb
route-top: $(TOP_DIR)/10_droute.odb
final-top: $(TOP_DIR)/final.odb $(TOP_DIR)/routed.png
gds-top: $(TOP_DIR)/final.gds
signoff-top: $(TOP_DIR)/final.gds $(TOP_DIR)/routed.png
	@test -f $(BUILD)/signoff/$(TILE)_$(GRADE)/report.json || { echo "signoff: the tile has no whole sign-off run yet"; exit 1; }
	@if pgrep -f "signoff run" > /dev/null; then echo "signoff: another whole run is going, wait for it"; exit 1; fi
	signoff run signoff/$(TOP)_$(GRADE).toml --out $(TOP_SIGNOFF_OUT) > $(TOP_SIGNOFF_OUT).log 2>&1; tail -40 $(TOP_SIGNOFF_OUT).log

# Top views for chip integration from the routed top, one session a corner
TOP_VIEWS_OUT := $(TOP_DIR)/views
.PHONY: views-top
$(TOP_VIEWS_OUT)/views.hash: STAMP_TEXT = $(LIBS_SLOW) $(LIBS_TYPICAL) $(LIBS_FAST) $(CELL_LEFS) $(TOP_LATE_VIEWS)
$(TOP_VIEWS_OUT)/views.hash: flow/abstract.tcl $(FLOW_COMMON) $(LATE_TIMING) flow/$(TOP).tcl $(SDC_$(TOP)) $(TOP_DIR)/final.odb FORCE
	$(stamp)
$(TOP_DIR)/abstract.sdc: $(SDC_$(TOP))
	grep -v set_driving_cell $< > $@
define top_view_template
$(TOP_VIEWS_OUT)/$(TOP)_$(1).lib: $(TOP_VIEWS_OUT)/views.hash $(TOP_DIR)/abstract.sdc
	@mkdir -p $(TOP_VIEWS_OUT)
	@echo "layout: $(TOP) view at $(1)"
	@DESIGN=$(TOP) BUILD_DIR=$(TOP_DIR) STAGE_IN=$(TOP_DIR)/final.odb STAGE_OUT=$(TOP_VIEWS_OUT)/$(TOP)_$(1) SDC=$(SDC_$(TOP)) \
	  VIEW_CORNER=$(1) CORNER_LIBS="$(2)" VIEW_SDC=$(TOP_DIR)/abstract.sdc ROUTED=1 \
	  MACRO_LEFS="$(TOP_LATE_LEFS)" MACRO_LIBS="$(SRAM_LIB) $(TOP_VIEWS_DIR)/$(TILE)_$(1).lib" \
	  $(LAYOUT_RUN) flow/abstract.tcl > $(TOP_VIEWS_OUT)/$(TOP)_$(1).log 2>&1 || (tail -30 $(TOP_VIEWS_OUT)/$(TOP)_$(1).log; exit 1)
endef
$(eval $(call top_view_template,ss,$(LIBS_SLOW)))
$(eval $(call top_view_template,tt,$(LIBS_TYPICAL)))
$(eval $(call top_view_template,ff,$(LIBS_FAST)))
views-top: $(foreach corner,ss tt ff,$(TOP_VIEWS_OUT)/$(TOP)_$(corner).lib)
