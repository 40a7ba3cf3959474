# Firebrat-SST build

NUM_THREADS ?= 8
BUILD ?= build
TILE := firebrat_tile
TOP := firebrat
# Speed grade that main builds and signs off, its compute period in the constraints
GRADE := 1g2
# Exported, because the benches' file lists name the cell models under ${FLOW_HOME}
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

include tools/tools.mk
-include model/murphi/model.mk
include scripts/ci.mk

.DEFAULT_GOAL := place-top
.PHONY: FORCE synth-tile floorplan-tile pdn-tile scan-tile place-tile abstract-tile equivalence-tile \
        cts-tile route-tile final-tile gds-tile views-tile \
        synth-top floorplan-top pdn-top scan-top place-top equivalence-top pictures clean-tile clean-top
FORCE:

# Cell libraries, RVT first in each list
# Synthesis maps logic to LVT and flops and clock gates to RVT. Repair in layout may also use SLVT.
SYNTH_VTS := RVT LVT
LAYOUT_VTS ?= RVT LVT SLVT
corner_libs = $(foreach vt,$(2),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
export PLATFORM_DIR
SYNTH_LIBS := $(call corner_libs,SS,$(SYNTH_VTS))
export LIBS_SLOW := $(call corner_libs,SS,$(LAYOUT_VTS))
LIBS_TYPICAL := $(call corner_libs,TT,$(LAYOUT_VTS))
LIBS_FAST := $(call corner_libs,FF,$(LAYOUT_VTS))
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(LAYOUT_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)
SRAM := fakeregfile_128x64
SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM).lef
SRAM_LIB := $(LIB_DIR)/$(SRAM).lib
SRAM_MODEL := $(wildcard models/$(SRAM).v)

