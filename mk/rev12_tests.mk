# Release 1.2 bench case and bad lane code, judged by the sign-off bench check

REV_TESTS := build/rev12-tests
REV_TEST_JOBS ?= 4
CASE_PATCH := eco/bench_case.patch
BAD_LANE_PATCH := eco/bad_lane_code.patch
# Of 2,000 Verilator seeds, 286 and 1342 alone start a bank with queued reads but no oldest
# head and leave every other check of the patched copy quiet before the first reset.
CASE_RUN := test=resets,seed=10,verilator+rand+reset+2,verilator+seed+286
BANK_MESSAGE := queued reads but no oldest queue head
LANE_MESSAGE := gate stage holds lane code 3, past the last lane

.PHONY: rev-bench-case rev-bad-lane

# Copy $(1) with patches $(2)
define patched_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl tb design.json $(1)/
	for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done
	python3 scripts/copy_design.py $(1)
endef

# Configuration $(1) on design $(2)
define bench_config
	printf '%s\n' 'include = ["signoff/fse.limits.toml", "signoff/fse_common.toml", "signoff/fse_grade_1350.toml"]' 'design = "$(2)"' \
	    > $(REV_TESTS)/$(1).toml
endef

# Design and bench of configuration $(1)
define bench_run
	signoff run $(REV_TESTS)/$(1).toml --only design,bench -j $(REV_TEST_JOBS) -v \
	    --out $(REV_TESTS)/signoff/$(1) > $(REV_TESTS)/$(1).log 2>&1; echo $$? > $(REV_TESTS)/$(1).status
	grep -E '^(PASS|FAIL) |^ +fail |^SIGNOFF' $(REV_TESTS)/$(1).log | cut -c1-220
	grep -q '^PASS  design ' $(REV_TESTS)/$(1).log || { echo "$@: design check did not pass in $(1)"; exit 1; }
endef

# The frozen RTL must fail exactly the case run, on the bank assertion, and the patched copy pass it.
rev-bench-case:
	@test -n "$(REV_PATCHES)" || { echo "$@: no release 1.2 patches (REV_PATCHES)"; exit 1; }
	rm -rf $(REV_TESTS)/frozen && mkdir -p $(REV_TESTS)/frozen
	cp design.json $(REV_TESTS)/frozen/
	patch -s -p1 -d $(REV_TESTS)/frozen < $(CASE_PATCH)
	$(call patched_copy,$(REV_TESTS)/case,$(filter-out $(CASE_PATCH),$(REV_PATCHES)) $(CASE_PATCH))
	$(call bench_config,case_frozen,$(REV_TESTS)/frozen/design.json)
	$(call bench_config,case_rev12,$(REV_TESTS)/case/design.json)

	$(call bench_run,case_frozen)
	@log=$(REV_TESTS)/case_frozen.log; \
	test "$$(cat $(REV_TESTS)/case_frozen.status)" = 1 || { echo "$@: frozen RTL did not end in SIGNOFF FAIL"; exit 1; }; \
	grep -q '^FAIL  bench ' $$log || { echo "$@: bench check did not fail on the frozen RTL"; exit 1; }; \
	test "$$(grep -c '^ *fail ' $$log)" = 1 || { echo "$@: expected exactly one failed item"; exit 1; }; \
	grep -F ' fail run/$(CASE_RUN): ' $$log | grep -Fq '$(BANK_MESSAGE)' \
	    || { echo "$@: case run did not fail on the bank assertion"; exit 1; }
	@echo "$@: frozen RTL fails the case on \"$(BANK_MESSAGE)\""

	$(call bench_run,case_rev12)
	@log=$(REV_TESTS)/case_rev12.log; \
	test "$$(cat $(REV_TESTS)/case_rev12.status)" = 0 || { echo "$@: patched copy did not pass"; exit 1; }; \
	grep -q '^PASS  bench ' $$log || { echo "$@: bench check did not pass on the patched copy"; exit 1; }; \
	grep -Fq ' pass run/$(CASE_RUN): BENCH PASS' $$log || { echo "$@: case run missing on the patched copy"; exit 1; }
	@echo "$@: patched copy passes the case"

# Lane code 3 at the gate must fail the bench, and every failed run on the selector assertion.
rev-bad-lane:
	@test -n "$(REV_PATCHES)" || { echo "$@: no release 1.2 patches (REV_PATCHES)"; exit 1; }
	$(call patched_copy,$(REV_TESTS)/bad_lane,$(REV_PATCHES) $(BAD_LANE_PATCH))
	$(call bench_config,bad_lane,$(REV_TESTS)/bad_lane/design.json)

	$(call bench_run,bad_lane)
	@log=$(REV_TESTS)/bad_lane.log; \
	test "$$(cat $(REV_TESTS)/bad_lane.status)" = 1 || { echo "$@: bad lane code did not end in SIGNOFF FAIL"; exit 1; }; \
	grep -q '^FAIL  bench ' $$log || { echo "$@: bench check did not fail on the bad lane code"; exit 1; }; \
	failed=$$(grep -c '^ *fail ' $$log); caught=$$(grep '^ *fail run/' $$log | grep -cF '$(LANE_MESSAGE)'); \
	echo "$@: $$caught of $$failed failed items on \"$(LANE_MESSAGE)\""; \
	test "$$caught" -gt 0 && test "$$caught" = "$$failed" || { echo "$@: not every failure is the selector assertion"; exit 1; }
