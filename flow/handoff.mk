# Hand-off views for chip integration

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CHECK_DIR := $(BUILD)/handoff_check
HANDOFF_CORNERS := ss tt ff
HANDOFF_SESSIONS ?= 2
PYTHON_EXE ?= python3
STA ?= sta
.PHONY: handoff handoff-collect handoff-check handoff-check-cases

# Sources of each level's views: the routed tile and the routed top
HANDOFF_GDS_$(TILE) := $(TILE_DIR)/final.gds
HANDOFF_GDS_$(TOP) := $(TOP_DIR)/final.gds
HANDOFF_VIEWS_$(TILE) := $(VIEWS_DIR)
HANDOFF_VIEWS_$(TOP) := $(TOP_VIEWS_OUT)
HANDOFF_LAYOUT_$(TILE) := $(TILE_DIR)
HANDOFF_LAYOUT_$(TOP) := $(TOP_DIR)
HANDOFF_GDS_MAKER_$(TILE) := final DEF streamed with the kit's cell layouts by flow/stream_gds.py (make gds-tile)
HANDOFF_GDS_MAKER_$(TOP) := final DEF streamed with the kit's cell layouts and $(TILE).gds merged into its eight instances by flow/stream_gds_top.py (make gds-top), SRAM cells empty
HANDOFF_VIEWS_MAKER_$(TILE) := make views-tile
HANDOFF_VIEWS_MAKER_$(TOP) := make views-top
HANDOFF_FINISH_$(TILE) := flow/finish.tcl
HANDOFF_FINISH_$(TOP) := flow/finish_top.tcl
HANDOFF_FLOORPLAN_DEF := $(TOP_DIR)/final.def

# Views that the constraints' session reads below each level
HANDOFF_SDC_DIR := $(BUILD)/handoff_sdc
# CORNER stands for each corner in turn
HANDOFF_SDC_MACROS_$(TOP) = $(HANDOFF_DIR)/$(TILE)/$(TILE)_CORNER.lib $(SRAM_LIB)
HANDOFF_SDC_MACRO_NOTE_$(TOP) := , $(TILE)_CORNER.lib and the kit's SRAM view
# The constraints' session keeps a database of the cells' and blocks' layouts, so that the sign-off helper finds
# the blocks and leaves them out of the mean clock arrival, as sign-off does
HANDOFF_SDC_TIMER ?= openroad
HANDOFF_SDC_LEFS_$(TILE) = $(TECH_LEF) $(CELL_LEFS)
HANDOFF_SDC_LEFS_$(TOP) = $(TECH_LEF) $(CELL_LEFS) $(HANDOFF_DIR)/$(TILE)/$(TILE).lef $(SRAM_LEF)

# Source of the views: the commit, and the files of the work tree that differ from it
# The sign-off command's --record rewrites runs/signoff.csv and make doc-pictures the pictures in doc/. Both are
# records that no view is made from, so the manifest lists them apart from the other files.
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD 2> /dev/null)
HANDOFF_CHANGED = $(shell git status --porcelain --untracked-files=all 2> /dev/null | cut -c4- | sed 's/.* -> //')
HANDOFF_RECORDS = $(filter runs/% doc/%,$(HANDOFF_CHANGED))
HANDOFF_INPUTS = $(filter-out runs/% doc/%,$(HANDOFF_CHANGED))
handoff_changes = $(if $(1),echo "$(2): $(1)",true)

