# Proof that mutant 18 changes no output of the fill unit

SHELL := /bin/bash
PROOF_18_THREADS ?= 3
PROOF_18_DIR := build/formal/mutant_18
PROOF_18_BAD_DIR := build/formal/mutant_18_bad
PROOF_18_RTL := $(PROOF_RTL)/fse_pkg.sv $(PROOF_RTL)/fse_reset_sync.sv $(PROOF_RTL)/fse_sync.sv $(PROOF_RTL)/fse_clock_gate.sv \
	$(PROOF_RTL)/fse_clock_ctrl.sv $(PROOF_RTL)/fse_fill.sv sim/models/ICGx2_ASAP7_75t_L.v
PROOF_18_FILES := tests/formal/mutant_18.sv tests/formal/mutant_18_clock.v
PROOF_18_TASKS := lemma lemma_free prove prove_free

.PHONY: proof-18 proof-18-bad proof-18-run proof-18-bad-run

# Folder with the design and a patched, renamed copy of the fill and its synchronizer
# ($(1) folder, $(2) patch)
define proof_18_prepare
	rm -rf $(1) && mkdir -p $(1)/src
	cp $(PROOF_18_RTL) $(PROOF_18_FILES) $(1)/src/
	cp $(PROOF_RTL)/fse_fill.sv $(1)/src/fse_fill_mutant.sv
	cp $(PROOF_RTL)/fse_reset_sync.sv $(1)/src/fse_reset_sync_mutant.sv
	patch -s -d $(1)/src -p1 < $(2)
	cp tests/formal/mutant_18.sby $(1)/
endef

proof-18:
	@start=$$(date +%s); \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory proof-18-run; status=$$?; \
	echo "proof-18: wall time $$(( $$(date +%s) - start )) s"; exit $$status

proof-18-run:
	$(call proof_18_prepare,$(PROOF_18_DIR),tests/formal/mutant_18.patch)
	cd $(PROOF_18_DIR) && TMPDIR=/tmp timeout 3000 sby -f -j $(PROOF_18_THREADS) mutant_18.sby $(PROOF_18_TASKS) \
	    > sby.log 2>&1 || true
	@for task in lemma lemma_free; do \
	    grep -q 'DONE (PASS' $(PROOF_18_DIR)/mutant_18_$$task/logfile.txt \
	    && grep -q 'Property proved' $(PROOF_18_DIR)/mutant_18_$$task/logfile.txt \
	    || { echo "proof-18: $$task did not pass"; tail -5 $(PROOF_18_DIR)/sby.log; exit 1; }; done
	@for task in prove prove_free; do \
	    grep -q 'DONE (PASS' $(PROOF_18_DIR)/mutant_18_$$task/logfile.txt \
	    && grep -q 'successful proof by k-induction' $(PROOF_18_DIR)/mutant_18_$$task/logfile.txt \
	    || { echo "proof-18: $$task did not pass"; tail -5 $(PROOF_18_DIR)/sby.log; exit 1; }; done
	@grep 'DONE' $(PROOF_18_DIR)/sby.log

# The bad copy drops the asynchronous clear of the port synchronizer, and its outputs must differ
# at the next reset after the first one. The true mutant's outputs must differ once the reset may
# be shorter than a core cycle. The cover shows that the two enables do differ after a reset of
# the specified length, so the proof is not vacuous; it takes about six minutes, so it runs here
# and not in every landing.
proof-18-bad:
	@start=$$(date +%s); \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory proof-18-bad-run; status=$$?; \
	echo "proof-18-bad: wall time $$(( $$(date +%s) - start )) s"; exit $$status

proof-18-bad-run:
	rm -rf $(PROOF_18_BAD_DIR)
	$(call proof_18_prepare,$(PROOF_18_BAD_DIR)/patch,tests/formal/mutant_18_bad.patch)
	$(call proof_18_prepare,$(PROOF_18_BAD_DIR)/pulse,tests/formal/mutant_18.patch)
	cd $(PROOF_18_BAD_DIR)/patch && TMPDIR=/tmp timeout 1200 sby -f -j $(PROOF_18_THREADS) mutant_18.sby reach \
	    > sby.log 2>&1 || true
	cd $(PROOF_18_BAD_DIR)/pulse && TMPDIR=/tmp timeout 1200 sby -f -j $(PROOF_18_THREADS) mutant_18.sby short_pulse window \
	    > sby.log 2>&1 || true
	@grep -q 'DONE (FAIL' $(PROOF_18_BAD_DIR)/patch/mutant_18_reach/logfile.txt \
	    && grep -q 'failed assertion' $(PROOF_18_BAD_DIR)/patch/mutant_18_reach/logfile.txt \
	    || { echo "proof-18-bad: the bad copy did not fail"; tail -5 $(PROOF_18_BAD_DIR)/patch/sby.log; exit 1; }
	@grep -q 'DONE (FAIL' $(PROOF_18_BAD_DIR)/pulse/mutant_18_short_pulse/logfile.txt \
	    && grep -q 'failed assertion' $(PROOF_18_BAD_DIR)/pulse/mutant_18_short_pulse/logfile.txt \
	    || { echo "proof-18-bad: the short reset did not fail"; tail -5 $(PROOF_18_BAD_DIR)/pulse/sby.log; exit 1; }
	@grep -q 'DONE (PASS' $(PROOF_18_BAD_DIR)/pulse/mutant_18_window/logfile.txt \
	    && grep -q 'Reached cover statement' $(PROOF_18_BAD_DIR)/pulse/mutant_18_window/logfile.txt \
	    || { echo "proof-18-bad: the enables were never seen to differ"; tail -5 $(PROOF_18_BAD_DIR)/pulse/sby.log; exit 1; }
	@grep -h 'failed assertion\|DONE' $(PROOF_18_BAD_DIR)/patch/sby.log $(PROOF_18_BAD_DIR)/pulse/sby.log
