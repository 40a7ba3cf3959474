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

# Spares of the ECO top: those in use by cluster with their nets' spans, those left by kind, and the reach of each kind
# The reach is judged by kind, since a change takes whole cells of one kind from a cluster.
SPARE_REACH_$(TOP) := 50.0
.PHONY: spares-eco
spares-eco: $(ECO_TOP_DIR)/final.odb
	@mkdir -p $(SPARES_OUT)
	@echo "spares of the $(TOP) ECO"
	@STAGE_IN=$(ECO_TOP_DIR)/final.odb SPARE_TABLE=$(SPARES_OUT)/$(TOP)_eco.spares \
	  $(LAYOUT_RUN) flow/spare_use.tcl > $(SPARES_OUT)/$(TOP)_eco_table.log 2>&1 || (tail -30 $(SPARES_OUT)/$(TOP)_eco_table.log; exit 1)
	@python3 scripts/spare_report.py $(SPARES_OUT)/$(TOP)_eco.spares --reach $(SPARE_REACH_$(TOP)) > $(SPARES_OUT)/$(TOP)_eco.log 2>&1; \
	  status=$$?; grep -v "^spare net:" $(SPARES_OUT)/$(TOP)_eco.log; exit $$status

# Report on the ECO top once it is built, else on the routed top
.PHONY: spares-start-top
spares-top: $(if $(wildcard $(ECO_TOP_DIR)/final.odb),spares-eco,spares-start-top)

# Spare report of a change that leaves one kind beyond the reach, which must fail
SPARE_CASE := tests/cases/spare_report_beyond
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
