# Equivalence of the release 1.2 layout netlist with the patched RTL

REV_EQCHECK_DIR = $(realpath build)$(patsubst build%,%,$(GRADE_DIR))/eqcheck-rev12
# Include after tools.mk. RELEASE=1.2 writes this netlist from the revised database, and GRADE=1500
# from the grade's final database, with the grade's synthesis for the hints.
REV_EQCHECK_NETLIST ?= $(LAYOUT_NETLIST)

# The hints are the stages of the patched synthesis, although the layout netlist is the release
# 1.1 netlist plus one gate. Those of the release 1.1 run start from the old gate read and left
# the level selector's registers without partner. The run must still give the rev-synth netlist.
REV_HINT_RTL_FILES ?= $(REV_RTL_FILES)
# The RTL that the netlist is proved against: release 2.2 has a copy of its own.
EQ_RTL_FILES ?= $(REV_RTL_FILES)
EQ_DESIGN ?= $(REV_DESIGN)
# A release built from spares names its used spares, and the proof's copy of the layout netlist gives
# its flops the names of the hint synthesis: eqcheck pairs registers by name before behaviour, and
# with the two used flops and the six IRQ_STATUS flops named otherwise it left 8,569 registers
# without partner (inconclusive after 900 s); aligned, it proved release 2.2 in 41 s.
EQ_USED_SPARES ?=
REV_HINT_NETLIST ?= $(REV_SYNTH_NETLIST)

.PHONY: rev-equivalence rev-equivalence-broken

rev-equivalence: $(REV_EQCHECK_NETLIST) $(EQ_DESIGN) $(REV_HINT_NETLIST)
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json lists none"; exit 1; }
	@test -n "$(realpath build)" || { echo "no build folder"; exit 1; }
	rm -rf $(REV_EQCHECK_DIR)/in $(REV_EQCHECK_DIR)/exit $(REV_EQCHECK_DIR)/run.log $(REV_EQCHECK_DIR)/report.json \
	    && mkdir -p $(REV_EQCHECK_DIR)/in
	$(SYNTH_TOOL) ref --top fse_top -G NUM_LANES=$(NUM_LANES) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
	    --remove-port scan_out --findings $(REV_EQCHECK_DIR)/in/findings.txt -o $(REV_EQCHECK_DIR)/in/ref.v \
	    $(EQ_RTL_FILES) > $(REV_EQCHECK_DIR)/ref.log 2>&1 || { tail -5 $(REV_EQCHECK_DIR)/ref.log; exit 1; }
	$(SYNTH_TOOL) tools/eqcheck/stages.tcl $(REV_EQCHECK_DIR)/in/synth $(NUM_LANES) $(THREADS) $(FUNC_SDC) \
	    $(REV_HINT_RTL_FILES) > $(REV_EQCHECK_DIR)/stages.log 2>&1 || { tail -5 $(REV_EQCHECK_DIR)/stages.log; exit 1; }
	@cmp -s $(REV_EQCHECK_DIR)/in/synth/fse_synth.v $(REV_HINT_NETLIST) \
	    || { echo "eqcheck: the synthesis for the hints differs from $(REV_HINT_NETLIST)"; exit 1; }
	python3 tools/eqcheck/prepare.py --netlist $(REV_EQCHECK_NETLIST) --out $(REV_EQCHECK_DIR)/in/net.v \
	    --remove-port scan_out --template tools/eqcheck/fse_rev12.yaml --job $(REV_EQCHECK_DIR)/job.yaml \
	    --threads $(THREADS) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
	    $(if $(EQ_USED_SPARES),--align-to $(REV_HINT_NETLIST) --used-spares $(EQ_USED_SPARES))
	cd $(REV_EQCHECK_DIR) && $(EQCHECK_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	    echo $$status > $(REV_EQCHECK_DIR)/exit; grep -h "Verdict" $(REV_EQCHECK_DIR)/run.log; \
	    echo "eqcheck exit $$status"; exit $$status

# The same job on a copy in which two output bits trade drivers must end as not equivalent (exit 1).
rev-equivalence-broken: $(REV_EQCHECK_NETLIST)
	@mkdir -p $(REV_EQCHECK_DIR)
	python3 tools/eqcheck/swap_outputs.py --netlist $(REV_EQCHECK_NETLIST) --out $(REV_EQCHECK_DIR)/swapped.v
	-$(MAKE) --no-print-directory rev-equivalence REV_EQCHECK_NETLIST=$(REV_EQCHECK_DIR)/swapped.v
	@status=$$(cat $(REV_EQCHECK_DIR)/exit 2>/dev/null); \
	    if [ "$$status" = 1 ]; then echo "swapped outputs caught (exit 1)"; \
	    else echo "swapped outputs NOT caught (exit $${status:-none})"; exit 1; fi
