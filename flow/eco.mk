# Functional ECO on the routed top

include tools/eco.mk
ECO_TOP_DIR := $(BUILD)/$(TOP)_eco
RTL_ECO := $(patsubst build/%,$(BUILD)/%,$(call design_files,$(TOP)_eco)) $(SRAM_MODEL)
.PHONY: eco-synth eco-rewire eco-route eco-layout eco-paths eco-gds eco-picture

# Synthesis of the changed top, with the start's script, libraries, tile view and settings
$(ECO_TOP_DIR)/synth.hash: STAMP_TEXT = $(SYNTH_LIBS) $(BLACKBOXES_$(TOP)) $(SYNTH_EFFORT)
$(ECO_TOP_DIR)/synth.hash: tools/synth.tcl $(RTL_ECO) $(SDC_$(TOP)) $(SYNTH_LIBS_$(TOP)) FORCE
	$(stamp)
$(ECO_TOP_DIR)/synth.v: $(ECO_TOP_DIR)/synth.hash
	@echo "synthesis of the changed $(TOP)"
	@printf '%s\n' $(RTL_ECO) > $(ECO_TOP_DIR)/rtl.list
	@LIBS_SLOW="$(SYNTH_LIBS)" DESIGN=$(TOP) OUT=$(ECO_TOP_DIR) RTL_LIST=$(ECO_TOP_DIR)/rtl.list BLACKBOXES="$(BLACKBOXES_$(TOP))" \
	  SDC=$(SDC_$(TOP)) SDC_DIR=/opt/signoff MACRO_LIBS="$(SYNTH_LIBS_$(TOP))" \
	  NUM_THREADS=$(NUM_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_RUN) > $(ECO_TOP_DIR)/synth.log 2>&1 || (tail -30 $(ECO_TOP_DIR)/synth.log; exit 1)
	@grep "$(ECO_SYNTH_SUMMARY)" $(ECO_TOP_DIR)/synth.log

# Metal-only stages on the routed top: rewire the spare cells, then route the changed nets alone
ECO_NETLIST_PATCH := eco/spares.txt
ECO_ROUTE_ENV = DESIGN=$(TOP) BUILD_DIR=$(ECO_TOP_DIR) SDC=$(SDC_$(TOP)) LIBS_FAST="$(LIBS_FAST)" MACRO_LEFS="$(TOP_LATE_LEFS)" \
  MACRO_LIBS="$(TOP_LATE_LIBS_SLOW)" MACRO_LIBS_FAST="$(TOP_LATE_LIBS_FAST)"
$(ECO_TOP_DIR)/1_rewire.hash: STAMP_TEXT = $(LIBS_SLOW) $(LIBS_FAST) $(CELL_LEFS) $(TOP_LATE_VIEWS) $(shell cat $(TOP_LATE_VIEWS) | sha256sum)
$(ECO_TOP_DIR)/1_rewire.hash: flow/eco_rewire.tcl $(TOP_LATE_COMMON) $(TOP_DIR)/final.odb $(ECO_NETLIST_PATCH) FORCE
	$(stamp)
$(ECO_TOP_DIR)/1_rewire.odb: $(ECO_TOP_DIR)/1_rewire.hash
	@echo "eco: rewire the spares of $(TOP)"
	@$(ECO_ROUTE_ENV) STAGE_IN=$(TOP_DIR)/final.odb STAGE_OUT=$(ECO_TOP_DIR)/1_rewire ECO_NETLIST_PATCH=$(ECO_NETLIST_PATCH) \
	  $(LAYOUT_RUN) flow/eco_rewire.tcl > $(ECO_TOP_DIR)/1_rewire.log 2>&1 || (tail -30 $(ECO_TOP_DIR)/1_rewire.log; exit 1)
	@grep -h "^eco:" $(ECO_TOP_DIR)/1_rewire.log | grep -v "new net\|moved"
