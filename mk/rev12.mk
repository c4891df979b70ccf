# Release 1.2: the patched copy of the RTL and its synthesis
# rtl/, tb/ and design.json stay as release 1.1 froze them. The patches in eco/ are applied to
# copies under build/rev12, and the copy's design.json names the copied files.

REV_DIR := build/rev12
REV_PATCHES := eco/lane_full.patch eco/bench_case.patch
REV_DESIGN := $(REV_DIR)/design.json
REV_RTL_FILES = $(patsubst rtl/%,$(REV_DIR)/rtl/%,$(RTL_FILES))
REV_SYNTH_NETLIST := $(REV_DIR)/synth/fse_synth.v
REV_SOURCES = design.json $(RTL_FILES) $(wildcard tb/*.sv) $(REV_PATCHES)

.PHONY: rev-copy rev-synth

rev-copy: $(REV_DESIGN)
rev-synth: $(REV_SYNTH_NETLIST)

$(STAMPS)/rev_copy.sum: FORCE
	$(call stamp,rev_copy,,$(REV_SOURCES) scripts/copy_design.py)
$(STAMPS)/rev_synth.sum: $(STAMPS)/rev_copy.sum FORCE
	$(call stamp,rev_synth,lanes=$(NUM_LANES),$(STAMPS)/rev_copy.sum $(SYNTH_INPUTS))

$(REV_DESIGN): $(STAMPS)/rev_copy.sum
	rm -rf $(REV_DIR)/rtl $(REV_DIR)/tb $@ && mkdir -p $(REV_DIR)
	cp -r rtl tb design.json $(REV_DIR)/
	for patch in $(REV_PATCHES); do patch -s -p1 -d $(REV_DIR) < $$patch || exit 1; done
	python3 scripts/copy_design.py $(REV_DIR)

# Revision of the release 1.1 routed database
# It reruns when the patches or the start database change.
REVISION_DIR := $(FLOW_DIR)/revision
REVISION_DB := $(REVISION_DIR)/fse_revision.odb
REVISION_DEF := $(REVISION_DIR)/fse_revision.def
REVISION_GDS := $(REVISION_DIR)/fse_revision.gds
REVISION_CHECKS := $(REVISION_DIR)/checks.txt
REVISION_PICTURE := $(REVISION_DIR)/fse_revision_small.png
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
	@test -s $(REVISION_CHECKS) || { echo "revision-route: no checks in $(REVISION_CHECKS)"; exit 1; }
	@status=0; while read -r key count detail; do \
	    [ "$$count" = 0 ] && continue; \
	    if grep -qs "^$$key[[:space:]]" signoff/pending; then echo "revision-route: pending $$key $$count $$detail"; \
	    else echo "revision-route: FAIL $$key $$count $$detail"; status=1; fi; \
	done < $(REVISION_CHECKS); exit $$status

$(REVISION_GDS): $(REVISION_DEF)
	klayout -zz -r flow/gds_merge.py -rd def=$(REVISION_DEF) -rd gds=$@ \
	    -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lefs="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef)" \
	    -rd cells="$(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds asap7sc7p5t_28_R_220121a.gds)" \
	    -rd empty='fakeram.*' > $(REVISION_DIR)/gds.log 2>&1 || { tail -5 $(REVISION_DIR)/gds.log; exit 1; }
