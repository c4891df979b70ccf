# Tool commands of the physical flow, included by the top-level Makefile

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr

# Synthesis
$(SYNTH_NETLIST): $(STAMPS)/synth.sum | $(REV_DESIGN)
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json lists none"; exit 1; }
	@mkdir -p $(@D)
	$(SYNTH_TOOL) tools/synth.tcl $(@D) $(NUM_LANES) $(THREADS) $(FUNC_SDC) $(SYNTH_RTL_FILES) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	python3 scripts/cell_counts.py $@ $(@D)/cells_by_unit.txt

# Cell counts at another lane count, in a folder of their own (make synth-lanes-2, synth-lanes-4)
synth-lanes-%:
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json lists none"; exit 1; }
	@mkdir -p $(FLOW_DIR)/synth_lanes$*
	$(SYNTH_TOOL) tools/synth.tcl $(FLOW_DIR)/synth_lanes$* $* $(THREADS) $(FUNC_SDC) $(SYNTH_RTL_FILES) \
	    > $(FLOW_DIR)/synth_lanes$*/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/synth_lanes$*/synth.log; exit 1; }
	python3 scripts/cell_counts.py $(FLOW_DIR)/synth_lanes$*/fse_synth.v $(FLOW_DIR)/synth_lanes$*/cells_by_unit.txt

