# ECO sources: the RTL and bench with the patches in eco/, in a copy

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb models model tests/cases
.PHONY: eco-src eco-bench

# Copy the sources, apply each patch and write the bench cases from the patched generator
# The bench reads its cases from tests/cases under the project's root, so a bench patch that changes the cases
# also points the bench and designs/firebrat_eco.json at the copy's cases.
$(ECO_SRC)/source.hash: STAMP_TEXT = $(ECO_COPIED) $(ECO_PATCHES)
$(ECO_SRC)/source.hash: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' | sort) FORCE
	$(stamp)
$(ECO_SRC)/ready: $(ECO_SRC)/source.hash
	@echo "eco: patched sources in $(ECO_SRC)"
	@rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $@
	@for folder in $(ECO_COPIED); do mkdir -p $(ECO_SRC)/$$(dirname $$folder) && cp -r $$folder $(ECO_SRC)/$$folder; done
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@echo "eco: writing the bench cases"
	@cd $(ECO_SRC) && python3 tests/cases/gen_cases.py > gen_cases.log 2>&1 || { tail -20 gen_cases.log; exit 1; }
	@sed -e 's#^rtl/top/#$(ECO_SRC)/rtl/top/#' -e 's#^rtl/common/#$(ECO_SRC)/rtl/common/#' -e 's#^tb/#$(ECO_SRC)/tb/#' \
	  tb/firebrat_tb.f > $(ECO_SRC)/firebrat_tb.f
	@touch $@

eco-src: $(ECO_SRC)/ready
