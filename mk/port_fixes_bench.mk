# The bench of the port fixes on the RTL of the release before them, which it must fail
# The grade's copy of the description with its RTL taken from a copy without eco/port_fixes.patch:
# exactly the runs that carry the new tests must fail, each on its own message, and every other
# run must pass.

PORT_OLD_DIR := $(GRADE_DIR)/design-old-rtl
PORT_OLD_OUT := $(GRADE_DIR)/signoff-port-fixes-old
PORT_OLD_LOG := $(PORT_OLD_DIR)/signoff.log
PORT_OLD_JOBS ?= 4
PORT_OLD_PATCHES := eco/lane_full.patch $(if $(GRADE_PERIOD_NS),eco/apb_error.patch)
# Each run that carries a new test, and the message that it must fail on
PORT_OLD_AXI_RUN := test=axi_error,seed=6
PORT_OLD_AXI_MESSAGE := AXI_ERROR after a beat in blanking
PORT_OLD_EARLY_MESSAGE := before its next AR
PORT_OLD_RESET_RUN := test=reset_core,seed=9
PORT_OLD_RESET_MESSAGE := u_packer.stream_holds
PORT_OLD_GAP_RUN := test=gaze,seed=2
PORT_OLD_GAP_MESSAGE := pix_valid low at

.PHONY: port-fixes-bench-old

port-fixes-bench-old: $(REV_DESIGN)
	rm -rf $(PORT_OLD_DIR) && mkdir -p $(PORT_OLD_DIR)
	cp -r rtl $(PORT_OLD_DIR)/
	for patch in $(PORT_OLD_PATCHES); do patch -s -p1 -d $(PORT_OLD_DIR) < $$patch || exit 1; done
	sed 's#"$(REV_DIR)/rtl/#"$(PORT_OLD_DIR)/rtl/#' $(REV_DESIGN) > $(PORT_OLD_DIR)/design.json
	@! grep -q '"$(REV_DIR)/rtl/' $(PORT_OLD_DIR)/design.json || { echo "$@: patched RTL left in the description"; exit 1; }
	@if signoff run $(SIGNOFF_CONFIG) --only design,bench -D design=$(PORT_OLD_DIR) -j $(PORT_OLD_JOBS) -v \
	    --out $(PORT_OLD_OUT) > $(PORT_OLD_LOG) 2>&1; then echo "$@: the RTL without the fixes passed the bench"; exit 1; fi
	@grep -E '^(PASS|FAIL) |^ +fail |^SIGNOFF' $(PORT_OLD_LOG) | cut -c1-220
	@grep -q '^PASS  design ' $(PORT_OLD_LOG) || { echo "$@: design check did not pass"; exit 1; }
	@grep -q '^FAIL  bench ' $(PORT_OLD_LOG) || { echo "$@: bench check did not fail"; exit 1; }
	@test "$$(grep -c '^ *fail run/' $(PORT_OLD_LOG))" = 3 || { echo "$@: not exactly three runs failed"; exit 1; }
	@for pair in '$(PORT_OLD_AXI_RUN)|$(PORT_OLD_AXI_MESSAGE)' '$(PORT_OLD_AXI_RUN)|$(PORT_OLD_EARLY_MESSAGE)' \
	    '$(PORT_OLD_RESET_RUN)|$(PORT_OLD_RESET_MESSAGE)' \
	    '$(PORT_OLD_GAP_RUN)|$(PORT_OLD_GAP_MESSAGE)'; do \
	    run=$${pair%%|*}; message=$${pair#*|}; \
	    grep -F " fail run/$$run: " $(PORT_OLD_LOG) | grep -Fq "$$message" \
	        || grep -Fq "$$message" $(PORT_OLD_OUT)/bench/run.$$run.log \
	        || { echo "$@: run $$run did not fail on \"$$message\""; exit 1; }; \
	    echo "$@: $$run fails on \"$$message\""; \
	done

# The multicycle path on u_fill.idle_beat rests on the assertion idle_beat_phase, which must fail
# on a copy whose enable is registered in the other divider phase (eco/bad_idle_phase.patch).
PORT_BAD_DIR := $(GRADE_DIR)/design-bad-phase
PORT_BAD_OUT := $(GRADE_DIR)/signoff-bad-phase
PORT_BAD_LOG := $(PORT_BAD_DIR)/signoff.log
PORT_BAD_MESSAGE := idle beat capture enabled outside

.PHONY: port-fixes-bad-phase

port-fixes-bad-phase: $(REV_DESIGN)
	rm -rf $(PORT_BAD_DIR) && mkdir -p $(PORT_BAD_DIR)
	cp -r $(REV_DIR)/rtl $(PORT_BAD_DIR)/
	patch -s -p1 -d $(PORT_BAD_DIR) < eco/bad_idle_phase.patch
	sed 's#"$(REV_DIR)/rtl/#"$(PORT_BAD_DIR)/rtl/#' $(REV_DESIGN) > $(PORT_BAD_DIR)/design.json
	@if signoff run $(SIGNOFF_CONFIG) --only design,bench -D design=$(PORT_BAD_DIR) -j $(PORT_OLD_JOBS) -v \
	    --out $(PORT_BAD_OUT) > $(PORT_BAD_LOG) 2>&1; then echo "$@: the bad phase passed the bench"; exit 1; fi
	@grep -q '^FAIL  bench ' $(PORT_BAD_LOG) || { echo "$@: bench check did not fail"; exit 1; }
	@grep -lF '$(PORT_BAD_MESSAGE)' $(PORT_BAD_OUT)/bench/run.*.log > /dev/null \
	    || { echo "$@: no run failed on \"$(PORT_BAD_MESSAGE)\""; exit 1; }
	@echo "$@: the assertion idle_beat_phase fails on the bad phase in $$(grep -lF '$(PORT_BAD_MESSAGE)' $(PORT_BAD_OUT)/bench/run.*.log | wc -l) runs"