$(ECO_TOP_DIR)/1_rewire.def $(ECO_TOP_DIR)/1_rewire.nets: $(ECO_TOP_DIR)/1_rewire.odb ;

# Route the changed nets with every other net held as fixed wiring, then put their wires into the rewired layout
$(ECO_TOP_DIR)/2_route.hash: STAMP_TEXT = $(CELL_LEFS) $(TOP_LATE_LEFS) $(shell cat $(TOP_LATE_LEFS) | sha256sum)
$(ECO_TOP_DIR)/2_route.hash: flow/eco_metal_route.tcl flow/eco_load.tcl scripts/eco_splice.py flow/$(TOP).tcl $(LAYOUT_PARTS) \
  $(ECO_TOP_DIR)/1_rewire.def $(ECO_TOP_DIR)/1_rewire.nets FORCE
	$(stamp)
$(ECO_TOP_DIR)/2_route.odb: $(ECO_TOP_DIR)/2_route.hash
	@echo "eco: route the changed nets of $(TOP)"
	@$(ECO_ROUTE_ENV) STAGE_IN=$(ECO_TOP_DIR)/1_rewire.def ECO_NETS=$(ECO_TOP_DIR)/1_rewire.nets STAGE_OUT=$(ECO_TOP_DIR)/2_route_alone \
	  $(LAYOUT_RUN) flow/eco_metal_route.tcl > $(ECO_TOP_DIR)/2_route_alone.log 2>&1 \
	  || (tail -30 $(ECO_TOP_DIR)/2_route_alone.log; exit 1)
	@grep -h "^eco:" $(ECO_TOP_DIR)/2_route_alone.log
	@python3 scripts/eco_splice.py --layout $(ECO_TOP_DIR)/1_rewire.def --routed $(ECO_TOP_DIR)/2_route_alone.def \
	  --nets $(ECO_TOP_DIR)/1_rewire.nets --start $(TOP_DIR)/final.def --out $(ECO_TOP_DIR)/2_route_spliced.def \
	  > $(ECO_TOP_DIR)/2_route_splice.log 2>&1 || (tail -30 $(ECO_TOP_DIR)/2_route_splice.log; exit 1)
	@grep -h "^splice:" $(ECO_TOP_DIR)/2_route_splice.log
	@$(ECO_ROUTE_ENV) STAGE_IN=$(ECO_TOP_DIR)/2_route_spliced.def STAGE_OUT=$(ECO_TOP_DIR)/2_route \
	  $(LAYOUT_RUN) flow/eco_load.tcl > $(ECO_TOP_DIR)/2_route.log 2>&1 || (tail -30 $(ECO_TOP_DIR)/2_route.log; exit 1)
$(ECO_TOP_DIR)/2_route.def: $(ECO_TOP_DIR)/2_route.odb ;

# Final checks, netlist, parasitics and timing reports by the top's finish script
$(ECO_TOP_DIR)/final.hash: STAMP_TEXT = $(LIBS_SLOW) $(LIBS_FAST) $(CELL_LEFS) $(TOP_LATE_VIEWS) $(shell cat $(TOP_LATE_VIEWS) | sha256sum)
$(ECO_TOP_DIR)/final.hash: flow/finish_top.tcl $(TOP_LATE_COMMON) $(ECO_TOP_DIR)/2_route.odb FORCE
	$(stamp)
$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/final.hash
	@echo "eco: final of $(TOP)"
	@DESIGN=$(TOP) BUILD_DIR=$(ECO_TOP_DIR) STAGE_IN=$(ECO_TOP_DIR)/2_route.odb STAGE_OUT=$(ECO_TOP_DIR)/final SDC=$(SDC_$(TOP)) \
	  LIBS_FAST="$(LIBS_FAST)" MACRO_LEFS="$(TOP_LATE_LEFS)" MACRO_LIBS="$(TOP_LATE_LIBS_SLOW)" MACRO_LIBS_FAST="$(TOP_LATE_LIBS_FAST)" \
	  $(LAYOUT_RUN) flow/finish_top.tcl > $(ECO_TOP_DIR)/final.log 2>&1 || (tail -30 $(ECO_TOP_DIR)/final.log; exit 1)
	@grep -h "^final:\|^worst slack\|^tns" $(ECO_TOP_DIR)/final.log || true
