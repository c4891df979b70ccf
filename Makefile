# Starthroat-FSE build

SHELL := /bin/bash
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Physical flow: synthesis through placement
# ---------------------------------------------------------------------------

THREADS ?= 8
NUM_LANES ?= 2
FLOW_DIR := build/flow
STAMPS := $(FLOW_DIR)/stamps
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SIGNOFF_CONFIG ?= signoff/fse.toml

SYNTH_NETLIST := $(FLOW_DIR)/synth/fse_synth.v
FLOORPLAN_DB := $(FLOW_DIR)/floorplan/fse_floorplan.odb
PDN_DB := $(FLOW_DIR)/pdn/fse_pdn.odb
SCAN_DB := $(FLOW_DIR)/scan/fse_scan.odb
PLACE_DB := $(FLOW_DIR)/place/fse_place.odb
PLACE_DEF := $(FLOW_DIR)/place/fse_place.def
PICTURE := $(FLOW_DIR)/place/fse_place.png

LAYOUT_COMMON := flow/settings.tcl flow/read_kit.tcl
SYNTH_INPUTS = tools/synth.tcl scripts/cell_counts.py constraints/fse_func.sdc constraints/fse_func_base.sdc $(RTL_FILES)
FLOORPLAN_INPUTS := $(LAYOUT_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl constraints/fse_flow.sdc constraints/fse_func_base.sdc
PDN_INPUTS := $(LAYOUT_COMMON) flow/pdn.tcl
SCAN_INPUTS := $(LAYOUT_COMMON) flow/scan_swap.tcl
PLACE_INPUTS := $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/timing_report.tcl constraints/fse_flow.sdc constraints/fse_func_base.sdc

export FSE_BUILD := $(FLOW_DIR)
export FSE_THREADS := $(THREADS)

.PHONY: flow synth synth-lanes4 floorplan pdn scan place picture check-floorplan early FORCE

flow: place picture check-floorplan

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
scan: $(SCAN_DB)
place: $(PLACE_DEF)
picture: $(PICTURE)

# Content stamps
# A stage reruns only when the content of its inputs (or of the stage before) changes,
# never for a newer date alone: each stamp is rewritten only when its sum differs.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo "$(2)"; cat $(3); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(1) inputs changed"; fi
endef

$(STAMPS)/synth.sum: FORCE
	$(call stamp,synth,lanes=$(NUM_LANES),$(SYNTH_INPUTS))
$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum FORCE
	$(call stamp,floorplan,,$(STAMPS)/synth.sum $(FLOORPLAN_INPUTS))
$(STAMPS)/pdn.sum: $(STAMPS)/floorplan.sum FORCE
	$(call stamp,pdn,,$(STAMPS)/floorplan.sum $(PDN_INPUTS))
$(STAMPS)/scan.sum: $(STAMPS)/pdn.sum FORCE
	$(call stamp,scan,,$(STAMPS)/pdn.sum $(SCAN_INPUTS))
$(STAMPS)/place.sum: $(STAMPS)/scan.sum FORCE
	$(call stamp,place,,$(STAMPS)/scan.sum $(PLACE_INPUTS))
$(STAMPS)/picture.sum: $(STAMPS)/place.sum FORCE
	$(call stamp,picture,,$(STAMPS)/place.sum flow/picture.tcl)

include tools/tools.mk

$(PICTURE): $(STAMPS)/picture.sum $(PLACE_DEF)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/place/picture.log 2>&1

check-floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) --settings flow/settings.tcl \
	    --report $(FLOW_DIR)/place/floorplan_report.txt

early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF)

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------

SIGNOFF_JOBS ?= 8

.PHONY: model-test cases-check bench mutants reset-x scan-shift scan-shift-broken ci

model-test:
	python3 -m pytest -q tests/test_model.py

# The committed cases must be exactly what the model generates.
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/make_cases.py --out build/cases
	diff -r tests/cases build/cases

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff-mutants

reset-x:
	RESET_X_SIM="$(RESET_X_SIM)" python3 scripts/reset_x.py --build-dir build/reset_x

# Scan shift through every chain of the last layout netlist, and once through a broken copy
SCAN_CHAINS := $(FLOW_DIR)/place/scan_chains.txt
SCAN_SHIFT = SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" python3 scripts/scan_shift.py --netlist $(LAYOUT_NETLIST) \
    --chains $(SCAN_CHAINS) --models $(CELL_MODELS) $(wildcard sim/models/*.v) --build-dir $(SCAN_CHECK_DIR)

scan-shift: $(LAYOUT_NETLIST) $(CELL_MODELS)
	$(SCAN_SHIFT)

scan-shift-broken: $(LAYOUT_NETLIST) $(CELL_MODELS)
	$(SCAN_SHIFT) --break-chain 5

# What every landing runs
ci: model-test cases-check mutants reset-x flow early
