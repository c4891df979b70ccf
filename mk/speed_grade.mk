# Release 1.2 timing rescaled to the 1.5 GHz grade

RESCALE_DEF ?= $(REVISION_DEF)
RESCALE_SPEF ?= build/signoff/fse_eco/parasitics/SS.spef
RESCALE_DIR ?= build/rescale
RESCALE_THREADS ?= 4
# Release 1.2 sign-off, func SS
RESCALE_SIGNOFF_WORST ?= 49.2

.PHONY: grade-rescale

# No prerequisite on the DEF or the SPEF, so that the target never starts a layout or sign-off run.
# The base is always release 1.2 at 1.35 GHz, whatever GRADE is, so its layout is taken from the 1.35 GHz build.
grade-rescale:
	@if [ "$(GRADE)" != 1350 ] && [ "$(origin RESCALE_DEF)" = file ]; then \
	    echo "grade-rescale: REVISION_DEF is release 1.2's layout only at GRADE=1350; give RESCALE_DEF"; exit 1; fi
	python3 scripts/rescale_timing.py --def $(RESCALE_DEF) --spef $(RESCALE_SPEF) --out $(RESCALE_DIR) \
	    --sdc constraints/fse_func.sdc --base-clocks constraints/fse_clocks_1350.sdc \
	    --grade-clocks constraints/fse_clocks_1500.sdc --threads $(RESCALE_THREADS) \
	    --signoff-worst $(RESCALE_SIGNOFF_WORST)

# Setup slack of every endpoint by path group, in bins, for one stage of the grade's layout
# (HISTOGRAM_STAGE place, or a routed stage: eco, final)
HISTOGRAM_STAGE ?= place
HISTOGRAM_DIR = $(GRADE_DIR)/histogram/$(HISTOGRAM_STAGE)

.PHONY: slack-histogram

slack-histogram:
	@mkdir -p $(HISTOGRAM_DIR)
	HISTOGRAM_STAGE=$(HISTOGRAM_STAGE) HISTOGRAM_OUT=$(HISTOGRAM_DIR)/slack.txt \
	    $(LAYOUT_RUN) -log $(HISTOGRAM_DIR)/histogram.log scripts/slack_histogram.tcl > /dev/null \
	    || { tail -5 $(HISTOGRAM_DIR)/histogram.log; exit 1; }
	@cat $(HISTOGRAM_DIR)/slack.txt

# Pins of release 1.2, which the grade's floorplan places its pins by
# No prerequisite on the DEF, so that neither target can start a layout run. In CI the check comes
# after the 1.35 GHz placement, which places the pins of release 1.2 as its floorplan made them.
PIN_TABLE_DEF ?= build/flow/place/fse_place.def

.PHONY: pin-table pin-table-check

pin-table:
	python3 scripts/pin_table.py --def $(PIN_TABLE_DEF) --table flow/pins_release_1_2.txt

pin-table-check:
	python3 scripts/pin_table.py --def $(PIN_TABLE_DEF) --table flow/pins_release_1_2.txt --check
