# Release 2.2 bench on the release 2.1 RTL, which it must fail
# (make GRADE=1500 bench runs it on its own copy.)

FIX_BENCH_JOBS ?= 4
FIX_OLD_DIR := $(GRADE_DIR)/design22-old
FIX_OLD_OUT := $(GRADE_DIR)/signoff-fix-bench-old
FIX_OLD_LOG := $(FIX_OLD_DIR)/signoff.log
FIX_OLD_RUN := test=registers,seed=8
FIX_OLD_MESSAGE := APB_ERROR after

.PHONY: fix-bench-old-rtl

# The 2.2 copy's description with its RTL taken from the release 2.1 copy, and so the 2.2 bench.
# The release 2.1 RTL has no bit 6, so the registers run must fail on an APB_ERROR check and
# every other run must pass.
fix-bench-old-rtl: $(REV_DESIGN) $(FIX_DESIGN)
	rm -rf $(FIX_OLD_DIR) && mkdir -p $(FIX_OLD_DIR)
	sed 's#"$(FIX_DESIGN_DIR)/rtl/#"$(REV_DIR)/rtl/#' $(FIX_DESIGN) > $(FIX_OLD_DIR)/design.json
	@! grep -q '"$(FIX_DESIGN_DIR)/rtl/' $(FIX_OLD_DIR)/design.json || { echo "$@: release 2.2 RTL left in the description"; exit 1; }
	@grep -q '"$(REV_DIR)/rtl/fse_apb_regs.sv"' $(FIX_OLD_DIR)/design.json || { echo "$@: no release 2.1 register file"; exit 1; }

	@if signoff run signoff/fse_1500_fix.toml --only lock,design,bench -D design=$(FIX_OLD_DIR) -j $(FIX_BENCH_JOBS) -v \
	    --out $(FIX_OLD_OUT) > $(FIX_OLD_LOG) 2>&1; then echo "$@: the release 2.1 RTL passed the 2.2 bench"; exit 1; fi
	@grep -E '^(PASS|FAIL) |^ +fail |^SIGNOFF' $(FIX_OLD_LOG) | cut -c1-220
	@grep -q '^PASS  design ' $(FIX_OLD_LOG) || { echo "$@: design check did not pass"; exit 1; }
	@grep -q '^FAIL  bench ' $(FIX_OLD_LOG) || { echo "$@: bench check did not fail"; exit 1; }
	@grep -F ' fail run/$(FIX_OLD_RUN): ' $(FIX_OLD_LOG) | grep -Fq '$(FIX_OLD_MESSAGE)' \
	    || { echo "$@: the registers run did not fail on an APB_ERROR check"; exit 1; }
	@test "$$(grep -c '^ *fail ' $(FIX_OLD_LOG))" = 1 || { echo "$@: a run other than registers failed"; exit 1; }
	@echo "$@: the release 2.1 RTL fails the registers run on \"$(FIX_OLD_MESSAGE)\""
