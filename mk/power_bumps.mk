# Supply bumps of the IR-drop analysis, generated from the placed power grid

BUMPS_DEF ?= $(PLACE_DEF)
BUMPS_DIR ?= $(GRADE_DIR)/bumps
BUMPS_CONFIG ?= $(GRADE_SETTINGS)
POWER_BUMPS = python3 scripts/power_bumps.py --config $(BUMPS_CONFIG)

.PHONY: bumps bumps-check bumps-check-selftest

# No prerequisite on the DEF, so that neither target can start a layout run. In CI they come after the flow.
bumps:
	$(POWER_BUMPS) --def $(BUMPS_DEF)

bumps-check:
	$(POWER_BUMPS) --def $(BUMPS_DEF) --check

# The check must fail on a missing DEF and on a die narrowed by one bump line (24.3 um) over the same grid.
# The DEF itself must pass first, so that the second failure comes from the narrower die alone.
bumps-check-selftest: bumps-check
	@rm -rf $(BUMPS_DIR)/selftest && mkdir -p $(BUMPS_DIR)/selftest
	@if $(POWER_BUMPS) --def $(BUMPS_DIR)/selftest/absent.def --check > $(BUMPS_DIR)/selftest/missing.txt 2>&1; then \
	    echo "bumps_missing: passed a bad input"; exit 1; fi
	@grep -q "missing input" $(BUMPS_DIR)/selftest/missing.txt || { cat $(BUMPS_DIR)/selftest/missing.txt; exit 1; }
	@echo "bumps_missing: failed as it must"
	@awk '/^DIEAREA/ && !narrowed { $$7 -= 24300; narrowed = 1 } { print }' $(BUMPS_DEF) \
	    > $(BUMPS_DIR)/selftest/narrow.def
	@if $(POWER_BUMPS) --def $(BUMPS_DIR)/selftest/narrow.def --check > $(BUMPS_DIR)/selftest/narrow.txt 2>&1; then \
	    echo "bumps_narrow: passed a bad input"; exit 1; fi
	@grep -q "are stale for" $(BUMPS_DIR)/selftest/narrow.txt || { cat $(BUMPS_DIR)/selftest/narrow.txt; exit 1; }
	@echo "bumps_narrow: failed as it must"
	@grep -E "^(VDD|VSS):" $(BUMPS_DIR)/selftest/narrow.txt
