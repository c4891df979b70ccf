# Starthroat-FSE build

SHELL := /bin/bash
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Physical flow: synthesis through placement
# ---------------------------------------------------------------------------

THREADS ?= 8
NUM_LANES ?= 3
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Speed grade: 1350 builds release 1.3 (the default), 1500 builds release 2.3 in a folder of its own.
# Both take the die and pins of release 1.2 and synthesize their own patched copy of the RTL.
GRADE ?= 1350
ifeq ($(GRADE),1350)
GRADE_DIR := build
FUNC_SDC := constraints/fse_func.sdc
FLOW_SDC := constraints/fse_flow.sdc
CLOCKS_SDC := constraints/fse_clocks_1350.sdc
GRADE_SETTINGS := signoff/fse_grade_1350.toml
LIMITS := signoff/fse.limits.toml
RELEASE ?= 1.3
else ifeq ($(GRADE),1500)
GRADE_DIR := build/g1500
FUNC_SDC := constraints/fse_1500_func.sdc
FLOW_SDC := constraints/fse_1500_flow.sdc
CLOCKS_SDC := constraints/fse_clocks_1500.sdc
GRADE_SETTINGS := signoff/fse_grade_1500.toml
LIMITS := signoff/fse_1500.limits.toml
GRADE_PERIOD_NS := 0.66667
RELEASE ?= 2.3
else
$(error GRADE is 1350 or 1500)
endif
PIN_TABLE := flow/pins_release_1_2.txt
FLOW_DIR := $(GRADE_DIR)/flow
STAMPS := $(FLOW_DIR)/stamps

# Release to build and judge. Releases 1.1 to 2.2 are built at the commits that the README names.
ifneq ($(filter-out 1350:1.3 1500:2.3,$(GRADE):$(RELEASE)),)
$(error release $(RELEASE) is not built at grade $(GRADE); the README names the commit that builds it)
endif
DESIGN_FILE ?= $(REV_DESIGN)
SYNTH_RTL_FILES = $(REV_RTL_FILES)
RELEASE_SYNTH := $(FLOW_DIR)/synth/fse_synth.v
REV_HINT_NETLIST = $(SYNTH_NETLIST)
ifeq ($(RELEASE),1.3)
SIGNOFF_CONFIG ?= signoff/fse.toml
RELEASE_LAYOUT := layout
RELEASE_CHECKS := route rev-equivalence
else
SIGNOFF_CONFIG ?= signoff/fse_1500_spare.toml
LAST_DB = $(SPARE_DB)
LAST_DB_TARGET = $(SPARE_DEF)
OWN_DEF = $(SPARE_DEF)
OWN_SPARES = $(SPARE_LIST)
HANDOFF_DB = $(SPARE_DB)
HANDOFF_GDS = $(SPARE_GDS)
HANDOFF_SPARES = $(SPARE_LIST)
RELEASE_LAYOUT := layout spare
RELEASE_CHECKS := route spare-route ci-spare
endif

SYNTH_NETLIST := $(FLOW_DIR)/synth/fse_synth.v
FLOORPLAN_DB := $(FLOW_DIR)/floorplan/fse_floorplan.odb
PDN_DB := $(FLOW_DIR)/pdn/fse_pdn.odb
SCAN_DB := $(FLOW_DIR)/scan/fse_scan.odb
PLACE_DB := $(FLOW_DIR)/place/fse_place.odb
PLACE_DEF := $(FLOW_DIR)/place/fse_place.def
PICTURE := $(FLOW_DIR)/place/fse_place.png
CTS_DB := $(FLOW_DIR)/cts/fse_cts.odb
ROUTE_DB := $(FLOW_DIR)/route/fse_route.odb
ROUTE_CHECKS := $(FLOW_DIR)/eco/checks.txt
FINAL_DEF := $(FLOW_DIR)/final/fse_final.def
FINAL_GDS := $(FLOW_DIR)/final/fse_final.gds
FINAL_PICTURE := $(FLOW_DIR)/final/fse_final_small.png

