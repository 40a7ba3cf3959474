# Release 1.3 sources, on which the egress-full cases must fail

BASE_DIR := $(BUILD)/base
BASE_SRC := $(BASE_DIR)/src
BASE_COPIED := rtl model
BASE_PATCHES := eco/rtl.patch eco/model.patch
# Release 1.5.2's EGR_ABORT mend, which its bench case puts back to the old rule
BASE_LATER_PATCHES := tests/cases/egress_abort_late.patch
BASE_RECORD := eco/release_1_3.sha256
BASE_COMMIT := b5b4576
BASE_FILES = find $(BASE_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' | LC_ALL=C sort
.PHONY: base-src base-record

# Copy the sources, take the later changes out of the copy and hold every file to release 1.3's record
# The patches are applied in reverse without fuzz, so a source that has moved on from the change stops here.
$(BASE_SRC)/source.hash: STAMP_TEXT = $(BASE_COPIED) $(BASE_LATER_PATCHES) $(BASE_PATCHES)
$(BASE_SRC)/source.hash: $(BASE_LATER_PATCHES) $(BASE_PATCHES) $(BASE_RECORD) $(shell $(BASE_FILES)) FORCE
	$(stamp)
$(BASE_SRC)/ready: $(BASE_SRC)/source.hash
	@echo "base: release 1.3 sources in $(BASE_SRC)"
	@rm -rf $(addprefix $(BASE_SRC)/,$(BASE_COPIED)) $@
	@$(BASE_FILES) | while read file; do mkdir -p $(BASE_SRC)/$$(dirname $$file) && cp $$file $(BASE_SRC)/$$file; done
	@for patch in $(BASE_LATER_PATCHES); do \
	  echo "base: taking out the change that $$patch reverts"; \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(BASE_SRC) < $$patch || exit 1; \
	done
	@for patch in $(BASE_PATCHES); do \
	  echo "base: taking out $$patch"; \
	  patch -R -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(BASE_SRC) < $$patch || exit 1; \
	done
	@cd $(BASE_SRC) && $(BASE_FILES) | xargs sha256sum > sums.txt
	@grep -v '^#' $(BASE_RECORD) | diff - $(BASE_SRC)/sums.txt > $(BASE_SRC)/sums.diff \
	  || { cat $(BASE_SRC)/sums.diff; echo "base: the copy differs from $(BASE_RECORD)"; exit 1; }
	@echo "base: $$(wc -l < $(BASE_SRC)/sums.txt) files equal to $(BASE_RECORD)"
	@touch $@
base-src: $(BASE_SRC)/ready

# Write the record from release 1.3's commit, which the clone's history holds
base-record:
	@rm -rf $(BASE_DIR)/record && mkdir -p $(BASE_DIR)/record
	git archive $(BASE_COMMIT) $(BASE_COPIED) | tar -x -C $(BASE_DIR)/record
	@(echo "# sha256 of release 1.3's rtl/ and model/ (commit $(BASE_COMMIT)), written by make base-record"; \
	  cd $(BASE_DIR)/record && $(BASE_FILES) | xargs sha256sum) > $(BASE_RECORD)
	@echo "base: $$(grep -vc '^#' $(BASE_RECORD)) files recorded in $(BASE_RECORD)"
