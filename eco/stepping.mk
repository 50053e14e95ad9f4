# Release 1.3 steppings A1 and B1: copies of the frozen sources with eco/stepping.patch applied

STEPPING_SOURCES := build/stepping/src
STEPPING_TREES := rtl tb model tests/cases tests/model tests/unit/host tests/four_state
STEPPING_FILES := $(shell find $(STEPPING_TREES) -type f -not -path '*/__pycache__/*' -not -name '*.pyc' | sort)

.PHONY: stepping-sources
stepping-sources: $(STEPPING_SOURCES)/applied

$(STEPPING_SOURCES).inputs: FORCE
	$(call stamp,eco/stepping.patch $(STEPPING_FILES))

# Copy the trees, then apply the patch with no fuzz. A hunk that needs an offset, fuzz or a
# reversal means that the frozen sources moved under the patch, so it fails as loudly as a reject.
$(STEPPING_SOURCES)/applied: $(STEPPING_SOURCES).inputs
	rm -rf $(STEPPING_SOURCES)
	mkdir -p $(STEPPING_SOURCES)
	@echo "stepping: copying $(words $(STEPPING_FILES)) files to $(STEPPING_SOURCES)"
	@tar -cf - $(STEPPING_FILES) | tar -xf - -C $(STEPPING_SOURCES)
	cd $(STEPPING_SOURCES) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  < $(CURDIR)/eco/stepping.patch 2>&1 | tee ../patch.log
	@if grep -Eiq 'offset|fuzz|failed|ignor|malformed|reversed|only garbage' build/stepping/patch.log; then \
	  echo "stepping: eco/stepping.patch does not apply cleanly to the frozen sources (build/stepping/patch.log)"; \
	  exit 1; \
	fi
	touch $@
