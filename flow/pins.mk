# Pin files and pin checks

# Write the pin files again from a build of release 1.4.2, whose routed tile is release 1.3's and
# whose ECO top is release 1.4's. The grade keeps both sets of pins, so that its tile and top drop in.
PIN_SOURCE ?=
.PHONY: pin-files check-pins-tile check-pins-top ci-pins ci-pins-floorplan
pin-files:
	@test -n "$(PIN_SOURCE)" || { echo "pins: name the build of release 1.4.2 with PIN_SOURCE"; exit 1; }
	python3 scripts/pin_file.py $(PIN_SOURCE)/$(TILE)/final.def --out flow/pins/$(TILE).pins \
	  --label "the routed tile of release 1.3 as run F13 built it"
	python3 scripts/pin_file.py $(PIN_SOURCE)/$(TOP)_eco/final.def --out flow/pins/$(TOP).pins \
	  --label "the routed ECO top of release 1.4 as run F13 built it"

# Hold each routed level's pins to its pin file
check-pins-tile:
	python3 scripts/check_pins.py flow/pins/$(TILE).pins $(TILE_DIR)/final.def
check-pins-top:
	python3 scripts/check_pins.py flow/pins/$(TOP).pins $(TOP_DIR)/final.def

# Pin check on the tile's pins as routed, then on cases that must fail, each with exactly its own lines
PIN_CASES := tests/cases/pins_tile
define pin_bad_case
	@echo "ci: pin check of $(1), which must fail"
	@python3 scripts/check_pins.py $(2) > $(CI_OUT)/pins_case.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then cat $(CI_OUT)/pins_case.log; echo "ci: exit $$status, expected 1"; exit 1; fi
	@awk '/^pin check: [A-Z]+ +[^ ]+:/ {sub(/:$$/, "", $$4); print $$3, $$4}' $(CI_OUT)/pins_case.log > $(CI_OUT)/pins_case.found
	@echo "$(strip $(3))" | tr ' ' '\n' | paste -d' ' - - | diff - $(CI_OUT)/pins_case.found \
	  || { cat $(CI_OUT)/pins_case.log; echo "ci: the case failed on other pins"; exit 1; }
endef
ci-bad-inputs: ci-pins
ci-pins:
	@mkdir -p $(CI_OUT)
	@echo "ci: pin check of the routed tile's pins against the tile's pin file"
	python3 scripts/check_pins.py flow/pins/$(TILE).pins $(PIN_CASES)/$(TILE).def
	$(call pin_bad_case,a pin file with cfg_addr[3] one track east,$(PIN_CASES)/moved.pins $(PIN_CASES)/$(TILE).def,\
	  MOVED cfg_addr[3])
	$(call pin_bad_case,a DEF with one pin moved and one on M4 and one missing and one extra,\
	  flow/pins/$(TILE).pins $(PIN_CASES)/faults.def,MOVED out_data[7] MISSING scan_out[2] LAYER sts_busy EXTRA cfg_spare)
	@echo "ci: the bad pins failed as they should"

# Tile floorplan on a pin file without a line for scan_out[2], which must stop
ci-floorplan: ci-pins-floorplan
ci-pins-floorplan: $(TILE_DIR)/synth.v
	@mkdir -p $(CI_OUT)
	@echo "ci: tile floorplan with $(PIN_CASES)/missing.pins, which must stop"
	@if PIN_FILE=$(PIN_CASES)/missing.pins DESIGN=$(TILE) BUILD_DIR=$(TILE_DIR) NETLIST=$(TILE_DIR)/synth.v \
	    STAGE_OUT=$(CI_OUT)/pins_missing_floorplan SDC=$(SDC_$(TILE)) MACRO_LEFS= MACRO_LIBS= \
	    $(LAYOUT_RUN) flow/floorplan_tile.tcl > $(CI_OUT)/pins_missing_floorplan.log 2>&1; then \
	  tail -5 $(CI_OUT)/pins_missing_floorplan.log; echo "ci: the floorplan left a port without a pin"; exit 1; fi
	@grep "pins: .* has no line for 1 ports: scan_out\[2\]$$" $(CI_OUT)/pins_missing_floorplan.log \
	  || { tail -5 $(CI_OUT)/pins_missing_floorplan.log; echo "ci: the floorplan stopped for another reason"; exit 1; }
	@echo "ci: the floorplan stopped as it should"