# Copy one level's views and write its manifest
# Each corner's SPEF comes from the session that wrote that corner's Liberty view. The kit has one set of
# extraction rules, so the three files hold the same extraction and differ only in rounding.
define handoff_level
	@echo "handoff: $(1)"
	@rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	@cp $(HANDOFF_GDS_$(1)) $(HANDOFF_DIR)/$(1)/$(1).gds
	@cp $(HANDOFF_VIEWS_$(1))/$(1).lef $(HANDOFF_DIR)/$(1)/
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_VIEWS_$(1))/$(1)_$$corner.lib $(HANDOFF_VIEWS_$(1))/$(1)_$$corner.spef $(HANDOFF_DIR)/$(1)/ || exit 1; \
	done
	@cp $(HANDOFF_LAYOUT_$(1))/final.v $(HANDOFF_DIR)/$(1)/$(1)_physical.v
	@$(PYTHON_EXE) scripts/logic_netlist.py $(HANDOFF_LAYOUT_$(1))/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	@for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in ss) libs="$(LIBS_SLOW)";; tt) libs="$(LIBS_TYPICAL)";; ff) libs="$(LIBS_FAST)";; esac; \
	  macros=$$(echo "$(HANDOFF_SDC_MACROS_$(1))" | sed "s/CORNER/$$corner/g"); \
	  spef=$(SIGNOFF_OUT)/$(1)_$(GRADE)/parasitics/$$(echo $$corner | tr a-z A-Z).spef; \
	  [ -f $$spef ] || { echo "handoff: $$spef is missing, so this database has no sign-off run"; exit 1; }; \
	  $(PYTHON_EXE) scripts/handoff_sdc.py --level $(1) --netlist $(HANDOFF_DIR)/$(1)/$(1).v \
	    --spef $$spef --corner $$corner --corner-libs "$$libs" --macro-libs "$$macros" --lefs "$(HANDOFF_SDC_LEFS_$(1))" \
	    --constraints constraints --out $(HANDOFF_DIR)/$(1) --work $(HANDOFF_SDC_DIR)/$(1)/$$corner --sta $(HANDOFF_SDC_TIMER) \
	    --jobs $(HANDOFF_SESSIONS) || exit 1; \
	done
	@$(PYTHON_EXE) scripts/handoff_signoff_figures.py --report $(SIGNOFF_OUT)/$(1)_$(GRADE)/report.json --root . \
	  --out $(HANDOFF_DIR)/$(1)/$(1)_signoff.tsv
	@[ -n "$(HANDOFF_COMMIT)" ] || { echo "handoff: the source folder is no git work tree, so no commit can be named"; exit 1; }
	@{ echo "$(1) hand-off views, source commit $(HANDOFF_COMMIT)"; \
	  $(call handoff_changes,$(HANDOFF_RECORDS),Records that differ from commit $(HANDOFF_COMMIT) (no view is made from them)); \
	  $(call handoff_changes,$(HANDOFF_INPUTS),Other files that differ from commit $(HANDOFF_COMMIT)); \
	  [ -n "$(HANDOFF_RECORDS)$(HANDOFF_INPUTS)" ] || echo "The work tree equals commit $(HANDOFF_COMMIT)."; \
	  echo "$(1).gds: $(HANDOFF_GDS_MAKER_$(1))"; \
	  echo "$(1).lef: abstract of the routed layout, written in the SS session of $(HANDOFF_VIEWS_MAKER_$(1)) (flow/abstract.tcl)"; \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "$(1)_$$corner.lib: timing model of the routed netlist with its extracted wires, $$corner cells, one session a corner ($(HANDOFF_VIEWS_MAKER_$(1)), flow/abstract.tcl)"; \
	  done; \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "$(1)_$$corner.spef: extracted in the $$corner session of $(HANDOFF_VIEWS_MAKER_$(1)) with the kit's only extraction rules (rcx_patterns.rules), so the same RC as the other corners' files, not an RC corner of its own"; \
	  done; \
	  echo "$(1)_physical.v: routed netlist with fill, decap and tap cells ($(HANDOFF_FINISH_$(1)))"; \
	  echo "$(1).v: routed netlist without fill, decap and tap cells, tie cells kept (scripts/logic_netlist.py)"; \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "$(1)_$$corner.sdc: functional mode constraints (constraints/$(1).sdc) for the $$corner corner, written by write_sdc with every value resolved (scripts/handoff_sdc.py)"; \
	    echo "$(1)_shift_$$corner.sdc: scan shift mode constraints (constraints/$(1)_shift.sdc) for the $$corner corner, written the same way"; \
	  done; \
	  echo "Each corner's SDC files were written in a session of that corner that read $(1).v, the sign-off run's extraction of this database at that corner$(HANDOFF_SDC_MACRO_NOTE_$(1)) with the project's constraints, and were read back in the same kind of session with the same figures. They source and read no file."; \
	  echo "Each session resolved the clock-arrival-dependent values at its corner: each port budget counts from the clock pin of the register whose arrival is nearest the mean arrival of its clock at that corner, named by -reference_pin, as sign-off chooses it at each corner. Time each corner with its own files."; \
	  echo "The SDC files are valid only for the routed database that these views came with."; \
	  echo "In shift mode each session resolved the port budgets before it held scan_en at 1, so that the mean clock arrival counts the registers behind clock gates, as sign-off counts them."; \
	  echo "$(1)_signoff.tsv: worst setup and hold slack by mode and corner from the sign-off run of this database (scripts/handoff_signoff_figures.py), which make handoff-check compares with the views read back at SS and FF"; \
	} > $(HANDOFF_DIR)/$(1)/MANIFEST
endef

# Build both levels and their views, then collect each level's GDS, LEF, Liberty and SPEF
# by corner, netlists and constraints
# The top is built in a make of its own, which finds the tile's routed views.
handoff:
	$(MAKE) --no-print-directory signoff-layouts
	$(MAKE) --no-print-directory views-top
	$(MAKE) --no-print-directory handoff-collect

# Collect the views of the built levels, the tile first, whose SS view the top's constraints session reads
handoff-collect:
	$(call handoff_level,$(TILE))
	$(call handoff_level,$(TOP))
	@ls $(HANDOFF_DIR)/*

# Intake check of the collected views
HANDOFF_CHECK_ARGUMENTS = --libs-ss "$(LIBS_SLOW)" --libs-ff "$(LIBS_FAST)" --sram-lib $(SRAM_LIB) --sram-lef $(SRAM_LEF) \
  --layer-map $(LAYER_MAP) --floorplan-def $(HANDOFF_FLOORPLAN_DEF) --sta $(STA) --sessions $(HANDOFF_SESSIONS)
handoff-check:
	$(PYTHON_EXE) scripts/handoff_check.py --handoff $(HANDOFF_DIR) --work $(HANDOFF_CHECK_DIR) $(HANDOFF_CHECK_ARGUMENTS)

# The check on broken copies of the views, each of which must fail
handoff-check-cases:
	$(PYTHON_EXE) tests/cases/handoff_cases.py --handoff $(HANDOFF_DIR) --work $(HANDOFF_CHECK_DIR)/cases \
	  -- $(HANDOFF_CHECK_ARGUMENTS)
