# Patched copy of the RTL and the bench for each grade
# rtl/, tb/ and design.json stay as release 1.1 froze them. The patches in eco/ are applied to a
# copy under the grade's build folder, whose design.json names the copied files. The 1.5 GHz copy
# also carries the APB error interrupt of release 2.2 and gives the grade's core period.

REV_DIR := $(GRADE_DIR)/design
REV_PATCHES := eco/lane_full.patch eco/bench_case.patch $(if $(GRADE_PERIOD_NS),eco/apb_error.patch eco/apb_error_bench.patch) \
    eco/port_fixes.patch eco/port_fixes_bench.patch
REV_DESIGN := $(REV_DIR)/design.json
REV_RTL_FILES = $(patsubst rtl/%,$(REV_DIR)/rtl/%,$(RTL_FILES))
REV_SOURCES = design.json $(RTL_FILES) $(wildcard tb/*.sv) $(REV_PATCHES)

.PHONY: rev-copy

rev-copy: $(REV_DESIGN)

$(STAMPS)/rev_copy.sum: FORCE
	$(call stamp,rev_copy,$(GRADE_PERIOD_NS)$(if $(GRADE_PERIOD_NS), $(FUNC_SDC)),$(REV_SOURCES) scripts/copy_design.py)

$(REV_DESIGN): $(STAMPS)/rev_copy.sum
	rm -rf $(REV_DIR)/rtl $(REV_DIR)/tb $@ && mkdir -p $(REV_DIR)
	cp -r rtl tb design.json $(REV_DIR)/
	for patch in $(REV_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(REV_DIR) < $$patch || exit 1; done
	python3 scripts/copy_design.py $(REV_DIR) $(GRADE_PERIOD_NS) $(if $(GRADE_PERIOD_NS),$(FUNC_SDC))

# The synthesized RTL is this copy, which must exist before its content is summed.
$(STAMPS)/synth.sum: $(REV_DESIGN)
