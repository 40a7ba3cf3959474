# Functional ECO on the routed top

include tools/eco.mk
ECO_TOP_DIR := $(BUILD)/$(TOP)_eco
RTL_ECO := $(patsubst build/%,$(BUILD)/%,$(call design_files,$(TOP)_eco)) $(SRAM_MODEL)
.PHONY: eco-synth eco-patch eco-place eco-clock eco-scan eco-route eco-layout eco-gds eco-picture

# Synthesis of the patched top, with the start's script, libraries, tile view and settings
# The patched sources are listed by the design file under build, so make writes them first, in BUILD.
$(filter $(ECO_SRC)/%,$(RTL_ECO)): $(ECO_SRC)/ready ;
$(ECO_TOP_DIR)/synth.hash: STAMP_TEXT = $(SYNTH_LIBS) $(BLACKBOXES_$(TOP)) $(SYNTH_EFFORT)
$(ECO_TOP_DIR)/synth.hash: tools/synth.tcl $(ECO_SRC)/ready $(RTL_ECO) $(SDC_$(TOP)) $(SYNTH_LIBS_$(TOP)) FORCE
	$(stamp)
$(ECO_TOP_DIR)/synth.v: $(ECO_TOP_DIR)/synth.hash
	@echo "synthesis of the patched $(TOP)"
	@printf '%s\n' $(RTL_ECO) > $(ECO_TOP_DIR)/rtl.list
	@LIBS_SLOW="$(SYNTH_LIBS)" DESIGN=$(TOP) OUT=$(ECO_TOP_DIR) RTL_LIST=$(ECO_TOP_DIR)/rtl.list BLACKBOXES="$(BLACKBOXES_$(TOP))" \
	  SDC=$(SDC_$(TOP)) SDC_DIR=/opt/signoff MACRO_LIBS="$(SYNTH_LIBS_$(TOP))" \
	  NUM_THREADS=$(NUM_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_RUN) > $(ECO_TOP_DIR)/synth.log 2>&1 || (tail -30 $(ECO_TOP_DIR)/synth.log; exit 1)
	@grep "$(ECO_SYNTH_SUMMARY)" $(ECO_TOP_DIR)/synth.log

# Netlist patch from the routed netlist and the patched synthesis
# The start's own synthesis tells the cones that the patch changed from those that the layout restructured,
# within the modules of the files that the patches change.
ECO_PATCH_DIR := $(ECO_TOP_DIR)/patch
ECO_PATCHED_RTL := $(addprefix $(ECO_SRC)/,$(sort $(shell sed -n 's|^+++ [^/]*/\([^\t ]*\).*|\1|p' $(ECO_PATCHES) /dev/null)))
$(ECO_PATCH_DIR)/patch.hash: STAMP_TEXT = $(LIBS_SLOW) $(TOP_LATE_LIBS_SLOW) $(ECO_INFERRED_GATES)
$(ECO_PATCH_DIR)/patch.hash: scripts/eco_patch.py scripts/gated_share.py flow/$(TOP).tcl $(TOP_DIR)/final.v $(TOP_DIR)/synth.v \
  $(ECO_TOP_DIR)/synth.v FORCE
	$(stamp)
$(ECO_PATCH_DIR)/patch.txt: $(ECO_PATCH_DIR)/patch.hash
	@echo "eco: netlist patch"
	@python3 scripts/eco_patch.py --old $(TOP_DIR)/final.v --new $(ECO_TOP_DIR)/synth.v --old-synth $(TOP_DIR)/synth.v \
	  --rtl-list $(ECO_TOP_DIR)/rtl.list --patched-rtl $(ECO_PATCHED_RTL) \
	  --libs $(LIBS_SLOW) $(TOP_LATE_LIBS_SLOW) --settings flow/$(TOP).tcl --inferred-gates '$(ECO_INFERRED_GATES)' \
	  --out $(ECO_PATCH_DIR) \
	  > $(ECO_PATCH_DIR)/patch.log 2>&1 || (tail -30 $(ECO_PATCH_DIR)/patch.log; exit 1)
	@grep "^patch:" $(ECO_PATCH_DIR)/patch.log

# ECO stages on the start's tile views: stage, script, input, further inputs
define eco_stage
$(ECO_TOP_DIR)/$(1).hash: STAMP_TEXT = $(LIBS_SLOW) $(LIBS_FAST) $(CELL_LEFS) $(TOP_LATE_VIEWS) $$(shell cat $(TOP_LATE_VIEWS) | sha256sum)
$(ECO_TOP_DIR)/$(1).hash: flow/$(2).tcl flow/eco_common.tcl $(TOP_LATE_COMMON) $(3) $(4) FORCE
	$$(stamp)
$(ECO_TOP_DIR)/$(1).odb: $(ECO_TOP_DIR)/$(1).hash
	@echo "eco: $(1) of $(TOP)"
	@DESIGN=$(TOP) BUILD_DIR=$(ECO_TOP_DIR) STAGE_IN=$(3) STAGE_OUT=$(ECO_TOP_DIR)/$(1) SDC=$(SDC_$(TOP)) \
	  LIBS_FAST="$(LIBS_FAST)" MACRO_LEFS="$(TOP_LATE_LEFS)" MACRO_LIBS="$(TOP_LATE_LIBS_SLOW)" MACRO_LIBS_FAST="$(TOP_LATE_LIBS_FAST)" \
	  ECO_PATCH_DIR=$(ECO_PATCH_DIR) BASE_ODB=$(TOP_DIR)/final.odb \
	  $(LAYOUT_RUN) flow/$(2).tcl > $(ECO_TOP_DIR)/$(1).log 2>&1 || (tail -30 $(ECO_TOP_DIR)/$(1).log; exit 1)
	@grep -h "^eco:\|^worst slack\|^tns\|$(ECO_STAGE_SUMMARY)" $(ECO_TOP_DIR)/$(1).log || true
