# Release 2.2: the APB error interrupt, built from spares on the release 2.1 routed database
# The patches of release 2.2 go to a copy of their own, with the bench, model and cases, so that
# the grade's copy and every input of releases 2.0 and 2.1 stay as they are.
FIX_DESIGN_DIR := $(GRADE_DIR)/design22
FIX_PATCHES := $(REV_PATCHES) eco/apb_error.patch eco/apb_error_bench.patch
FIX_DESIGN := $(FIX_DESIGN_DIR)/design.json
FIX_RTL_FILES = $(patsubst rtl/%,$(FIX_DESIGN_DIR)/rtl/%,$(RTL_FILES))
FIX_SYNTH_NETLIST := $(FIX_DESIGN_DIR)/synth/fse_synth.v
FIX_SOURCES = design.json $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py) $(wildcard tests/cases/*) $(FIX_PATCHES)

.PHONY: fix-copy fix-synth

fix-copy: $(FIX_DESIGN)
fix-synth: $(FIX_SYNTH_NETLIST)

$(STAMPS)/fix_copy.sum: FORCE
	$(call stamp,fix_copy,$(GRADE_PERIOD_NS) $(FUNC_SDC),$(FIX_SOURCES) scripts/copy_design.py)
FIX_SYNTH_INPUTS = tools/synth.tcl scripts/cell_counts.py $(FUNC_SDC) $(CLOCKS_SDC) constraints/fse_func_base.sdc \
    $(FIX_RTL_FILES)

# The copy must exist before its content is summed.
$(STAMPS)/fix_synth.sum: $(STAMPS)/fix_copy.sum FORCE | $(FIX_DESIGN)
	$(call stamp,fix_synth,lanes=$(NUM_LANES),$(STAMPS)/fix_copy.sum $(FIX_SYNTH_INPUTS))

$(FIX_DESIGN): $(STAMPS)/fix_copy.sum
	@test -n "$(GRADE_PERIOD_NS)" || { echo "release 2.2 is built at GRADE=1500 only"; exit 1; }
	rm -rf $(FIX_DESIGN_DIR)/rtl $(FIX_DESIGN_DIR)/tb $(FIX_DESIGN_DIR)/model $(FIX_DESIGN_DIR)/tests $@
	mkdir -p $(FIX_DESIGN_DIR)/tests
	cp -r rtl tb model design.json $(FIX_DESIGN_DIR)/
	cp -r tests/cases $(FIX_DESIGN_DIR)/tests/
	for patch in $(FIX_PATCHES); do patch -s -p1 -d $(FIX_DESIGN_DIR) < $$patch || exit 1; done
	python3 scripts/copy_design.py $(FIX_DESIGN_DIR) $(GRADE_PERIOD_NS) $(FUNC_SDC)

# Fix of the release 2.1 routed database (release 2.2)
# The stage reruns when its scripts, the used-spare list or the start database change. Its list of
# used spares must equal the committed one, which the clock, spare and hand-off checks read.
FIX_DIR := $(FLOW_DIR)/fix
FIX_DB := $(FIX_DIR)/fse_fix.odb
FIX_DEF := $(FIX_DIR)/fse_fix.def
FIX_GDS := $(FIX_DIR)/fse_fix.gds
FIX_NETLIST := $(FIX_DIR)/fse_fix.v
FIX_CHECKS := $(FIX_DIR)/checks.txt
FIX_CHAINS := $(FIX_DIR)/scan_chains.txt
FIX_USED_SPARES := flow/fix_spares.tsv
FIX_INPUTS := $(LAYOUT_COMMON) flow/fix.tcl flow/fix_settings.tcl scripts/fix_nets.py $(FIX_USED_SPARES)

$(STAMPS)/fix.sum: $(STAMPS)/spare.sum FORCE
	$(call stamp,fix,,$(STAMPS)/spare.sum $(FIX_INPUTS))
$(STAMPS)/fix_checks.sum: $(STAMPS)/fix.sum FORCE
	$(call stamp,fix_checks,,$(STAMPS)/fix.sum $(SPARE_CHECK_INPUTS))

.PHONY: fix fix-route fix-repeat

fix: $(FIX_GDS) $(FIX_CHECKS)

# Like route, on the checks of the fixed database
fix-route: $(FIX_CHECKS)
	$(call route_verdict,fix-route,$(FIX_CHECKS))

$(FIX_GDS): $(FIX_DEF)
	$(call gds_merge,$(FIX_DEF),$@,$(FIX_DIR)/gds.log)

# Trial: the status bit alone from spares chosen by hand, in a folder of its own that also holds the
# release 2.1 layout, for partial sign-off runs with -D flow=$(FIX_TRIAL_DIR)
FIX_TRIAL_DIR := $(GRADE_DIR)/fix-trial
FIX_REPEAT_DIR := $(GRADE_DIR)/fix-repeat
.PHONY: fix-trial fix-repeat

# The checks of release 2.2 in CI, side by side: the proof of its netlist against the 2.2 RTL with
# every x strict, the spare check with the used spares and its bad inputs, the clock check on a used
# flop left tied and on a floating spare clock pin, the 2.2 bench on the release 2.1 RTL, and the
# stage on a changed start
.PHONY: ci-fix
ci-fix: $(FIX_DEF)
	$(MAKE) --no-print-directory -j6 --output-sync=target rev-equivalence spare-check spare-check-selftest \
	    clocks-used-tied clocks-floating-spare fix-bench-old-rtl fix-bad-start
