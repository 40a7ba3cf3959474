# Clock root trial on the placed top

# The clock stage takes the gate move and the root move from the environment too, so both are stamped with the stage
$(TOP_DIR)/8_cts.hash: flow/clock_gate_place.tcl flow/clock_root_place.tcl
$(TOP_DIR)/8_cts.hash: STAMP_TEXT += $(CLOCK_GATES_TO_LOADS) $(CLOCK_ROOTS_AT_PORTS)

# Build the top's clock tree again with far clock gates moved to their loads, and with the clk_core root at its port,
# then compare both with the built tree
# The trial reads the placed top, the built tree and the tile's views as they stand and never makes them, so
# build/firebrat stays untouched. It fails where any is missing.
ROOT_TRIAL_DIR := $(BUILD)/clock_root_trial
ROOT_TRIAL_ENV = DESIGN=$(TOP) SDC=$(SDC_$(TOP)) LIBS_FAST="$(LIBS_FAST)" MACRO_LEFS="$(TOP_LATE_LEFS)" \
  MACRO_LIBS="$(TOP_LATE_LIBS_SLOW)" MACRO_LIBS_FAST="$(TOP_LATE_LIBS_FAST)" TILE_INSERTION=$(TOP_TILE_INSERTION)
ROOT_TRIAL_REPORT := $(ROOT_TRIAL_DIR)/report.txt
ROOT_TRIAL_gates := CLOCK_GATES_TO_LOADS=1
ROOT_TRIAL_port := CLOCK_ROOTS_AT_PORTS=clk_core
.PHONY: clock-root-trial

# Build one trial tree on a copy of the placed top: name
define root_trial
	@mkdir -p $(ROOT_TRIAL_DIR)/$(1)
	@cp $(TOP_DIR)/7_place.odb $(ROOT_TRIAL_DIR)/$(1)/7_place.odb
	@echo "root: clock tree of $(TOP) with $(ROOT_TRIAL_$(1))"
	@$(ROOT_TRIAL_ENV) BUILD_DIR=$(ROOT_TRIAL_DIR)/$(1) STAGE_IN=$(ROOT_TRIAL_DIR)/$(1)/7_place.odb \
	  STAGE_OUT=$(ROOT_TRIAL_DIR)/$(1)/8_cts $(ROOT_TRIAL_$(1)) $(LAYOUT_RUN) flow/clock_tree_top.tcl \
	  > $(ROOT_TRIAL_DIR)/$(1)/8_cts.log 2>&1 || (tail -30 $(ROOT_TRIAL_DIR)/$(1)/8_cts.log; exit 1)
	@grep "^clock: moved" $(ROOT_TRIAL_DIR)/$(1)/8_cts.log
endef

# Measure one tree from its database, and add the lines of its own stage log: name, stage folder
define root_report
	@echo "root: measure the $(1) tree in $(2)/8_cts.odb"
	@$(ROOT_TRIAL_ENV) BUILD_DIR=$(ROOT_TRIAL_DIR) STAGE_IN=$(2)/8_cts.odb TREE_NAME=$(1) \
	  $(LAYOUT_RUN) flow/clock_root_report.tcl > $(ROOT_TRIAL_DIR)/report_$(1).log 2>&1 \
	  || (tail -30 $(ROOT_TRIAL_DIR)/report_$(1).log; exit 1)
	@test $$(grep -c "^root: $(1) " $(ROOT_TRIAL_DIR)/report_$(1).log) -eq 7 \
	  || (echo "root: the $(1) tree's report lacks lines"; exit 1)
	@grep "^root: $(1) " $(ROOT_TRIAL_DIR)/report_$(1).log >> $(ROOT_TRIAL_REPORT)
	@grep -q "^clock: slow clk_core at" $(2)/8_cts.log && test $$(grep -c "^clock: worst hold slack from scan_en at" $(2)/8_cts.log) -eq 2 \
	  || (echo "root: $(2)/8_cts.log lacks the register arrival or the scan_en hold"; exit 1)
	@grep -m 1 "^clock: slow clk_core at" $(2)/8_cts.log | sed "s/^clock: /root: $(1) stage log after the tree, /" >> $(ROOT_TRIAL_REPORT)
	@grep "^clock: worst hold slack from scan_en at" $(2)/8_cts.log | sed "s/^clock: /root: $(1) stage log at its end, /" >> $(ROOT_TRIAL_REPORT)
endef
clock-root-trial:
	@for file in $(TOP_DIR)/7_place.odb $(TOP_DIR)/8_cts.odb $(TOP_DIR)/8_cts.log $(TOP_TILE_INSERTION); do \
	  test -f $$file || { echo "root: $$file is missing, build the top's clock tree first"; exit 1; }; \
	done
	@test -n "$(TOP_TILE_INSERTION)" || { echo "root: the top is placed against views other than $(VIEWS_DIR)"; exit 1; }
	@rm -rf $(ROOT_TRIAL_DIR) && mkdir -p $(ROOT_TRIAL_DIR)
	$(call root_trial,gates)
	$(call root_trial,port)
	$(call root_report,built,$(TOP_DIR))
	$(call root_report,gates,$(ROOT_TRIAL_DIR)/gates)
	$(call root_report,port,$(ROOT_TRIAL_DIR)/port)
	@cat $(ROOT_TRIAL_REPORT)