$(ECO_TOP_DIR)/$(1).def: $(ECO_TOP_DIR)/$(1).odb ;
endef
$(eval $(call eco_stage,1_patch,eco_patch,$(TOP_DIR)/final.odb,$(ECO_PATCH_DIR)/patch.txt))
$(eval $(call eco_stage,2_place,eco_place,$(ECO_TOP_DIR)/1_patch.odb))
$(eval $(call eco_stage,3_clock,eco_clock,$(ECO_TOP_DIR)/2_place.odb,$(ECO_PATCH_DIR)/clocks.txt))
$(eval $(call eco_stage,4_scan,eco_scan,$(ECO_TOP_DIR)/3_clock.odb))
$(eval $(call eco_stage,5_route,eco_route,$(ECO_TOP_DIR)/4_scan.odb))
$(eval $(call eco_stage,6_fill,eco_fill,$(ECO_TOP_DIR)/5_route.odb))
$(ECO_PATCH_DIR)/clocks.txt: $(ECO_PATCH_DIR)/patch.txt ;

# Scan shift through every chain of the stitched ECO netlist
# The check names its files by the first netlist, so the copies get names of their own.
$(ECO_TOP_DIR)/scan_shift.pass: $(ECO_TOP_DIR)/4_scan.odb $(TILE_DIR)/final.v tools/scan_shift.sh scripts/scan_chains.py
	@echo "eco: scan shift"
	@rm -f $@
	@mkdir -p $(ECO_TOP_DIR)/scan
	@cp $(ECO_TOP_DIR)/4_scan.v $(ECO_TOP_DIR)/scan/$(TOP)_eco_scan.v
	@cp $(TILE_DIR)/final.v $(ECO_TOP_DIR)/scan/$(TILE)_final.v
	@tools/scan_shift.sh $(ECO_TOP_DIR)/scan/$(TOP)_eco_scan.v $(ECO_TOP_DIR)/scan/$(TILE)_final.v \
	  > $(ECO_TOP_DIR)/scan_shift.log 2>&1 || (tail -30 $(ECO_TOP_DIR)/scan_shift.log; exit 1)
	@tail -2 $(ECO_TOP_DIR)/scan_shift.log
	@touch $@

# Clock-gated flop share of the clock stage
$(ECO_TOP_DIR)/gated_share.pass: $(ECO_TOP_DIR)/3_clock.odb $(TILE_DIR)/final.v scripts/gated_share.py
	@echo "eco: gated flops"
	@rm -f $@
	@python3 scripts/gated_share.py $(ECO_TOP_DIR)/3_clock.v $(TILE_DIR)/final.v $(CHECK_LIBS) --top $(TOP) \
	  > $(ECO_TOP_DIR)/gated_share.log 2>&1 || (tail -30 $(ECO_TOP_DIR)/gated_share.log; exit 1)
	@tail -2 $(ECO_TOP_DIR)/gated_share.log
	@touch $@

# Final checks, netlist, parasitics and timing reports by the top's finish script
$(ECO_TOP_DIR)/final.hash: STAMP_TEXT = $(LIBS_SLOW) $(LIBS_FAST) $(CELL_LEFS) $(TOP_LATE_VIEWS) $(shell cat $(TOP_LATE_VIEWS) | sha256sum)
$(ECO_TOP_DIR)/final.hash: flow/finish_top.tcl $(TOP_LATE_COMMON) $(ECO_TOP_DIR)/6_fill.odb FORCE
	$(stamp)
$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/final.hash $(ECO_TOP_DIR)/scan_shift.pass $(ECO_TOP_DIR)/gated_share.pass
	@echo "eco: final of $(TOP)"
	@DESIGN=$(TOP) BUILD_DIR=$(ECO_TOP_DIR) STAGE_IN=$(ECO_TOP_DIR)/6_fill.odb STAGE_OUT=$(ECO_TOP_DIR)/final SDC=$(SDC_$(TOP)) \
	  LIBS_FAST="$(LIBS_FAST)" MACRO_LEFS="$(TOP_LATE_LEFS)" MACRO_LIBS="$(TOP_LATE_LIBS_SLOW)" MACRO_LIBS_FAST="$(TOP_LATE_LIBS_FAST)" \
	  $(LAYOUT_RUN) flow/finish_top.tcl > $(ECO_TOP_DIR)/final.log 2>&1 || (tail -30 $(ECO_TOP_DIR)/final.log; exit 1)
	@grep -h "^final:\|^worst slack\|^tns" $(ECO_TOP_DIR)/final.log || true
$(ECO_TOP_DIR)/final.def: $(ECO_TOP_DIR)/final.odb ;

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
$(eval $(call eco_picture,placed,2_place))
$(eval $(call eco_picture,routed,final))

# Stage targets
eco-synth: $(ECO_TOP_DIR)/synth.v
eco-patch: $(ECO_TOP_DIR)/1_patch.odb
eco-place: $(ECO_TOP_DIR)/2_place.odb
eco-clock: $(ECO_TOP_DIR)/gated_share.pass
eco-scan: $(ECO_TOP_DIR)/scan_shift.pass
eco-route: $(ECO_TOP_DIR)/5_route.odb
eco-layout: $(ECO_TOP_DIR)/final.def
eco-gds: $(ECO_TOP_DIR)/final.gds
eco-picture: $(ECO_TOP_DIR)/placed.png $(ECO_TOP_DIR)/routed.png
