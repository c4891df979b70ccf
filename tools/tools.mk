# Tool commands of the physical flow, included by the top-level Makefile

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr

# Synthesis
$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json lists none"; exit 1; }
	@mkdir -p $(@D)
	$(SYNTH_TOOL) tools/synth.tcl $(@D) $(NUM_LANES) $(THREADS) constraints/fse_func.sdc $(RTL_FILES) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	python3 scripts/cell_counts.py $@ $(@D)/cells_by_unit.txt

# Cell counts at four lanes, in a folder of their own
synth-lanes4:
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json lists none"; exit 1; }
	@mkdir -p $(FLOW_DIR)/synth_lanes4
	$(SYNTH_TOOL) tools/synth.tcl $(FLOW_DIR)/synth_lanes4 4 $(THREADS) constraints/fse_func.sdc $(RTL_FILES) \
	    > $(FLOW_DIR)/synth_lanes4/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/synth_lanes4/synth.log; exit 1; }
	python3 scripts/cell_counts.py $(FLOW_DIR)/synth_lanes4/fse_synth.v $(FLOW_DIR)/synth_lanes4/cells_by_unit.txt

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
