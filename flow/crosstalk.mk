# Crosstalk estimate on the worst paths of each level

XTALK_DIR := $(BUILD)/crosstalk
XTALK_PATHS ?= 50
.PHONY: crosstalk crosstalk-tile crosstalk-top

# One session: level (tile alone, or the top flat over the tile's netlist), corners, output, step
xtalk_libs = $(1) $(if $(filter flat,$(2)),$(SRAM_LIB))
xtalk_session = LIBS_slow="$(call xtalk_libs,$(LIBS_SLOW),$(1))" LIBS_fast="$(call xtalk_libs,$(LIBS_FAST),$(1))" \
  XTALK_LEVEL=$(1) XTALK_CORNERS="$(2)" XTALK_OUT=$(XTALK_DIR)/$(3) XTALK_STEP=$(4) XTALK_PATHS=$(XTALK_PATHS) \
  XTALK_VICTIMS=$(XTALK_DIR)/$(5).victims TILE_NETLIST=$(TILE_DIR)/final.v TILE_SPEF=$(TILE_DIR)/final.spef \
  TOP_NETLIST=$(TOP_DIR)/final.v TOP_SPEF=$(TOP_DIR)/final.spef SDC=$(if $(filter tile,$(1)),$(SDC_$(TILE)),$(SDC_$(TOP))) \
  $(LAYOUT_RUN) flow/crosstalk.tcl > $(XTALK_DIR)/$(3).$(4).log 2>&1 \
  || { grep "^crosstalk\|rror" $(XTALK_DIR)/$(3).$(4).log | tail -20; exit 1; }
xtalk_report = python3 scripts/crosstalk.py report --name "$(1)" --paths $(XTALK_DIR)/$(2).paths \
  --victims $(XTALK_DIR)/$(3).victims --retimed $(XTALK_DIR)/$(2).retimed > $(XTALK_DIR)/$(2).report; \
  status=$$?; cat $(XTALK_DIR)/$(2).report; exit $$status

# Tile alone at both corners in one session, as its final stage times it
xtalk_inputs = @for file in $(1); do test -f $$file || { echo "crosstalk: no $$file, so route the level first"; exit 1; }; done
crosstalk-tile:
	$(call xtalk_inputs,$(TILE_DIR)/final.v $(TILE_DIR)/final.spef)
	@mkdir -p $(XTALK_DIR)
	@echo "crosstalk: worst paths of $(TILE)"
	@$(call xtalk_session,tile,slow fast,tile,paths,tile)
	python3 scripts/crosstalk.py victims --paths $(XTALK_DIR)/tile.paths --spef $(TILE_DIR)/final.spef --out $(XTALK_DIR)/tile
	@echo "crosstalk: re-timing $(TILE)"
	@$(call xtalk_session,tile,slow fast,tile,retime,tile)
	@$(call xtalk_report,$(TILE) alone,tile,tile)

# Top flat over the tile's netlist, one corner a session as flat timing runs it
crosstalk-top:
	$(call xtalk_inputs,$(TILE_DIR)/final.v $(TILE_DIR)/final.spef $(TOP_DIR)/final.v $(TOP_DIR)/final.spef)
	@mkdir -p $(XTALK_DIR)
	@echo "crosstalk: worst paths of $(TOP) flat at SS and FF"
	@$(call xtalk_session,flat,slow,flat_slow,paths,flat)
	@$(call xtalk_session,flat,fast,flat_fast,paths,flat)
	python3 scripts/crosstalk.py victims --paths $(XTALK_DIR)/flat_slow.paths $(XTALK_DIR)/flat_fast.paths \
	  --spef $(TOP_DIR)/final.spef --tile-spef $(TILE_DIR)/final.spef --tile-module $(TILE) --out $(XTALK_DIR)/flat
	@echo "crosstalk: re-timing $(TOP) flat at SS and FF"
	@$(call xtalk_session,flat,slow,flat_slow,retime,flat)
	@$(call xtalk_session,flat,fast,flat_fast,retime,flat)
	@$(call xtalk_report,$(TOP) flat at SS,flat_slow,flat)
	@$(call xtalk_report,$(TOP) flat at FF,flat_fast,flat)

crosstalk: crosstalk-tile crosstalk-top

# Crosstalk estimate from a SPEF cut off inside a net, from one without coupling, and a report whose bound is below
# zero, each of which must fail
# Arguments: case, the line that gives the reason
define crosstalk_case
@echo "ci: crosstalk estimate of tests/cases/crosstalk_$(1), which must fail"
@python3 scripts/crosstalk.py victims --paths tests/cases/crosstalk_$(1)/tile.paths --spef tests/cases/crosstalk_$(1)/tile.spef \
  --out $(CI_OUT)/crosstalk_$(1) > $(CI_OUT)/crosstalk_$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 2 ]; then cat $(CI_OUT)/crosstalk_$(1).log; echo "ci: exit $$status, expected 2"; exit 1; fi
@grep -qxF "$(2)" $(CI_OUT)/crosstalk_$(1).log || { cat $(CI_OUT)/crosstalk_$(1).log; echo "ci: wrong reason"; exit 1; }
endef
.PHONY: ci-crosstalk
ci-bad-inputs: ci-crosstalk
ci-crosstalk:
	@mkdir -p $(CI_OUT)
	$(call crosstalk_case,truncated,crosstalk: ERROR tests/cases/crosstalk_truncated/tile.spef: net buffered from line 50 has no *END)
	$(call crosstalk_case,uncoupled,crosstalk: ERROR tests/cases/crosstalk_uncoupled/tile.spef: no coupling capacitance between nets$(comma) so crosstalk cannot be estimated)
	@echo "ci: crosstalk report of tests/cases/crosstalk_bound, whose bound is below 0 ps, which must fail"
	@python3 scripts/crosstalk.py report --name "bound case" --paths tests/cases/crosstalk_bound/tile.paths \
	  --victims tests/cases/crosstalk_bound/tile.victims --retimed tests/cases/crosstalk_bound/tile.retimed \
	  > $(CI_OUT)/crosstalk_bound.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then cat $(CI_OUT)/crosstalk_bound.log; echo "ci: exit $$status, expected 1"; exit 1; fi
	@grep -qxF "crosstalk: FAIL bound case: setup slow bound -1.80 ps with 1 failing endpoints" $(CI_OUT)/crosstalk_bound.log \
	  || { cat $(CI_OUT)/crosstalk_bound.log; echo "ci: wrong reason"; exit 1; }
	@echo "ci: the broken crosstalk inputs failed as they should"