# Sources from the design files
# The release 1.3 top's file names a copy under build, which make base-src writes.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
RTL_$(TILE) := $(or $(call design_files,$(TILE)_1g2),$(wildcard rtl/common/*.sv rtl/tile/*.sv))
RTL_$(TOP) := $(call design_files,$(TOP)_1g2) $(SRAM_MODEL)
BLACKBOXES_$(TILE) :=
BLACKBOXES_$(TOP) := $(TILE) $(if $(SRAM_MODEL),$(SRAM))

# Constraints, or a scratch file under build until they exist
SDC_$(TILE) := $(firstword $(wildcard constraints/$(TILE).sdc) $(BUILD)/scratch/$(TILE).sdc)
SDC_$(TOP) := $(firstword $(wildcard constraints/$(TOP).sdc) $(BUILD)/scratch/$(TOP).sdc)

# Views of the levels below
TILE_DIR := $(BUILD)/$(TILE)
TOP_DIR := $(BUILD)/$(TOP)
MACRO_LEFS_$(TILE) :=
MACRO_LIBS_$(TILE) :=
MACRO_LEFS_$(TOP) := $(SRAM_LEF) $(TILE_DIR)/$(TILE).lef
MACRO_LIBS_$(TOP) := $(SRAM_LIB) $(TILE_DIR)/$(TILE)_ss.lib

# Synthesis reads the tile's timing view, so that the tile is a cell without parameters
SYNTH_LIBS_$(TILE) :=
SYNTH_LIBS_$(TOP) := $(TILE_DIR)/$(TILE)_ss.lib $(SRAM_LIB)

# Stamp a stage with the content of its inputs and settings, so that only a change redoes it
define stamp
	@mkdir -p $(@D)
	@(echo "$(STAMP_TEXT)"; sha256sum $(filter-out FORCE,$^)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed inputs: $(@F)"; fi
endef

# Run one layout stage: level, script, input, output, further settings
define run_stage
	@echo "layout: $(notdir $(4)) of $(1)"
	@$(5) DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v STAGE_IN=$(3) STAGE_OUT=$(4) \
	  SDC=$(SDC_$(1)) MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
	  $(LAYOUT_RUN) $(2) > $(4).log 2>&1 || (tail -30 $(4).log; exit 1)
	@grep -h "^placed:\|^scan:\|^floorplan:\|^clock:\|^route:\|^fix:\|^final:\|^worst slack\|^tns" $(4).log || true
endef

# Synthesis of a level
# Synthesis reads the constraints without their hold false paths, since it times setup alone. With the crossings'
# hold false paths written from the registers, it mapped the top to 5,273 cells against 4,685, with 35 ps less slack
# by its own estimate, and that top overflowed global route at the mouth of the channel between tiles 7 and 6.
define synth_template
$(BUILD)/$(1)/synth.hash: STAMP_TEXT = $(SYNTH_LIBS) $(BLACKBOXES_$(1)) $(SYNTH_EFFORT)
$(BUILD)/$(1)/synth.hash: tools/synth.tcl $(RTL_$(1)) $(SDC_$(1)) $(SYNTH_LIBS_$(1)) FORCE
	$$(stamp)
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	@echo "synthesis of $(1)"
	@printf '%s\n' $(RTL_$(1)) > $(BUILD)/$(1)/rtl.list
	@grep -v '^set_false_path -hold' $(SDC_$(1)) > $(BUILD)/$(1)/synth.sdc
	@LIBS_SLOW="$(SYNTH_LIBS)" DESIGN=$(1) OUT=$(BUILD)/$(1) RTL_LIST=$(BUILD)/$(1)/rtl.list BLACKBOXES="$(BLACKBOXES_$(1))" \
	  SDC=$(BUILD)/$(1)/synth.sdc SDC_DIR=/opt/signoff MACRO_LIBS="$(SYNTH_LIBS_$(1))" \
	  NUM_THREADS=$(NUM_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_RUN) > $(BUILD)/$(1)/synth.log 2>&1 || (tail -30 $(BUILD)/$(1)/synth.log; exit 1)
	@grep "FLOW-040" $(BUILD)/$(1)/synth.log
endef
$(eval $(call synth_template,$(TILE)))
$(eval $(call synth_template,$(TOP)))

# Layout stages of a level: level, stage, script, input
FLOW_COMMON := flow/open.tcl flow/save.tcl flow/spare_cells.tcl $(LAYOUT_PARTS)
# Timing as sign-off reads it, from the clock tree on
LATE_TIMING := flow/signoff_timing.tcl flow/extract.tcl $(TIMING_PARTS)
define stage_template
$(BUILD)/$(1)/$(2).hash: STAMP_TEXT = $(LIBS_SLOW) $(CELL_LEFS)
$(BUILD)/$(1)/$(2).hash: flow/$(3).tcl $(FLOW_COMMON) flow/$(1).tcl $(SDC_$(1)) $(4) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)) FORCE
	$$(stamp)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	$$(call run_stage,$(1),flow/$(3).tcl,$(4),$(BUILD)/$(1)/$(2))
$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb ;
endef
$(eval $(call stage_template,$(TILE),1_floorplan,floorplan_tile,$(TILE_DIR)/synth.v))
$(eval $(call stage_template,$(TILE),2_pdn,pdn_tile,$(TILE_DIR)/1_floorplan.odb))
$(eval $(call stage_template,$(TILE),3_scan,scan_swap,$(TILE_DIR)/2_pdn.odb))
$(eval $(call stage_template,$(TILE),4_gpl,global_place,$(TILE_DIR)/3_scan.odb))
$(eval $(call stage_template,$(TILE),5_stitch,scan_stitch,$(TILE_DIR)/4_gpl.odb))
$(eval $(call stage_template,$(TILE),6_repair,repair,$(TILE_DIR)/5_stitch.odb))
$(eval $(call stage_template,$(TILE),7_place,detail_place,$(TILE_DIR)/6_repair.odb))

# Each floorplan places its pins from the level's pin file
$(TILE_DIR)/1_floorplan.hash: flow/pin_file.tcl flow/pins/$(TILE).pins
$(TOP_DIR)/1_floorplan.hash: flow/pin_file.tcl flow/pins/$(TOP).pins

# Tile stages from the clock tree to the final layout, which repair hold at the fast corner too
define late_stage_template
$(BUILD)/$(1)/$(2).hash: STAMP_TEXT = $(LIBS_SLOW) $(LIBS_FAST) $(CELL_LEFS)
$(BUILD)/$(1)/$(2).hash: flow/$(3).tcl $(FLOW_COMMON) $(LATE_TIMING) flow/$(1).tcl $(SDC_$(1)) $(4) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)) FORCE
	$$(stamp)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	$$(call run_stage,$(1),flow/$(3).tcl,$(4),$(BUILD)/$(1)/$(2),HOLD_LIBS="$(LIBS_FAST)")
$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb ;
endef
$(eval $(call late_stage_template,$(TILE),8_cts,clock_tree,$(TILE_DIR)/7_place.odb))
$(eval $(call late_stage_template,$(TILE),9_groute,global_route,$(TILE_DIR)/8_cts.odb))
$(eval $(call late_stage_template,$(TILE),10_droute,detail_route,$(TILE_DIR)/9_groute.odb))
$(eval $(call late_stage_template,$(TILE),11_fix,fix_hold,$(TILE_DIR)/10_droute.odb))
$(eval $(call late_stage_template,$(TILE),final,finish,$(TILE_DIR)/11_fix.odb))

# Tile GDS: the final DEF with the cells' layouts, streamed by the platform's layer map
KLAYOUT ?= klayout
CELL_GDS := $(foreach vt,$(LAYOUT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
$(TILE_DIR)/gds.hash: STAMP_TEXT = $(CELL_LEFS) $(CELL_GDS)
$(TILE_DIR)/gds.hash: flow/stream_gds.py $(TILE_DIR)/final.def $(LAYER_MAP) FORCE
	$(stamp)
$(TILE_DIR)/final.gds: $(TILE_DIR)/gds.hash
	@echo "layout: GDS of $(TILE)"
	@$(KLAYOUT) -zz -rd design=$(TILE) -rd def_file=$(TILE_DIR)/final.def -rd gds=$@ -rd layer_map=$(LAYER_MAP) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)" -r flow/stream_gds.py > $(TILE_DIR)/gds.log 2>&1 \
	  || (tail -30 $(TILE_DIR)/gds.log; exit 1)
	@grep "^gds:" $(TILE_DIR)/gds.log

# Tile views for the top from the routed tile, one session a corner
VIEWS_DIR := $(TILE_DIR)/views
$(VIEWS_DIR)/views.hash: STAMP_TEXT = $(LIBS_SLOW) $(LIBS_TYPICAL) $(LIBS_FAST) $(CELL_LEFS)
$(VIEWS_DIR)/views.hash: flow/abstract.tcl $(FLOW_COMMON) $(LATE_TIMING) flow/$(TILE).tcl $(SDC_$(TILE)) $(TILE_DIR)/final.odb FORCE
	$(stamp)
define routed_view_template
$(VIEWS_DIR)/$(TILE)_$(1).lib: $(VIEWS_DIR)/views.hash $(TILE_DIR)/abstract.sdc
	$$(call run_stage,$(TILE),flow/abstract.tcl,$(TILE_DIR)/final.odb,$(VIEWS_DIR)/$(TILE)_$(1),VIEW_CORNER=$(1) CORNER_LIBS="$(2)" VIEW_SDC=$(TILE_DIR)/abstract.sdc ROUTED=1)
endef
$(eval $(call routed_view_template,ss,$(LIBS_SLOW)))
$(eval $(call routed_view_template,tt,$(LIBS_TYPICAL)))
$(eval $(call routed_view_template,ff,$(LIBS_FAST)))
$(VIEWS_DIR)/$(TILE).lef: $(VIEWS_DIR)/$(TILE)_ss.lib ;

# Picture of the routed tile
$(TILE_DIR)/routed_picture.hash: $(TILE_DIR)/final.def scripts/picture.tcl FORCE
	$(stamp)
$(TILE_DIR)/routed.png: $(TILE_DIR)/routed_picture.hash
	@echo "picture of the routed $(TILE)"
	@QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TILE_DIR)/final.def PICTURE=$@ PICTURE_RESOLUTION=0.05 MACRO_LEFS="" \
	  $(VIEWER) -no_init -no_splash -exit scripts/picture.tcl > $(TILE_DIR)/routed_picture.log 2>&1

$(eval $(call stage_template,$(TOP),1_floorplan,floorplan_top,$(TOP_DIR)/synth.v))
$(eval $(call stage_template,$(TOP),2_pdn,pdn_top,$(TOP_DIR)/1_floorplan.odb))
$(eval $(call stage_template,$(TOP),3_scan,scan_swap,$(TOP_DIR)/2_pdn.odb))
$(eval $(call stage_template,$(TOP),4_gpl,global_place,$(TOP_DIR)/3_scan.odb))
$(eval $(call stage_template,$(TOP),5_stitch,scan_stitch,$(TOP_DIR)/4_gpl.odb))
$(eval $(call stage_template,$(TOP),6_repair,repair,$(TOP_DIR)/5_stitch.odb))
$(eval $(call stage_template,$(TOP),7_place,detail_place,$(TOP_DIR)/6_repair.odb))

# Tile abstract: one LEF, and one timing view a corner, each in a session of its own
ABSTRACT_INPUTS := flow/abstract.tcl $(FLOW_COMMON) flow/$(TILE).tcl $(SDC_$(TILE)) $(TILE_DIR)/7_place.odb
$(TILE_DIR)/abstract.hash: STAMP_TEXT = $(LIBS_SLOW) $(LIBS_TYPICAL) $(LIBS_FAST) $(CELL_LEFS)
$(TILE_DIR)/abstract.hash: $(ABSTRACT_INPUTS) FORCE
	$(stamp)
# The views come from constraints without set_driving_cell, whose cell would count in every arc.
$(TILE_DIR)/abstract.sdc: $(SDC_$(TILE))
	grep -v set_driving_cell $< > $@
define view_template
$(TILE_DIR)/$(TILE)_$(1).lib: $(TILE_DIR)/abstract.hash $(TILE_DIR)/abstract.sdc
	$$(call run_stage,$(TILE),flow/abstract.tcl,$(TILE_DIR)/7_place.odb,$(TILE_DIR)/$(TILE)_$(1),VIEW_CORNER=$(1) CORNER_LIBS="$(2)" VIEW_SDC=$(TILE_DIR)/abstract.sdc)
endef
$(eval $(call view_template,ss,$(LIBS_SLOW)))
$(eval $(call view_template,tt,$(LIBS_TYPICAL)))
$(eval $(call view_template,ff,$(LIBS_FAST)))
$(TILE_DIR)/$(TILE).lef: $(TILE_DIR)/$(TILE)_ss.lib ;

# Pictures of placed layouts
define picture_template
$(BUILD)/$(1)/picture.hash: $(BUILD)/$(1)/7_place.def scripts/picture.tcl FORCE
	$$(stamp)
$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/picture.hash
	@echo "picture of $(1)"
	@QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/$(1)/7_place.def PICTURE=$$@ PICTURE_RESOLUTION=$(2) MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	  $(VIEWER) -no_init -no_splash -exit scripts/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1
endef
$(eval $(call picture_template,$(TILE),0.05))
$(eval $(call picture_template,$(TOP),0.12))

# Equivalence of the placed netlist against the RTL: level, clocks, removed ports, resets, reset cycles, bits driven low
$(eval $(call EQUIVALENCE_RULES,$(TILE),clk_core,scan_out,rst_n=0,4,))
$(eval $(call EQUIVALENCE_RULES,$(TOP),clk_core clk_fab,,rst_core_n=0 rst_fab_n=0,32,scan_out[16] scan_out[17]))

# Stage targets
synth-tile: $(TILE_DIR)/synth.v
floorplan-tile: $(TILE_DIR)/1_floorplan.odb
pdn-tile: $(TILE_DIR)/2_pdn.odb
scan-tile: $(TILE_DIR)/5_stitch.odb
place-tile: $(TILE_DIR)/7_place.odb
cts-tile: $(TILE_DIR)/8_cts.odb
route-tile: $(TILE_DIR)/10_droute.odb
final-tile: $(TILE_DIR)/final.odb $(TILE_DIR)/routed.png
gds-tile: $(TILE_DIR)/final.gds
views-tile: $(VIEWS_DIR)/$(TILE).lef $(VIEWS_DIR)/$(TILE)_ss.lib $(VIEWS_DIR)/$(TILE)_tt.lib $(VIEWS_DIR)/$(TILE)_ff.lib
abstract-tile: $(TILE_DIR)/$(TILE).lef $(TILE_DIR)/$(TILE)_ss.lib $(TILE_DIR)/$(TILE)_tt.lib $(TILE_DIR)/$(TILE)_ff.lib
synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/1_floorplan.odb
pdn-top: $(TOP_DIR)/2_pdn.odb
scan-top: $(TOP_DIR)/5_stitch.odb
place-top: $(TOP_DIR)/7_place.odb
pictures: $(TILE_DIR)/placed.png $(TOP_DIR)/placed.png
equivalence-tile: $(TILE_DIR)/equivalence.pass
equivalence-top: $(TOP_DIR)/equivalence.pass

clean-tile:
	rm -rf $(TILE_DIR)
clean-top:
	rm -rf $(TOP_DIR)

# Environment for a layout session by hand: eval $(make -s env-LEVEL)
env-%:
	@echo export DESIGN=$* BUILD_DIR=$(BUILD)/$* NETLIST=$(BUILD)/$*/synth.v SDC=$(SDC_$*) \
	  MACRO_LEFS=\"$(MACRO_LEFS_$*)\" MACRO_LIBS=\"$(MACRO_LIBS_$*)\" PLATFORM_DIR=$(PLATFORM_DIR) \
	  TECH_LEF=$(TECH_LEF) CELL_LEFS=\"$(CELL_LEFS)\" LIBS_SLOW=\"$(LIBS_SLOW)\"
include flow/top.mk
include flow/clock_root.mk
include flow/pictures.mk
include flow/flat.mk
include flow/signoff.mk
include flow/power.mk
include flow/crosstalk.mk
include flow/port_budgets.mk
include flow/pins.mk
include flow/handoff.mk
include flow/base_source.mk
include flow/spares.mk
include flow/reports.mk
include flow/path_classes.mk

# Rate of tile 7's output with even blocks at 833 ps, inside and across ingress halves: the top bench with
# scripts/ring_window_probe.sv bound into it, on the forward case's ring_rate_evenL windows and on a case
# of twelve frames per length
.PHONY: ring-window-probe
ring-window-probe:
	python3 scripts/ring_window_probe.py --out $(BUILD)/ring_window_probe --threads $(NUM_THREADS)
