# Tool commands of earlier releases, which the Makefile no longer includes: release 1.1's proof of
# its layout netlist against rtl/, the release 1.2 revision and the release 2.2 fix. Each runs at
# the commit that the README names for its release.

# Equivalence of the last layout netlist with the RTL
# eqcheck refuses paths through a symbolic link (build is one) and inputs in its working folder,
# so it runs in the real folder with its inputs one folder below. scan_out is taken off both sides
# and scan_en is held low, so the chains are compared in functional mode only.
EQCHECK_TOOL ?= eqcheck
EQCHECK_DIR = $(realpath build)$(patsubst build%,%,$(GRADE_DIR))/eqcheck
EQCHECK_NETLIST ?= $(LAYOUT_NETLIST)
# A miss that signoff/pending lists under equivalence_layout lets the target end without error.
EQCHECK_PENDING ?= yes

.PHONY: equivalence equivalence-broken

# The search follows the inner stages of a second synthesis run. That run must give the flow's
# netlist byte for byte, or its stages would lead elsewhere.
equivalence: $(EQCHECK_NETLIST)
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json lists none"; exit 1; }
	@test -n "$(realpath build)" || { echo "no build folder"; exit 1; }
	rm -rf $(EQCHECK_DIR)/in $(EQCHECK_DIR)/exit && mkdir -p $(EQCHECK_DIR)/in
	$(SYNTH_TOOL) ref --top fse_top -G NUM_LANES=$(NUM_LANES) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
	    --remove-port scan_out --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -5 $(EQCHECK_DIR)/ref.log; exit 1; }
	$(SYNTH_TOOL) tools/eqcheck/stages.tcl $(EQCHECK_DIR)/in/synth $(NUM_LANES) $(THREADS) $(FUNC_SDC) \
	    $(RTL_FILES) > $(EQCHECK_DIR)/stages.log 2>&1 || { tail -5 $(EQCHECK_DIR)/stages.log; exit 1; }
	@cmp -s $(EQCHECK_DIR)/in/synth/fse_synth.v $(SYNTH_NETLIST) \
	    || { echo "eqcheck: the synthesis for the hints differs from $(SYNTH_NETLIST)"; exit 1; }
	python3 tools/eqcheck/prepare.py --netlist $(EQCHECK_NETLIST) --out $(EQCHECK_DIR)/in/net.v \
	    --remove-port scan_out --template tools/eqcheck/fse.yaml --job $(EQCHECK_DIR)/job.yaml \
	    --threads $(THREADS) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS))
	cd $(EQCHECK_DIR) && $(EQCHECK_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	    echo $$status > $(EQCHECK_DIR)/exit; grep -h "Verdict" $(EQCHECK_DIR)/run.log; \
	    echo "eqcheck exit $$status"; \
	    if [ $$status != 0 ] && [ "$(EQCHECK_PENDING)" = yes ] && grep -qs "^equivalence_layout[[:space:]]" $(CURDIR)/signoff/pending; then \
	        echo "eqcheck: FAIL, listed in signoff/pending as equivalence_layout"; exit 0; fi; \
	    exit $$status

# The same job on a copy in which two output bits trade drivers must end as not equivalent (exit 1).
equivalence-broken: $(LAYOUT_NETLIST)
	@mkdir -p $(EQCHECK_DIR)
	python3 tools/eqcheck/swap_outputs.py --netlist $(LAYOUT_NETLIST) --out $(EQCHECK_DIR)/swapped.v
	-$(MAKE) --no-print-directory equivalence EQCHECK_NETLIST=$(EQCHECK_DIR)/swapped.v EQCHECK_PENDING=no
	@status=$$(cat $(EQCHECK_DIR)/exit 2>/dev/null); \
	    if [ "$$status" = 1 ]; then echo "swapped outputs caught (exit 1)"; \
	    else echo "swapped outputs NOT caught (exit $${status:-none})"; exit 1; fi

# Synthesis of the release 1.2 copy, with the same script
$(REV_SYNTH_NETLIST): $(STAMPS)/rev_synth.sum | $(REV_DESIGN)
	@mkdir -p $(@D)
	$(SYNTH_TOOL) tools/synth.tcl $(@D) $(NUM_LANES) $(THREADS) $(FUNC_SDC) $(REV_RTL_FILES) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	python3 scripts/cell_counts.py $@ $(@D)/cells_by_unit.txt

# Synthesis of the release 2.2 copy, for sign-off's reference netlist and the proof's hints
$(FIX_SYNTH_NETLIST): $(STAMPS)/fix_synth.sum | $(FIX_DESIGN)
	@mkdir -p $(@D)
	$(SYNTH_TOOL) tools/synth.tcl $(@D) $(NUM_LANES) $(THREADS) $(FUNC_SDC) $(FIX_RTL_FILES) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	python3 scripts/cell_counts.py $@ $(@D)/cells_by_unit.txt

# Revision of the routed database (release 1.2), then the route checks and sign-off timing of
# every mode and corner on it, one corner a session
$(REVISION_DEF): $(STAMPS)/revision.sum $(FINAL_DEF)
	@mkdir -p $(@D)
	$(LAYOUT_RUN) -log $(@D)/revision.log flow/revision.tcl > /dev/null || { tail -5 $(@D)/revision.log; exit 1; }
	@grep -h '^REVISION' $(@D)/revision.log

$(REVISION_CHECKS): $(STAMPS)/revision_checks.sum $(REVISION_DEF)
	printf 'source flow/settings.tcl\nsource flow/read_kit.tcl\nread_db %s\nset report_dir %s\nsource flow/route_checks.tcl\n' \
	    $(REVISION_DB) $(@D) | $(LAYOUT_RUN) -log $(@D)/route_checks.log /dev/stdin > /dev/null
	for run in func:ss func:tt func:ff shift:ss shift:tt shift:ff; do \
	    FSE_MODE=$${run%:*} FSE_CORNER=$${run#*:} FSE_STAGE=revision $(LAYOUT_RUN) \
	        -log $(@D)/timing_$${run%:*}_$${run#*:}.log flow/corner_timing.tcl > /dev/null || exit 1; \
	done
	{ cat $(@D)/route_checks.txt $(@D)/*_s[s]/checks.txt $(@D)/*_t[t]/checks.txt $(@D)/*_f[f]/checks.txt; \
	  echo "route_unmatched_constraints $$(cat $(@D)/timing_*.log | grep -cE 'STA-036[0-9]|STA-0471')"; } > $@

# APB error interrupt from spares on the release 2.1 database (release 2.2): the nets by function,
# the stage, then the route checks and sign-off timing of every mode and corner, one corner a session
FIX_NETS_RUN = python3 scripts/fix_nets.py --netlist $(SPARE_NETLIST) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS))

$(FIX_DEF): $(STAMPS)/fix.sum $(SPARE_DEF)
	@mkdir -p $(@D)
	$(FIX_NETS_RUN) --out $(@D)/nets.tsv
	$(LAYOUT_RUN) -log $(@D)/fix.log flow/fix.tcl > /dev/null || { tail -5 $(@D)/fix.log; exit 1; }
	@grep -h '^FIX ' $(@D)/fix.log
	@cmp -s $(@D)/used_spares.tsv $(FIX_USED_SPARES) \
	    || { diff $(@D)/used_spares.tsv $(FIX_USED_SPARES); echo "fix: the used spares differ from $(FIX_USED_SPARES)"; exit 1; }

$(FIX_CHECKS): $(STAMPS)/fix_checks.sum $(FIX_DEF)
	printf 'source flow/settings.tcl\nsource flow/read_kit.tcl\nread_db %s\nset report_dir %s\nsource flow/route_checks.tcl\n' \
	    $(FIX_DB) $(@D) | $(LAYOUT_RUN) -log $(@D)/route_checks.log /dev/stdin > /dev/null
	for run in func:ss func:tt func:ff shift:ss shift:tt shift:ff; do \
	    FSE_MODE=$${run%:*} FSE_CORNER=$${run#*:} FSE_STAGE=fix $(LAYOUT_RUN) \
	        -log $(@D)/timing_$${run%:*}_$${run#*:}.log flow/corner_timing.tcl > /dev/null || exit 1; \
	done
	{ cat $(@D)/route_checks.txt $(@D)/*_s[s]/checks.txt $(@D)/*_t[t]/checks.txt $(@D)/*_f[f]/checks.txt; \
	  echo "route_unmatched_constraints $$(cat $(@D)/timing_*.log | grep -cE 'STA-036[0-9]|STA-0471')"; } > $@

# Slack of the worst path through each changed net of the fix, in every mode and corner
.PHONY: fix-paths
fix-paths: $(FIX_DEF)
	for run in func:ss func:tt func:ff shift:ss shift:tt shift:ff; do \
	    FSE_MODE=$${run%:*} FSE_CORNER=$${run#*:} $(LAYOUT_RUN) \
	        -log $(FIX_DIR)/paths_$${run%:*}_$${run#*:}.log flow/fix_paths.tcl > /dev/null || exit 1; \
	done
	@cat $(FIX_DIR)/paths_*.txt > $(FIX_DIR)/paths.txt
	@sort -g -k5 $(FIX_DIR)/paths.txt | awk '$$5 != "none"' | head -3
	@sort -g -k4 $(FIX_DIR)/paths.txt | awk '$$4 != "none"' | head -3

# The fix stage's trial and its second run, each in a folder of its own beside links to the start
fix-trial fix-repeat: $(SPARE_DEF)
	rm -rf $(GRADE_DIR)/$@ && mkdir -p $(GRADE_DIR)/$@/fix
	ln -s $(abspath $(SPARE_DIR)) $(GRADE_DIR)/$@/spare
	ln -s $(abspath $(FLOW_DIR)/place) $(GRADE_DIR)/$@/place
	$(FIX_NETS_RUN) --out $(GRADE_DIR)/$@/fix/nets.tsv
	$(if $(filter fix-trial,$@),FSE_FIX_TRIAL=1) FSE_BUILD=$(GRADE_DIR)/$@ $(LAYOUT_RUN) -log $(GRADE_DIR)/$@/fix/fix.log \
	    flow/fix.tcl > /dev/null || { tail -5 $(GRADE_DIR)/$@/fix/fix.log; exit 1; }
	@grep -h '^FIX ' $(GRADE_DIR)/$@/fix/fix.log
	$(if $(filter fix-repeat,$@),cmp $(FIX_DEF) $(GRADE_DIR)/$@/fix/fse_fix.def && echo "fix-repeat: the same DEF from both runs")
	$(if $(filter fix-trial,$@),$(call gds_merge,$(GRADE_DIR)/$@/fix/fse_fix.def,$(GRADE_DIR)/$@/fix/fse_fix.gds,$(GRADE_DIR)/$@/fix/gds.log))

# The stage must stop on a start DEF that differs from the release 2.1 layout that was signed off:
# here a copy with one comment line more.
FIX_BAD_START_DIR := $(GRADE_DIR)/fix-bad-start
.PHONY: fix-bad-start
fix-bad-start: $(SPARE_DEF)
	@rm -rf $(FIX_BAD_START_DIR) && mkdir -p $(FIX_BAD_START_DIR)/spare $(FIX_BAD_START_DIR)/fix
	@{ cat $(SPARE_DEF); echo "# changed"; } > $(FIX_BAD_START_DIR)/spare/fse_spare.def
	@ln -s $(abspath $(SPARE_DB)) $(FIX_BAD_START_DIR)/spare/fse_spare.odb
	@if FSE_BUILD=$(FIX_BAD_START_DIR) $(LAYOUT_RUN) -log $(FIX_BAD_START_DIR)/fix/fix.log flow/fix.tcl > /dev/null 2>&1; then \
	    echo "fix-bad-start: the stage ran on a changed start"; exit 1; fi
	@grep -q "is not the release 2.1 layout" $(FIX_BAD_START_DIR)/fix/fix.log \
	    || { echo "fix-bad-start: the stage failed for another reason"; tail -3 $(FIX_BAD_START_DIR)/fix/fix.log; exit 1; }
	@echo "fix-bad-start: the stage stopped on the changed start DEF, as it must"
