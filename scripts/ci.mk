# Continuous integration steps

CI_OUT ?= $(BUILD)/ci
CI_PLACED_TILE ?= $(BUILD)/$(TILE)/7_place.def
CI_SYNTH_TOP ?= $(BUILD)/$(TOP)/synth.v
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff ci-bench-bad ci-eco-bench-bad ci-egress-abort-bad ci-flow ci-early ci-floorplan ci-model ci-unit check-placed-tile check-placed-top \
  ci-crossing-bounds

# Bench and design checks of both levels of the grade
ci-signoff:
	@echo "ci: signoff $(CI_SIGNOFF_CHECKS) on $(TILE)_$(GRADE)"
	signoff run signoff/$(TILE)_$(GRADE).toml --only $(CI_SIGNOFF_CHECKS) --out $(CI_OUT)/signoff/$(TILE)_$(GRADE)
	@echo "ci: signoff $(CI_SIGNOFF_CHECKS) on $(TOP)_$(GRADE)"
	signoff run signoff/$(TOP)_$(GRADE).toml --only $(CI_SIGNOFF_CHECKS) --out $(CI_OUT)/signoff/$(TOP)_$(GRADE)

# Constraint coverage, supplies and macros of a placed level
# A constraint that matches nothing shows only as a warning when the SDC is read, so the log is searched.
define check_placed_template
check-placed-$(2): $(BUILD)/$(1)/7_place.odb
	@mkdir -p $(CI_OUT)
	$$(call run_stage,$(1),flow/check_placed.tcl,$(BUILD)/$(1)/7_place.odb,$(CI_OUT)/check_$(1))
	@if grep -E "WARNING STA-[0-9]+\].* not found" $(CI_OUT)/check_$(1).log; then \
	  echo "ci: a constraint of $(1) matches nothing"; exit 1; fi
endef
$(eval $(call check_placed_template,$(TILE),tile))
$(eval $(call check_placed_template,$(TOP),top))

# Tile flow through global placement, then equivalence of its netlist
ci-flow:
	@echo "ci: tile flow through placement"
	$(MAKE) place-tile
	@echo "ci: placed tile checks"
	$(MAKE) check-placed-tile
	@echo "ci: equivalence of the placed tile netlist"
	$(MAKE) equivalence-tile

# Constraints and taps of every level
ci-early: ci-flow
	@echo "ci: early sign-off of $(TILE) on $(CI_PLACED_TILE)"
	signoff run signoff/$(TILE)_$(GRADE).toml --early $(CI_PLACED_TILE) --out $(CI_OUT)/early/$(TILE)
	@echo "ci: synthesis of $(TOP), with the tile's views of every corner"
	$(MAKE) abstract-tile synth-top
	@echo "ci: early sign-off of $(TOP) on $(CI_SYNTH_TOP)"
	signoff run signoff/$(TOP)_$(GRADE).toml --early $(CI_SYNTH_TOP) --out $(CI_OUT)/early/$(TOP)

# Floorplan and scan plan of the placed tile
# The hand-written bad inputs of both levels must fail, so a check that cannot fail is caught here.
ci-floorplan: ci-flow
	@echo "ci: floorplan check of the placed tile"
	python3 scripts/check_floorplan.py --level tile --def $(CI_PLACED_TILE) --settings flow/$(TILE).tcl
	@echo "ci: floorplan check of a bad input, which must fail"
	@mkdir -p $(CI_OUT)
	@if python3 scripts/check_floorplan.py --level tile --def tests/cases/floorplan_bad_tile.def \
	    --settings flow/$(TILE).tcl > $(CI_OUT)/floorplan_bad.log 2>&1; then \
	  cat $(CI_OUT)/floorplan_bad.log; echo "ci: the floorplan check passed a bad input"; exit 1; fi
	@grep -q "^FAIL  pins west" $(CI_OUT)/floorplan_bad.log || { cat $(CI_OUT)/floorplan_bad.log; echo "ci: the bad input failed for the wrong reason"; exit 1; }
	@echo "ci: the bad input failed as it should"
	@echo "ci: floorplan check of a top with two tile channels too wide, which must fail"
	@if python3 scripts/check_floorplan.py --level top --def tests/cases/floorplan_bad_top.def --settings flow/$(TOP).tcl \
	    --lef tests/cases/floorplan_bad_top.lef > $(CI_OUT)/floorplan_bad_top.log 2>&1; then \
	  cat $(CI_OUT)/floorplan_bad_top.log; echo "ci: the floorplan check passed a bad input"; exit 1; fi
	@grep "^FAIL  tile channels" $(CI_OUT)/floorplan_bad_top.log || { cat $(CI_OUT)/floorplan_bad_top.log; echo "ci: the bad top input failed for the wrong reason"; exit 1; }
	@if grep "^FAIL  read" $(CI_OUT)/floorplan_bad_top.log; then echo "ci: the bad top input could not be read"; exit 1; fi
	@echo "ci: the bad top input failed as it should"

