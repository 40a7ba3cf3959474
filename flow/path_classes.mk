# Failing paths by class, at placement with estimated wires or at the final stage with extracted ones

CLASSES_STAGE ?= 7_place
CLASSES_OUT := $(BUILD)/classes
.PHONY: path-classes

path_classes_spef = $(if $(filter final,$(CLASSES_STAGE)),SPEF=$(BUILD)/$(1)/final.spef)
path-classes:
	@mkdir -p $(CLASSES_OUT)
	$(call run_stage,$(TILE),flow/path_classes.tcl,$(TILE_DIR)/$(CLASSES_STAGE).odb,$(CLASSES_OUT)/$(TILE)_$(CLASSES_STAGE),$(call path_classes_spef,$(TILE)))
	python3 scripts/path_classes.py --level tile --setup $(CLASSES_OUT)/$(TILE)_$(CLASSES_STAGE).setup.json \
	  --hold $(CLASSES_OUT)/$(TILE)_$(CLASSES_STAGE).hold.json | tee $(CLASSES_OUT)/$(TILE)_$(CLASSES_STAGE).txt
	@$(if $(filter final,$(CLASSES_STAGE)),LIBS_FAST="$(LIBS_FAST)" MACRO_LIBS_FAST="$(TOP_LATE_LIBS_FAST)",) DESIGN=$(TOP) \
	  BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_DIR)/synth.v STAGE_IN=$(TOP_DIR)/$(CLASSES_STAGE).odb STAGE_OUT=$(CLASSES_OUT)/$(TOP)_$(CLASSES_STAGE) \
	  SDC=$(SDC_$(TOP)) $(call path_classes_spef,$(TOP)) \
	  MACRO_LEFS="$(if $(filter final,$(CLASSES_STAGE)),$(TOP_LATE_LEFS),$(MACRO_LEFS_$(TOP)))" \
	  MACRO_LIBS="$(if $(filter final,$(CLASSES_STAGE)),$(TOP_LATE_LIBS_SLOW),$(MACRO_LIBS_$(TOP)))" \
	  $(LAYOUT_RUN) flow/path_classes.tcl > $(CLASSES_OUT)/$(TOP)_$(CLASSES_STAGE).log 2>&1 || (tail -30 $(CLASSES_OUT)/$(TOP)_$(CLASSES_STAGE).log; exit 1)
	python3 scripts/path_classes.py --level top --setup $(CLASSES_OUT)/$(TOP)_$(CLASSES_STAGE).setup.json \
	  --hold $(CLASSES_OUT)/$(TOP)_$(CLASSES_STAGE).hold.json | tee $(CLASSES_OUT)/$(TOP)_$(CLASSES_STAGE).txt
