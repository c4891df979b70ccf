# Make targets of the release 1.2 revision, which the Makefile no longer includes: it runs at the
# commit that the README names for release 1.2, on the release 1.1 layout.
# mk/fix.mk and mk/fix_bench.mk hold those of the release 2.2 fix, which run at its own commit.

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