LAYOUT_COMMON := flow/settings.tcl flow/read_kit.tcl
SYNTH_INPUTS = tools/synth.tcl scripts/cell_counts.py $(FUNC_SDC) $(CLOCKS_SDC) constraints/fse_func_base.sdc $(SYNTH_RTL_FILES)
FLOORPLAN_INPUTS := $(LAYOUT_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(PIN_TABLE) $(FLOW_SDC) $(CLOCKS_SDC) constraints/fse_func_base.sdc
PDN_INPUTS := $(LAYOUT_COMMON) flow/pdn.tcl
SCAN_INPUTS := $(LAYOUT_COMMON) flow/scan_swap.tcl
PLACE_INPUTS := $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/timing_report.tcl $(FLOW_SDC) $(CLOCKS_SDC) constraints/fse_func_base.sdc
ROUTED_COMMON := $(LAYOUT_COMMON) flow/corners.tcl flow/timing_report.tcl $(FLOW_SDC) $(CLOCKS_SDC) constraints/fse_func_base.sdc
CTS_INPUTS := $(ROUTED_COMMON) flow/cts.tcl
ROUTE_INPUTS := $(ROUTED_COMMON) flow/route.tcl
ECO_INPUTS := $(ROUTED_COMMON) flow/eco.tcl flow/route_checks.tcl flow/corner_timing.tcl flow/corner_libs.tcl \
    $(FUNC_SDC) constraints/fse_shift.sdc
FINAL_INPUTS := $(LAYOUT_COMMON) flow/final.tcl flow/gds_merge.py flow/final_picture.tcl

export FSE_BUILD := $(FLOW_DIR)
export FSE_THREADS := $(THREADS)
export FSE_GRADE := $(GRADE)

.PHONY: flow synth floorplan pdn scan place picture units check-floorplan early cts route final layout FORCE

flow: place picture check-floorplan

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
scan: $(SCAN_DB)
place: $(PLACE_DEF)
picture: $(PICTURE)
cts: $(CTS_DB)
final: $(FINAL_GDS) $(FINAL_PICTURE)
layout: route final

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
$(STAMPS)/cts.sum: $(STAMPS)/place.sum FORCE
	$(call stamp,cts,,$(STAMPS)/place.sum $(CTS_INPUTS))
$(STAMPS)/route.sum: $(STAMPS)/cts.sum FORCE
	$(call stamp,route,,$(STAMPS)/cts.sum $(ROUTE_INPUTS))
$(STAMPS)/eco.sum: $(STAMPS)/route.sum FORCE
	$(call stamp,eco,,$(STAMPS)/route.sum $(ECO_INPUTS))
$(STAMPS)/final.sum: $(STAMPS)/eco.sum FORCE
	$(call stamp,final,,$(STAMPS)/eco.sum $(FINAL_INPUTS))

include mk/design_copy.mk
include mk/port_fixes_bench.mk
include mk/rev12_tests.mk
include mk/spare.mk
include mk/spare_check.mk
include tools/tools.mk
include tools/rev12_equivalence.mk
include mk/signoff_own.mk
include mk/power_bumps.mk
include mk/handoff.mk
include mk/mutant_proofs.mk
include mk/speed_grade.mk

$(PICTURE): $(STAMPS)/picture.sum $(PLACE_DEF)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/place/picture.log 2>&1

# Units in their own colours, as in runs/fse_units.png
units: $(PLACE_DEF)
	python3 scripts/unit_map.py $(PLACE_DEF) --png $(FLOW_DIR)/place/fse_units.png \
	    --report $(FLOW_DIR)/place/units.txt --scale 3

check-floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) --settings flow/settings.tcl \
	    --report $(FLOW_DIR)/place/floorplan_report.txt

early: $(PLACE_DEF) $(RELEASE_SYNTH)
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

bench: $(DESIGN_FILE)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(GRADE_DIR)/signoff-bench

mutants: $(DESIGN_FILE)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(GRADE_DIR)/signoff-mutants

reset-x: $(DESIGN_FILE)
	RESET_X_SIM="$(RESET_X_SIM)" python3 scripts/reset_x.py --build-dir $(GRADE_DIR)/reset_x --design $(DESIGN_FILE)

# Scan shift through every chain of the last layout netlist, and once through a broken copy
SCAN_CHAINS ?= $(FLOW_DIR)/place/scan_chains.txt
SCAN_SHIFT = SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" python3 scripts/scan_shift.py --netlist $(LAYOUT_NETLIST) \
    --chains $(SCAN_CHAINS) --models $(CELL_MODELS) $(wildcard sim/models/*.v) --build-dir $(SCAN_CHECK_DIR)

scan-shift: $(LAYOUT_NETLIST) $(CELL_MODELS)
	$(SCAN_SHIFT)

scan-shift-broken: $(LAYOUT_NETLIST) $(CELL_MODELS)
	$(SCAN_SHIFT) --break-chain 5

# What every landing runs
# The two grades' flows run side by side, each at THREADS, with the output of each kept together.
ci: model-test cases-check mutants mutant-proofs
	$(MAKE) --no-print-directory -j2 --output-sync=recurse ci-grade-1350 ci-grade-1500

.PHONY: ci-grade-1350 ci-grade-1500 ci-flow
ci-grade-1350 ci-grade-1500:
	$(MAKE) --no-print-directory -j1 GRADE=$(subst ci-grade-,,$@) ci-flow

ci-flow: $(if $(GRADE_PERIOD_NS),bench) port-fixes-bench-old port-fixes-bad-phase reset-x flow bumps-check $(if $(GRADE_PERIOD_NS),,pin-table-check) \
    early $(RELEASE_CHECKS) scan-shift

# The whole sign-off: every stage to GDS, the sign-off command, and the project's own checks.
# Each part runs even when one before it fails, and the target fails if any did. Equivalence with
# the RTL is one of the command's checks; the proof of the layout netlist runs in ci.
.PHONY: signoff signoff-run
signoff:
	$(MAKE) --no-print-directory -k $(RELEASE_LAYOUT) signoff-run own-check scan-shift reset-x bumps-check handoff-all

# SIGNOFF_ARGS takes --release for a release, or --record to write runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff-run: $(RELEASE_LAYOUT)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Views for chip integration, each read back by the tool that consumes it
.PHONY: handoff-all
handoff-all: $(RELEASE_LAYOUT)
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff-check

# Routed layout
# A route check fails on every line of its checks file that signoff/pending does not list by its key.
define route_verdict
	@test -s $(2) || { echo "$(1): no checks in $(2)"; exit 1; }
	@status=0; while read -r key count detail; do \
	    [ "$$count" = 0 ] && continue; \
	    if grep -qs "^$$key[[:space:]]" signoff/pending; then echo "$(1): pending $$key $$count $$detail"; \
	    else echo "$(1): FAIL $$key $$count $$detail"; status=1; fi; \
	done < $(2); exit $$status
endef

route: $(ROUTE_CHECKS)
	$(call route_verdict,route,$(ROUTE_CHECKS))

# GDS of a DEF ($(1)) into $(2), with the log $(3)
define gds_merge
	klayout -zz -r flow/gds_merge.py -rd def=$(1) -rd gds=$(2) \
	    -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lefs="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef)" \
	    -rd cells="$(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds asap7sc7p5t_28_R_220121a.gds)" \
	    -rd empty='fakeram.*' > $(3) 2>&1 || { tail -5 $(3); exit 1; }
endef

$(FINAL_GDS): $(FINAL_DEF)
	$(call gds_merge,$(FINAL_DEF),$@,$(FLOW_DIR)/final/gds.log)

# The README's picture of the final layout, reduced to 900 pixels and 256 colours
README_PICTURE = $(if $(filter 2.3,$(RELEASE)),$(SPARE_PICTURE),$(FINAL_PICTURE))
readme-picture: $(README_PICTURE)
	convert $(README_PICTURE) -resize 900 -colors 256 runs/fse_layout.png

$(FINAL_PICTURE): $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/final_picture.tcl > $(FLOW_DIR)/final/picture.log 2>&1
