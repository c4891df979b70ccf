# Release 2.1: spare cells on the release 2.0 routed database
# The stage reruns when its script, the settings or the start database change.
SPARE_DIR := $(FLOW_DIR)/spare
SPARE_DB := $(SPARE_DIR)/fse_spare.odb
SPARE_DEF := $(SPARE_DIR)/fse_spare.def
SPARE_GDS := $(SPARE_DIR)/fse_spare.gds
SPARE_LIST := $(SPARE_DIR)/spares.tsv
SPARE_NETLIST := $(SPARE_DIR)/fse_spare.v
SPARE_CHECKS := $(SPARE_DIR)/checks.txt
SPARE_INPUTS := $(LAYOUT_COMMON) flow/spare.tcl flow/spare_settings.tcl
SPARE_CHECK_INPUTS := $(LAYOUT_COMMON) flow/route_checks.tcl flow/corner_timing.tcl flow/corner_libs.tcl \
    flow/timing_report.tcl $(FUNC_SDC) $(CLOCKS_SDC) constraints/fse_func_base.sdc constraints/fse_shift.sdc

$(STAMPS)/spare.sum: $(STAMPS)/final.sum FORCE
	$(call stamp,spare,,$(STAMPS)/final.sum $(SPARE_INPUTS))
$(STAMPS)/spare_checks.sum: $(STAMPS)/spare.sum FORCE
	$(call stamp,spare_checks,,$(STAMPS)/spare.sum $(SPARE_CHECK_INPUTS))

.PHONY: spare spare-route spare-repeat spare-trial
SPARE_REPEAT_DIR := $(GRADE_DIR)/spare-repeat
SPARE_TRIAL_DIR := $(GRADE_DIR)/spare-trial

spare: $(SPARE_GDS) $(SPARE_CHECKS)

# Like route, on the checks of the database with spares
spare-route: $(SPARE_CHECKS)
	$(call route_verdict,spare-route,$(SPARE_CHECKS))

$(SPARE_GDS): $(SPARE_DEF)
	$(call gds_merge,$(SPARE_DEF),$@,$(SPARE_DIR)/gds.log)

# Picture of the layout with spares, each island marked by a box, for the README
SPARE_PLAIN_PICTURE := $(SPARE_DIR)/fse_spare_small.png
SPARE_PICTURE := $(SPARE_DIR)/fse_spare_marked.png

$(SPARE_PLAIN_PICTURE): $(SPARE_DEF) flow/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/spare_picture.tcl \
	    > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }

$(SPARE_PICTURE): $(SPARE_PLAIN_PICTURE) $(SPARE_LIST) scripts/mark_islands.py
	python3 scripts/mark_islands.py $(SPARE_DEF) $(SPARE_LIST) $(SPARE_PLAIN_PICTURE) $@

# The checks of the layout with spares in CI, side by side: the equivalence proof of its netlist,
# the spare check and its bad inputs, and the clock check on a floating spare clock pin
.PHONY: ci-spare
ci-spare: $(SPARE_DEF)
	$(MAKE) --no-print-directory -j3 --output-sync=target clocks-floating-spare rev-equivalence spare-check spare-check-selftest