# Layout stages
LAYOUT_RUN = $(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sum $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	$(LAYOUT_RUN) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null

$(PDN_DB): $(STAMPS)/pdn.sum $(FLOORPLAN_DB)
	@mkdir -p $(@D)
	$(LAYOUT_RUN) -log $(@D)/pdn.log flow/pdn.tcl > /dev/null

$(SCAN_DB): $(STAMPS)/scan.sum $(PDN_DB)
	@mkdir -p $(@D)
	$(LAYOUT_RUN) -log $(@D)/scan.log flow/scan_swap.tcl > /dev/null

# The database is kept for later stages; the DEF is for the picture and the early check.
$(PLACE_DEF): $(STAMPS)/place.sum $(SCAN_DB)
	@mkdir -p $(@D)
	$(LAYOUT_RUN) -log $(@D)/place.log flow/place.tcl > /dev/null

# Simulator for the four-state reset check
RESET_X_SIM ?= poppy sim -f {files} --top {top}

# Netlist of the last layout stage
# The scan shift and the equivalence check read it. Taps and fill have no function and stay out.
LAST_DB ?= $(FLOW_DIR)/final/fse_final.odb
LAST_DB_TARGET ?= $(FINAL_DEF)
SCAN_CHECK_DIR ?= $(GRADE_DIR)/scan-check
LAYOUT_NETLIST := $(SCAN_CHECK_DIR)/fse_layout.v

$(LAYOUT_NETLIST): $(LAST_DB_TARGET)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $(LAST_DB) $@ \
	    | $(LAYOUT_RUN) -log $(@D)/netlist.log /dev/stdin > /dev/null

# Cell libraries of the flow, for models and the equivalence check
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS = $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach vt,LVT SLVT,\
    $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS = $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram7_64x256.lib

# Simulation models of the cells without delays
# Clock gates get none from the libraries, so the shift uses the project's own (sim/models).
CELL_MODELS := $(SCAN_CHECK_DIR)/cells.v

$(CELL_MODELS):
	@mkdir -p $(@D)
	$(SYNTH_TOOL) models $(addprefix --lib ,$(CELL_LIBS)) -o $@ > $(@D)/models.log 2>&1 \
	    || { tail -5 $(@D)/models.log; exit 1; }

# Simulator for the scan shift
SCAN_SHIFT_SIM ?= poppy sim -f {files} --top {top}

# Equivalence checker
# eqcheck refuses paths through a symbolic link (build is one) and inputs in its working folder,
# so a proof runs in the real folder with its inputs one folder below (tools/rev12_equivalence.mk).
EQCHECK_TOOL ?= eqcheck

# Clock tree, routing, ECO and fill
$(CTS_DB): $(STAMPS)/cts.sum $(PLACE_DEF)
	@mkdir -p $(@D)
	$(LAYOUT_RUN) -log $(@D)/cts.log flow/cts.tcl > /dev/null

$(ROUTE_DB): $(STAMPS)/route.sum $(CTS_DB)
	@mkdir -p $(@D)
	$(LAYOUT_RUN) -log $(@D)/route.log flow/route.tcl > /dev/null

# ECO sessions with both corners, then hold chains a mode and corner at a time, the checks of
# the routed database, and sign-off timing at each mode and corner, one corner a session.
# Constraints that match nothing show only as warnings of the timer while the SDC is read.
$(ROUTE_CHECKS): $(STAMPS)/eco.sum $(ROUTE_DB)
	@mkdir -p $(@D)
	for run in func:both shift:both func:tt func:ff shift:tt shift:ff; do \
	    FSE_ECO_MODE=$${run%:*} FSE_ECO_CORNER=$${run#*:} $(LAYOUT_RUN) \
	        -log $(@D)/eco_$${run%:*}_$${run#*:}.log flow/eco.tcl > /dev/null || exit 1; \
	done
	printf 'source flow/settings.tcl\nsource flow/read_kit.tcl\nread_db %s\nset report_dir %s\nsource flow/route_checks.tcl\n' \
	    $(FLOW_DIR)/eco/fse_eco.odb $(@D) | $(LAYOUT_RUN) -log $(@D)/route_checks.log /dev/stdin > /dev/null
	for run in func:ss func:tt func:ff shift:ss shift:tt shift:ff; do \
	    FSE_MODE=$${run%:*} FSE_CORNER=$${run#*:} FSE_STAGE=eco $(LAYOUT_RUN) \
	        -log $(@D)/timing_$${run%:*}_$${run#*:}.log flow/corner_timing.tcl > /dev/null || exit 1; \
	done
	{ cat $(@D)/route_checks.txt $(@D)/*_s[s]/checks.txt $(@D)/*_t[t]/checks.txt $(@D)/*_f[f]/checks.txt; \
	  echo "route_unmatched_constraints $$(cat $(@D)/eco_*.log $(@D)/timing_*.log | grep -cE 'STA-036[0-9]|STA-0471')"; } > $@

$(FINAL_DEF): $(STAMPS)/final.sum $(ROUTE_CHECKS)
	@mkdir -p $(@D)
	$(LAYOUT_RUN) -log $(@D)/final.log flow/final.tcl > /dev/null

# Spare cells on the grade's routed database (release 2.1), then the route checks and sign-off
# timing of every mode and corner on it, one corner a session
$(SPARE_DEF): $(STAMPS)/spare.sum $(FINAL_DEF)
	@mkdir -p $(@D)
	$(LAYOUT_RUN) -log $(@D)/spare.log flow/spare.tcl > /dev/null || { tail -5 $(@D)/spare.log; exit 1; }
	@grep -h '^SPARE [a-z]' $(@D)/spare.log | grep -v '^SPARE spare_i\|^SPARE rerouted'

$(SPARE_CHECKS): $(STAMPS)/spare_checks.sum $(SPARE_DEF)
	printf 'source flow/settings.tcl\nsource flow/read_kit.tcl\nread_db %s\nset report_dir %s\nsource flow/route_checks.tcl\n' \
	    $(SPARE_DB) $(@D) | $(LAYOUT_RUN) -log $(@D)/route_checks.log /dev/stdin > /dev/null
	for run in func:ss func:tt func:ff shift:ss shift:tt shift:ff; do \
	    FSE_MODE=$${run%:*} FSE_CORNER=$${run#*:} FSE_STAGE=spare $(LAYOUT_RUN) \
	        -log $(@D)/timing_$${run%:*}_$${run#*:}.log flow/corner_timing.tcl > /dev/null || exit 1; \
	done
	{ cat $(@D)/route_checks.txt $(@D)/*_s[s]/checks.txt $(@D)/*_t[t]/checks.txt $(@D)/*_f[f]/checks.txt; \
	  echo "route_unmatched_constraints $$(cat $(@D)/timing_*.log | grep -cE 'STA-036[0-9]|STA-0471')"; } > $@

# A second run of the stage, in a folder of its own, must write the same DEF.
spare-repeat: $(SPARE_DEF)
	rm -rf $(SPARE_REPEAT_DIR) && mkdir -p $(SPARE_REPEAT_DIR)/spare
	ln -s $(abspath $(FLOW_DIR)/final) $(SPARE_REPEAT_DIR)/final
	FSE_BUILD=$(SPARE_REPEAT_DIR) $(LAYOUT_RUN) -log $(SPARE_REPEAT_DIR)/spare/spare.log flow/spare.tcl > /dev/null \
	    || { tail -5 $(SPARE_REPEAT_DIR)/spare/spare.log; exit 1; }
	cmp $(SPARE_DEF) $(SPARE_REPEAT_DIR)/spare/fse_spare.def && echo "spare-repeat: the same DEF from both runs"

# Trial: the first island alone, in a folder of its own that also holds the synthesis and the
# release 2.0 layout, for partial sign-off runs with -D flow=$(SPARE_TRIAL_DIR)
spare-trial: $(FINAL_DEF)
	rm -rf $(SPARE_TRIAL_DIR) && mkdir -p $(SPARE_TRIAL_DIR)/spare
	ln -s $(abspath $(FLOW_DIR)/final) $(SPARE_TRIAL_DIR)/final
	ln -s $(abspath $(FLOW_DIR)/synth) $(SPARE_TRIAL_DIR)/synth
	FSE_SPARE_TRIAL=1 FSE_BUILD=$(SPARE_TRIAL_DIR) $(LAYOUT_RUN) -log $(SPARE_TRIAL_DIR)/spare/spare.log flow/spare.tcl \
	    > /dev/null || { tail -5 $(SPARE_TRIAL_DIR)/spare/spare.log; exit 1; }
	$(call gds_merge,$(SPARE_TRIAL_DIR)/spare/fse_spare.def,$(SPARE_TRIAL_DIR)/spare/fse_spare.gds,$(SPARE_TRIAL_DIR)/spare/gds.log)
