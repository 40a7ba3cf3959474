# Spare cell reports

# Count, measure and price the spares of each final layout, at the typical corner of the power sign-off
SPARES_OUT := $(BUILD)/spares
.PHONY: spares-tile spares-top
spares-tile: $(TILE_DIR)/final.odb
	@mkdir -p $(SPARES_OUT)
	$(call run_stage,$(TILE),flow/spare_cells.tcl,$(TILE_DIR)/final.odb,$(SPARES_OUT)/$(TILE),CORNER_LIBS="$(LIBS_TYPICAL)")
	@grep "^spare:" $(SPARES_OUT)/$(TILE).log
spares-start-top: $(TOP_DIR)/final.odb
	@mkdir -p $(SPARES_OUT)
	@echo "spares of $(TOP)"
	@DESIGN=$(TOP) BUILD_DIR=$(TOP_DIR) STAGE_IN=$(TOP_DIR)/final.odb SDC=$(SDC_$(TOP)) CORNER_LIBS="$(LIBS_TYPICAL)" \
	  MACRO_LEFS="$(TOP_LATE_LEFS)" MACRO_LIBS="$(SRAM_LIB) $(TOP_VIEWS_DIR)/$(TILE)_tt.lib" \
	  $(LAYOUT_RUN) flow/spare_cells.tcl > $(SPARES_OUT)/$(TOP).log 2>&1 || (tail -30 $(SPARES_OUT)/$(TOP).log; exit 1)
	@grep "^spare:" $(SPARES_OUT)/$(TOP).log

SPARE_REACH_$(TOP) := 50.0

# Reach of every spare kind on a routed level, and in the top's south-west corner with the nearest
# cluster used up, as flow/spare_cells.tcl plans them: level, short name
SPARE_REACH_$(TILE) := 50.0
SPARE_CORNER_$(TOP) := u_tile_7 10.0
.PHONY: spare-reach-tile spare-reach-top
define spare_reach_template
spare-reach-$(2): $(BUILD)/$(1)/final.odb
	@mkdir -p $(SPARES_OUT)
	@echo "spare reach of $(1)"
	@STAGE_IN=$(BUILD)/$(1)/final.odb SPARE_TABLE=$(SPARES_OUT)/$(1).spares \
	  $$(LAYOUT_RUN) flow/spare_use.tcl > $(SPARES_OUT)/$(1)_table.log 2>&1 || (tail -30 $(SPARES_OUT)/$(1)_table.log; exit 1)
	@python3 scripts/spare_report.py $(SPARES_OUT)/$(1).spares --reach $(SPARE_REACH_$(1)) \
	  $(if $(SPARE_CORNER_$(1)),--corner $(SPARE_CORNER_$(1))) > $(SPARES_OUT)/$(1)_reach.log 2>&1; \
	  status=$$$$?; grep -v "^spare net:" $(SPARES_OUT)/$(1)_reach.log; exit $$$$status
endef
$(eval $(call spare_reach_template,$(TILE),tile))
$(eval $(call spare_reach_template,$(TOP),top))

.PHONY: spares-start-top
spares-top: spares-start-top

# Spare report of a change that leaves one kind beyond the reach, and of a corner that one cluster holds alone,
# each of which must fail
SPARE_CASE := tests/cases/spare_report_beyond
SPARE_CORNER_CASE := tests/cases/spare_report_corner
.PHONY: ci-spare-report
ci-bad-inputs: ci-spare-report
ci-spare-report:
	@mkdir -p $(CI_OUT)
	@echo "ci: spare report of a change that takes the only SDFH within reach, which must fail"
	@if python3 scripts/spare_report.py $(SPARE_CASE)/firebrat_eco.spares --reach 50.0 > $(CI_OUT)/spare_report.log 2>&1; then \
	  cat $(CI_OUT)/spare_report.log; echo "ci: the spare report passed a kind beyond the reach"; exit 1; fi
	@grep -q "^spare reach: SDFHx1_ASAP7_75t_R .* BEYOND 50.0 um$$" $(CI_OUT)/spare_report.log \
	  || { cat $(CI_OUT)/spare_report.log; echo "ci: the case failed for the wrong reason"; exit 1; }
	@echo "ci: the case failed as it should"
	@echo "ci: spare report of fresh clusters whose corner holds one alone, which must pass without the corner and fail with it"
	@python3 scripts/spare_report.py $(SPARE_CORNER_CASE)/firebrat.spares --reach 50.0 > $(CI_OUT)/spare_corner.log 2>&1 \
	  || { cat $(CI_OUT)/spare_corner.log; echo "ci: the fresh clusters failed without the corner"; exit 1; }
	@if python3 scripts/spare_report.py $(SPARE_CORNER_CASE)/firebrat.spares --reach 50.0 --corner u_tile_7 10.0 \
	    > $(CI_OUT)/spare_corner.log 2>&1; then \
	  cat $(CI_OUT)/spare_corner.log; echo "ci: the spare report passed a corner beyond the reach"; exit 1; fi
	@grep -q "^spare corner: NAND2x1_ASAP7_75t_R .* 66.0 um at 0.0 0.0, BEYOND 50.0 um$$" $(CI_OUT)/spare_corner.log \
	  || { cat $(CI_OUT)/spare_corner.log; echo "ci: the corner case failed for the wrong reason"; exit 1; }
	@echo "ci: the corner case failed as it should"
