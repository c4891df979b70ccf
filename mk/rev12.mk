# Release 1.2: the patched copy of the RTL and its synthesis
# rtl/, tb/ and design.json stay as release 1.1 froze them. The patches in eco/ are applied to
# copies under build/rev12, and the copy's design.json names the copied files. The 1.5 GHz grade
# has a copy of its own, whose design.json also gives the grade's core period.

REV_DIR := $(if $(GRADE_PERIOD_NS),$(GRADE_DIR)/design,build/rev12)
REV_PATCHES := eco/lane_full.patch eco/bench_case.patch
REV_DESIGN := $(REV_DIR)/design.json
REV_RTL_FILES = $(patsubst rtl/%,$(REV_DIR)/rtl/%,$(RTL_FILES))
REV_SYNTH_NETLIST := $(REV_DIR)/synth/fse_synth.v
REV_SOURCES = design.json $(RTL_FILES) $(wildcard tb/*.sv) $(REV_PATCHES)

.PHONY: rev-copy rev-synth

rev-copy: $(REV_DESIGN)
rev-synth: $(REV_SYNTH_NETLIST)

$(STAMPS)/rev_copy.sum: FORCE
	$(call stamp,rev_copy,$(GRADE_PERIOD_NS)$(if $(GRADE_PERIOD_NS), $(FUNC_SDC)),$(REV_SOURCES) scripts/copy_design.py)
$(STAMPS)/rev_synth.sum: $(STAMPS)/rev_copy.sum FORCE
	$(call stamp,rev_synth,lanes=$(NUM_LANES),$(STAMPS)/rev_copy.sum $(SYNTH_INPUTS))

$(REV_DESIGN): $(STAMPS)/rev_copy.sum
	rm -rf $(REV_DIR)/rtl $(REV_DIR)/tb $@ && mkdir -p $(REV_DIR)
	cp -r rtl tb design.json $(REV_DIR)/
	for patch in $(REV_PATCHES); do patch -s -p1 -d $(REV_DIR) < $$patch || exit 1; done
	python3 scripts/copy_design.py $(REV_DIR) $(GRADE_PERIOD_NS) $(if $(GRADE_PERIOD_NS),$(FUNC_SDC))

# At the 1.5 GHz grade the synthesized RTL is this copy, which must exist before its content is summed.
$(STAMPS)/synth.sum: $(if $(GRADE_PERIOD_NS),$(REV_DESIGN))

# Revision of the release 1.1 routed database
# It reruns when the patches or the start database change.
REVISION_DIR := $(FLOW_DIR)/revision
REVISION_DB := $(REVISION_DIR)/fse_revision.odb
REVISION_DEF := $(REVISION_DIR)/fse_revision.def
REVISION_GDS := $(REVISION_DIR)/fse_revision.gds
REVISION_CHECKS := $(REVISION_DIR)/checks.txt
REVISION_PICTURE := $(REV_DIR)/picture/final/fse_final_small.png
REVISION_INPUTS := $(LAYOUT_COMMON) flow/revision.tcl
REVISION_CHECK_INPUTS := $(LAYOUT_COMMON) flow/route_checks.tcl flow/corner_timing.tcl flow/corner_libs.tcl \
    flow/timing_report.tcl constraints/fse_func.sdc constraints/fse_func_base.sdc constraints/fse_shift.sdc

$(STAMPS)/revision.sum: $(STAMPS)/final.sum $(STAMPS)/rev_copy.sum FORCE
	$(call stamp,revision,,$(STAMPS)/final.sum $(STAMPS)/rev_copy.sum $(REVISION_INPUTS))
$(STAMPS)/revision_checks.sum: $(STAMPS)/revision.sum FORCE
	$(call stamp,revision_checks,,$(STAMPS)/revision.sum $(REVISION_CHECK_INPUTS))

.PHONY: revision revision-route

revision: $(REVISION_GDS) $(REVISION_CHECKS)

# Like route, on the checks of the revised database
revision-route: $(REVISION_CHECKS)
	$(call route_verdict,revision-route,$(REVISION_CHECKS))

$(REVISION_GDS): $(REVISION_DEF)
	$(call gds_merge,$(REVISION_DEF),$@,$(REVISION_DIR)/gds.log)

# Picture of the revised layout, drawn by the release 1.1 picture script from a folder in which
# the revised DEF stands under the final DEF's name
$(REVISION_PICTURE): $(REVISION_DEF)
	mkdir -p $(@D)
	ln -sfn $(abspath $(REVISION_DEF)) $(@D)/fse_final.def
	FSE_BUILD=$(REV_DIR)/picture QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/final_picture.tcl \
	    > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }
