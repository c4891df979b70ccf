# Hand-off views of the final layout, and their read-back by the router and the timer

HANDOFF_DB ?= $(FLOW_DIR)/final/fse_final.odb
HANDOFF_GDS ?= $(FINAL_GDS)
# The stage's spare list of a layout with spares, which the delivered list must equal
HANDOFF_SPARES ?=
# The committed list of used spares of a release built from spares, which the hand-off's view must match
HANDOFF_USED_SPARES ?=
HANDOFF_OUT ?= $(GRADE_DIR)/handoff
HANDOFF_CHECK_DIR = $(HANDOFF_OUT)/check
HANDOFF_THREADS ?= 2
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff
# Shift has no model among the views. clk_scan enters at both clock ports, and the timer's shift model
# relates every arc to clk_apb, with the core ports' hold and output arcs 30 ps (SS) and 16 ps (FF)
# above flat timing. It is written into work/ for comparison only.
HANDOFF_MODEL_MODES := func
HANDOFF_CHECK = python3 scripts/handoff_check.py check --views $(HANDOFF_OUT) --reports $(HANDOFF_CHECK_DIR) \
    --model-modes "$(HANDOFF_MODEL_MODES)"

.PHONY: handoff handoff-check handoff-check-selftest

handoff handoff-check handoff-check-selftest: THREADS = $(HANDOFF_THREADS)

# The layout inputs are checked here rather than named as prerequisites, so that this target
# never starts a layout stage. The GDS is copied, not linked, since the flow rewrites its file in place.
handoff:
	@for input in $(HANDOFF_DB) $(HANDOFF_GDS); do \
	    test -s $$input || { echo "handoff: missing input $$input"; exit 1; }; done
	rm -rf $(HANDOFF_OUT) && mkdir -p $(HANDOFF_OUT)/work
	cp $(HANDOFF_DB) $(HANDOFF_OUT)/fse.odb
	cp $(HANDOFF_GDS) $(HANDOFF_OUT)/fse.gds
	FSE_HANDOFF_DB=$(HANDOFF_OUT)/fse.odb FSE_HANDOFF_OUT=$(HANDOFF_OUT) \
	    $(LAYOUT_RUN) -log $(HANDOFF_OUT)/work/views.log flow/handoff.tcl > /dev/null \
	    || { tail -5 $(HANDOFF_OUT)/work/views.log; exit 1; }
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do for step in sdc model; do \
	    log=$(HANDOFF_OUT)/work/$${step}_$${mode}_$$corner.log; \
	    models=$(HANDOFF_OUT)/work; case " $(HANDOFF_MODEL_MODES) " in *" $$mode "*) models=$(HANDOFF_OUT);; esac; \
	    FSE_HANDOFF_DB=$(HANDOFF_OUT)/fse.odb FSE_HANDOFF_OUT=$(HANDOFF_OUT) FSE_MODEL_DIR=$$models FSE_MODE=$$mode FSE_CORNER=$$corner \
	    FSE_HANDOFF_STEP=$$step $(LAYOUT_RUN) -log $$log flow/handoff_timing.tcl > /dev/null \
	        || { echo "handoff: $$step $$mode $$corner failed"; tail -5 $$log; exit 1; }; \
	    grep -h '^HANDOFF' $$log; \
	done; done; done
	@ls -l $(HANDOFF_OUT) | grep -v '^total\|work$$'

# Every view read back by the tool that consumes it, then compared by scripts/handoff_check.py
handoff-check:
	rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	@run() { log=$(HANDOFF_CHECK_DIR)/$$1.log; shift; \
	    env FSE_HANDOFF_OUT=$(HANDOFF_OUT) FSE_CHECK_DIR=$(HANDOFF_CHECK_DIR) "$$@" \
	        $(LAYOUT_RUN) -log $$log scripts/handoff_check.tcl > /dev/null \
	        || { echo "handoff-check: session $$log failed"; tail -5 $$log; exit 1; }; }; \
	run lef FSE_CHECK_STEP=lef || exit 1; \
	for mode in $(HANDOFF_MODEL_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    run liberty_$${mode}_$$corner FSE_CHECK_STEP=liberty FSE_CHECK_MODEL=fse_$${mode}_$$corner || exit 1; \
	done; done; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    for variant in delivered undriven; do \
	        run flat_$${mode}_$${corner}_$$variant FSE_CHECK_STEP=flat FSE_MODE=$$mode FSE_CORNER=$$corner \
	            FSE_CHECK_VARIANT=$$variant || exit 1; \
	    done; \
	done; done
	$(HANDOFF_CHECK) | tee $(HANDOFF_CHECK_DIR)/summary.txt; exit $${PIPESTATUS[0]}
ifneq ($(HANDOFF_SPARES),)
	@cmp $(HANDOFF_SPARES) $(HANDOFF_OUT)/fse_spares.tsv || { echo "handoff-check: the spare list differs from the stage's"; exit 1; }
ifneq ($(HANDOFF_USED_SPARES),)
	python3 scripts/handoff_check.py used-spares --view $(HANDOFF_OUT)/fse_spares_used.tsv --list $(HANDOFF_USED_SPARES)
	python3 scripts/spare_check.py --settings flow/spare_settings.tcl --def $(HANDOFF_OUT)/fse.def \
	    --netlist $(HANDOFF_OUT)/fse.v --list $(HANDOFF_OUT)/fse_spares.tsv --report $(HANDOFF_CHECK_DIR)/spares.txt \
	    --used $(HANDOFF_USED_SPARES)
else
	@test ! -e $(HANDOFF_OUT)/fse_spares_used.tsv || { echo "handoff-check: used spares in a release that lists none"; exit 1; }
	python3 scripts/spare_check.py --settings flow/spare_settings.tcl --def $(HANDOFF_OUT)/fse.def \
	    --netlist $(HANDOFF_OUT)/fse.v --list $(HANDOFF_OUT)/fse_spares.tsv --report $(HANDOFF_CHECK_DIR)/spares.txt
endif
else
	@test ! -e $(HANDOFF_OUT)/fse_spares.tsv || { echo "handoff-check: a spare list for a layout without spares"; exit 1; }
endif

# The comparison must fail on a model with one altered arc, and on a missing view, for that reason.
HANDOFF_SELFTEST = $(HANDOFF_OUT)/selftest
expect_handoff_failure = if $(1) > $(HANDOFF_SELFTEST)/$(2).txt 2>&1; then echo "$(2): passed a bad input"; exit 1; fi; \
	grep -q $(3) $(HANDOFF_SELFTEST)/$(2).txt || { echo "$(2): failed for another reason"; cat $(HANDOFF_SELFTEST)/$(2).txt; exit 1; }; \
	echo "$(2): failed as it must"

handoff-check-selftest:
	@test -s $(HANDOFF_CHECK_DIR)/summary.txt || { echo "run make handoff-check first"; exit 1; }
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	@python3 scripts/handoff_check.py alter-arc --lib $(HANDOFF_OUT)/fse_func_ss.lib --out $(HANDOFF_SELFTEST)/fse_func_ss.lib \
	    --pin 'axi_rdata[5]' --timing-type setup_rising --add 20
	@$(call expect_handoff_failure,$(HANDOFF_CHECK) --model fse_func_ss=$(HANDOFF_SELFTEST)/fse_func_ss.lib,altered_arc,\
	    "func ss: axi_rdata\[5\] setup from clk_core: model .* outside tolerance")
	@$(call expect_handoff_failure,python3 scripts/handoff_check.py check --views $(HANDOFF_SELFTEST)/absent --reports $(HANDOFF_CHECK_DIR),missing_view,\
	    "missing input")