$(ECO_TOP_DIR)/final.def: $(ECO_TOP_DIR)/final.odb ;

# Setup and hold into each flop input of the change, and the new flops' clock arrivals
$(ECO_TOP_DIR)/paths.rpt: $(ECO_TOP_DIR)/final.odb flow/eco_paths.tcl $(ECO_NETLIST_PATCH)
	@echo "eco: paths of the change"
	@$(ECO_ROUTE_ENV) STAGE_IN=$(ECO_TOP_DIR)/final.odb ECO_SPEF=$(ECO_TOP_DIR)/final.spef ECO_NETLIST_PATCH=$(ECO_NETLIST_PATCH) \
	  $(LAYOUT_RUN) flow/eco_paths.tcl > $(ECO_TOP_DIR)/paths.log 2>&1 || (tail -30 $(ECO_TOP_DIR)/paths.log; exit 1)
	@grep "^eco path:\|^eco clock:" $(ECO_TOP_DIR)/paths.log > $@
	@cat $@

# GDS with the routed tile merged, as the top's
$(ECO_TOP_DIR)/gds.hash: STAMP_TEXT = $(CELL_LEFS) $(CELL_GDS) $(TOP_LATE_LEFS) $(TOP_EMPTY_CELLS) $(shell cat $(TOP_MACRO_GDS) $(TOP_LATE_LEFS) | sha256sum)
$(ECO_TOP_DIR)/gds.hash: flow/stream_gds_top.py $(ECO_TOP_DIR)/final.def $(LAYER_MAP) FORCE
	$(stamp)
$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/gds.hash
	@echo "eco: GDS of $(TOP)"
	@$(KLAYOUT) -zz -rd design=$(TOP) -rd def_file=$(ECO_TOP_DIR)/final.def -rd gds=$@ -rd layer_map=$(LAYER_MAP) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(abspath $(TOP_LATE_LEFS))" -rd cell_gds="$(CELL_GDS)" -rd macro_gds="$(TOP_MACRO_GDS)" \
	  -rd empty_cells="$(TOP_EMPTY_CELLS)" -r flow/stream_gds_top.py > $(ECO_TOP_DIR)/gds.log 2>&1 \
	  || (tail -30 $(ECO_TOP_DIR)/gds.log; exit 1)
	@grep "^gds:" $(ECO_TOP_DIR)/gds.log

# Pictures of the placed and the routed ECO
define eco_picture
$(ECO_TOP_DIR)/$(1)_picture.hash: $(ECO_TOP_DIR)/$(2).def scripts/picture.tcl FORCE
	$$(stamp)
$(ECO_TOP_DIR)/$(1).png: $(ECO_TOP_DIR)/$(1)_picture.hash
	@echo "eco: picture of the $(1) $(TOP)"
	@QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_TOP_DIR)/$(2).def PICTURE=$$@ PICTURE_RESOLUTION=0.12 MACRO_LEFS="$(TOP_LATE_LEFS)" \
	  $(VIEWER) -no_init -no_splash -exit scripts/picture.tcl > $(ECO_TOP_DIR)/$(1)_picture.log 2>&1
endef
$(eval $(call eco_picture,routed,final))

# Stage targets
eco-synth: $(ECO_TOP_DIR)/synth.v
eco-rewire: $(ECO_TOP_DIR)/1_rewire.odb
eco-route: $(ECO_TOP_DIR)/2_route.odb
eco-layout: $(ECO_TOP_DIR)/final.def
eco-paths: $(ECO_TOP_DIR)/paths.rpt
eco-gds: $(ECO_TOP_DIR)/final.gds
eco-picture: $(ECO_TOP_DIR)/routed.png