# Unit benches of the lane, the tile and the top, each failing on any failed check
# The top bench runs again from a random start for each order of the power-up pins.
UNIT_BENCHES := tile_lane_tb:tests/unit/tile_lane_verilator.f tile_smoke_tb:tests/unit/tile_smoke_tb.f \
  top_smoke_tb:tests/unit/top_smoke_tb.f egress_abort_tb:tests/unit/egress_abort_tb.f
UNIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_POWER_UP_ORDERS := 0 1 2
ci-unit:
	@mkdir -p $(CI_OUT)/unit
	@for bench in $(UNIT_BENCHES); do \
	  top=$${bench%%:*}; list=$${bench#*:}; \
	  echo "ci: unit bench $$top"; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique -j $(NUM_THREADS) \
	    --top-module $$top -Mdir $(CI_OUT)/unit/$$top -o $$top $(UNIT_CELLS) -f $$list \
	    > $(CI_OUT)/unit/$$top.build.log 2>&1 || { tail -20 $(CI_OUT)/unit/$$top.build.log; exit 1; }; \
	  $(CI_OUT)/unit/$$top/$$top > $(CI_OUT)/unit/$$top.log 2>&1 || { tail -20 $(CI_OUT)/unit/$$top.log; exit 1; }; \
	  grep -q " 0 failed" $(CI_OUT)/unit/$$top.log || { tail -20 $(CI_OUT)/unit/$$top.log; exit 1; }; \
	  grep " passed, " $(CI_OUT)/unit/$$top.log | tail -1; \
	done
	@for order in $(UNIT_POWER_UP_ORDERS); do \
	  log=$(CI_OUT)/unit/top_smoke_tb.order$$order.log; \
	  echo "ci: unit bench top_smoke_tb, power-up order $$order, random start"; \
	  $(CI_OUT)/unit/top_smoke_tb/top_smoke_tb +power_up_order=$$order +verilator+rand+reset+2 \
	    +verilator+seed+$$((order + 1)) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -q " 0 failed" $$log || { tail -20 $$log; exit 1; }; \
	  grep " passed, " $$log | tail -1; \
	done

# Pause bound of the top bench against a reader that follows EGR_PAUSE one cycle late, which must fail
# The ownership run holds the same steps. The case egress_pause runs them alone, so that only this test runs.
# It took 83 s with NUM_THREADS=4, most of it in building the bench.
BAD_BENCH_DIR := $(CI_OUT)/bench_bad
BAD_BENCH_CASE := egress_pause
BAD_BENCH_PATCH := tests/cases/egress_reader_late_pause.patch
ci-bench-bad:
	@echo "ci: top bench on a copy with $(BAD_BENCH_PATCH)"
	@rm -rf $(BAD_BENCH_DIR)
	@mkdir -p $(BAD_BENCH_DIR)/tests/cases
	@cp -r rtl tb models $(BAD_BENCH_DIR)/
	@cp -r tests/cases/$(BAD_BENCH_CASE) $(BAD_BENCH_DIR)/tests/cases/
	@patch -p1 -s --no-backup-if-mismatch -d $(BAD_BENCH_DIR) < $(BAD_BENCH_PATCH)
	@sed 's#^\$$FLOW_HOME#$(FLOW_HOME)#' tb/firebrat_tb.f > $(BAD_BENCH_DIR)/bench.f

# Build the bench as sign-off does
	@echo "ci: building the bench on the late reader"
	@cd $(BAD_BENCH_DIR) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(NUM_THREADS) \
	  --top-module firebrat_tb -Mdir obj -o bench -f bench.f > build.log 2>&1 || { tail -20 build.log; exit 1; }

# Run the case alone and demand the pause bound's failure, and no other
	@echo "ci: running +test=$(BAD_BENCH_CASE), which must fail on the pause bound"
	@cd $(BAD_BENCH_DIR) && obj/bench +test=$(BAD_BENCH_CASE) +period_ns=0.909 > run.log 2>&1 || true
	@grep "EGR_PAUSE set" $(BAD_BENCH_DIR)/run.log || true
	@if grep -q "^BENCH PASS" $(BAD_BENCH_DIR)/run.log; then \
	  echo "ci: the bench passed a reader that stops one word late"; exit 1; fi
	@grep -q "^BENCH FAIL" $(BAD_BENCH_DIR)/run.log || { tail -20 $(BAD_BENCH_DIR)/run.log; echo "ci: the run gave no verdict"; exit 1; }
	@grep -q "^ERROR.*EGR_PAUSE overrun" $(BAD_BENCH_DIR)/run.log || { tail -20 $(BAD_BENCH_DIR)/run.log; echo "ci: the run failed for another reason"; exit 1; }
	@if grep "^ERROR" $(BAD_BENCH_DIR)/run.log | grep -v "EGR_PAUSE overrun"; then \
	  echo "ci: the run failed for another reason as well"; exit 1; fi
	@echo "ci: the late reader failed on the pause bound, as it should"

# Run the bench at a clk_core period for which no case exists, which must stop before its first command
	@echo "ci: running +test=$(BAD_BENCH_CASE) at 850 ps, for which no case exists"
	@cd $(BAD_BENCH_DIR) && obj/bench +test=$(BAD_BENCH_CASE) +period_ns=0.85 > no_case.log 2>&1 || true
	@grep -q "^BENCH FAIL (no case for the clock periods)" $(BAD_BENCH_DIR)/no_case.log \
	  || { tail -5 $(BAD_BENCH_DIR)/no_case.log; echo "ci: the bench ran without a case for its periods"; exit 1; }
	@grep "^ERROR" $(BAD_BENCH_DIR)/no_case.log

# Top bench on wrong versions of the egress-full change, each of which must fail a case on EGR_FULL or reg_irq
# The released change must pass every case first and the release 1.3 RTL must fail every one, so that a case
# which cannot fail, or fails for its own fault, stops the target.
ECO_BAD_DIR := $(CI_OUT)/eco_bench_bad
ECO_BAD_PATCHES ?= $(sort $(wildcard tests/cases/egress_full_*.patch))
ECO_FULL_CASES := egress_full_set egress_full_clear egress_full_enable egress_full_reset egress_full_mix
ci-eco-bench-bad:
	@echo "ci: release 1.3 sources"
	$(MAKE) base-src
	@echo "ci: top bench on the released change, the release 1.3 RTL and $(words $(ECO_BAD_PATCHES)) wrong versions"
	@rm -rf $(ECO_BAD_DIR)
	python3 scripts/eco_bench_bad.py --sources . --release-rtl $(BASE_SRC)/rtl --release-models models \
	  --bench-list tb/firebrat_tb.f --flow-home $(FLOW_HOME) --out $(ECO_BAD_DIR) --threads $(NUM_THREADS) \
	  --period-ns 0.909 --cases $(ECO_FULL_CASES) --patches $(ECO_BAD_PATCHES)

# Egress abort bench on an abort rule that ignores the word on the port in the first cycle of a core reset,
# which must fail on EGR_ABORT after cuts whose last word has no egr_last, and on nothing else
# It took 45 to 52 s with NUM_THREADS=4, about 35 s of it in building the bench.
ABORT_BAD_DIR := $(CI_OUT)/egress_abort_bad
ABORT_BAD_PATCH := tests/cases/egress_abort_late.patch
ABORT_BAD_MATCH := FAIL cut [0-9]+ after [0-9]+ words, last word with(out)? egr_last: EGR_ABORT (set|clear)$$
ci-egress-abort-bad:
	@echo "ci: egress abort bench on a copy with $(ABORT_BAD_PATCH)"
	@rm -rf $(ABORT_BAD_DIR)
	@mkdir -p $(ABORT_BAD_DIR)/tests/unit
	@cp -r rtl models $(ABORT_BAD_DIR)/
	@cp tests/unit/egress_abort_tb.sv tests/unit/egress_abort_tb.f $(ABORT_BAD_DIR)/tests/unit/
	@patch -p1 -s --no-backup-if-mismatch -d $(ABORT_BAD_DIR) < $(ABORT_BAD_PATCH)

# Build the bench as ci-unit does
	@echo "ci: building the egress abort bench on the unmended abort rule"
	@cd $(ABORT_BAD_DIR) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique -j $(NUM_THREADS) \
	  --top-module egress_abort_tb -Mdir obj -o egress_abort_tb $(UNIT_CELLS) -f tests/unit/egress_abort_tb.f \
	  > build.log 2>&1 || { tail -20 build.log; echo "ci: the egress abort bench did not build"; exit 1; }

# Run it and demand the old fault's signature, and no other failure
	@echo "ci: running the egress abort bench, which must fail on EGR_ABORT"
	@cd $(ABORT_BAD_DIR) && obj/egress_abort_tb > run.log 2>&1 || true
	@grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(ABORT_BAD_DIR)/run.log \
	  || { tail -20 $(ABORT_BAD_DIR)/run.log; echo "ci: the run gave no verdict"; exit 1; }
	@if grep -q "^[0-9]* passed, 0 failed$$" $(ABORT_BAD_DIR)/run.log; then \
	  echo "ci: the bench passed the unmended abort rule"; exit 1; fi
	@grep -E "FAIL cut .* without egr_last: EGR_ABORT clear$$" $(ABORT_BAD_DIR)/run.log \
	  || { tail -20 $(ABORT_BAD_DIR)/run.log; echo "ci: no cut inside a block read EGR_ABORT clear"; exit 1; }
	@if grep "FAIL" $(ABORT_BAD_DIR)/run.log | grep -v -E "$(ABORT_BAD_MATCH)"; then \
	  echo "ci: the run failed for another reason as well"; exit 1; fi
	@echo "ci: the unmended abort rule failed on EGR_ABORT, as it should"

# Crossing bounds of the array's constraints, then hand-written bad pairs in tests/cases
# Each bad pair must fail on exactly one line, its own, so that a check which fails for another reason stops the target.
define crossing_bad_case
	@echo "ci: crossing bounds of tests/cases/crossing_bounds_$(1), which must fail"
	@if tclsh scripts/check_crossing_bounds.tcl --func tests/cases/crossing_bounds_$(1)/$(TOP).sdc \
	    --shift tests/cases/crossing_bounds_$(1)/$(TOP)_shift.sdc > $(CI_OUT)/crossing_$(1).log 2>&1; then \
	  cat $(CI_OUT)/crossing_$(1).log; echo "ci: the crossing bound check passed a bad input"; exit 1; fi
	@grep -E '^FAIL  $(2)' $(CI_OUT)/crossing_$(1).log || { cat $(CI_OUT)/crossing_$(1).log; echo "ci: wrong reason"; exit 1; }
	@[ "$$(grep -c '^FAIL  ' $(CI_OUT)/crossing_$(1).log)" = 1 ] || { cat $(CI_OUT)/crossing_$(1).log; echo "ci: failed for another reason as well"; exit 1; }
endef
ci-crossing-bounds:
	@mkdir -p $(CI_OUT)
	@echo "ci: crossing bounds of the array's constraints"
	tclsh scripts/check_crossing_bounds.tcl --func constraints/$(TOP).sdc --shift constraints/$(TOP)_shift.sdc
	$(call crossing_bad_case,stale,shift line +16: clk_core to clk_fab +909 ps)
	$(call crossing_bad_case,missing,shift: no set_max_delay bounds clk_fab to clk_core)
	$(call crossing_bad_case,unread,read .*_shift.sdc line 13: invalid command name "set_clock_groups")
	$(call crossing_bad_case,registers,func line 26: set_false_path from clk_core to clk_fab removes the bound)
	@echo "ci: the bad constraints failed as they should"

# Reference model tests
ci-model:
	@echo "ci: model tests"
	python3 -m pytest -q model

# Analysis scripts on broken inputs, each of which must fail for its own reason
ci-bad-inputs:
	@mkdir -p $(CI_OUT)
	@echo "ci: release 1.3 sources held to a record that names reg_block.sv's release 1.4 version, which must fail"
	@if $(MAKE) --no-print-directory base-src BASE_DIR=$(CI_OUT)/base_bad BASE_RECORD=tests/cases/base_record_changed.sha256 \
	    > $(CI_OUT)/base_bad.log 2>&1; then \
	  cat $(CI_OUT)/base_bad.log; echo "ci: the release 1.3 sources passed a wrong record"; exit 1; fi
	@grep -q "^> .*rtl/top/reg_block.sv$$" $(CI_OUT)/base_bad.log && grep -q "base: the copy differs from" $(CI_OUT)/base_bad.log \
	  || { cat $(CI_OUT)/base_bad.log; echo "ci: wrong reason"; exit 1; }
	@echo "ci: cell breakdown of a layout with a cell of no known kind, which must fail"
	@if python3 scripts/cell_breakdown.py tests/cases/cell_breakdown_unknown_kind \
	    --lef tests/cases/cell_breakdown_unknown_kind/cells.lef --stages final > $(CI_OUT)/breakdown_bad.log 2>&1; then \
	  cat $(CI_OUT)/breakdown_bad.log; echo "ci: the cell breakdown passed a bad input"; exit 1; fi
	@grep -q "of no known kind" $(CI_OUT)/breakdown_bad.log || { cat $(CI_OUT)/breakdown_bad.log; echo "ci: wrong reason"; exit 1; }
	@echo "ci: cell breakdown of a layout with a spare input on no net, which must fail"
	@if python3 scripts/cell_breakdown.py tests/cases/cell_breakdown_spare_floating \
	    --lef tests/cases/cell_breakdown_spare_floating/cells.lef --stages final > $(CI_OUT)/breakdown_spare.log 2>&1; then \
	  cat $(CI_OUT)/breakdown_spare.log; echo "ci: the cell breakdown passed a bad input"; exit 1; fi
	@grep -q "spare spare_0_NAND2_1 has input B on no net" $(CI_OUT)/breakdown_spare.log \
	  || { cat $(CI_OUT)/breakdown_spare.log; echo "ci: wrong reason"; exit 1; }
	@echo "ci: repeater plan of a truncated placed layout, which must fail"
	@if python3 scripts/repeater_plan.py tests/cases/repeater_plan_truncated --lef tests/cases/repeater_plan_truncated/cells.lef \
	    --liberty $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz --rc $(PLATFORM_DIR)/setRC.tcl \
	    > $(CI_OUT)/plan_bad.log 2>&1; then \
	  cat $(CI_OUT)/plan_bad.log; echo "ci: the repeater plan passed a bad input"; exit 1; fi
	@grep -q "declares 3 nets, 2 read" $(CI_OUT)/plan_bad.log || { cat $(CI_OUT)/plan_bad.log; echo "ci: wrong reason"; exit 1; }
	@echo "ci: power split by cause with a cell list cut off inside a line, which must fail"
	@if python3 scripts/power_causes.py --base tests/cases/power_causes_bad/base --base-tile tests/cases/power_causes_bad/tile.v \
	    --base-top tests/cases/power_causes_bad/top.v --new tests/cases/power_causes_bad/new \
	    --new-tile tests/cases/power_causes_bad/tile.v --new-top tests/cases/power_causes_bad/top.v --computing u_tile_0 u_tile_1 \
	    > $(CI_OUT)/causes_bad.log 2>&1; then \
	  cat $(CI_OUT)/causes_bad.log; echo "ci: the power split passed a bad input"; exit 1; fi
	@grep -q "partial.cells.txt line 5 is not level" $(CI_OUT)/causes_bad.log || { cat $(CI_OUT)/causes_bad.log; echo "ci: wrong reason"; exit 1; }
	@echo "ci: power split by cause with a spare cell that the top netlist does not hold, which must fail"
	@if python3 scripts/power_causes.py --base tests/cases/power_causes_spare_unknown/base \
	    --base-tile tests/cases/power_causes_spare_unknown/tile.v --base-top tests/cases/power_causes_spare_unknown/top.v \
	    --new tests/cases/power_causes_spare_unknown/new --new-tile tests/cases/power_causes_spare_unknown/tile.v \
	    --new-top tests/cases/power_causes_spare_unknown/top.v --computing u_tile_0 u_tile_1 > $(CI_OUT)/causes_spare.log 2>&1; then \
	  cat $(CI_OUT)/causes_spare.log; echo "ci: the power split passed a bad input"; exit 1; fi
	@grep -q "spare cell spare_0_NOR2x1_0 of top is not in" $(CI_OUT)/causes_spare.log \
	  || { cat $(CI_OUT)/causes_spare.log; echo "ci: wrong reason"; exit 1; }
	@echo "ci: the broken inputs failed as they should"

ci: ci-signoff ci-bench-bad ci-eco-bench-bad ci-egress-abort-bad ci-bad-inputs ci-crossing-bounds ci-unit ci-flow ci-early ci-floorplan ci-model
	@echo "ci: all steps passed"
