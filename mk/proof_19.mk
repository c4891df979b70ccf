# Proof that mutant 19 changes no output of the level selector

SHELL := /bin/bash
PROOF_19_THREADS ?= 3
PROOF_19_DIR := build/formal/mutant_19
PROOF_19_BAD_DIR := build/formal/mutant_19_bad
PROOF_19_RTL := $(PROOF_RTL)/fse_pkg.sv $(PROOF_RTL)/fse_level_sel_square.sv $(PROOF_RTL)/fse_level_sel_coord.sv \
	$(PROOF_RTL)/fse_level_sel_issue.sv $(PROOF_RTL)/fse_level_sel.sv
PROOF_19_FILES := tests/formal/mutant_19.sv tests/formal/mutant_19_pairs.py tests/formal/mutant_19.sby

.PHONY: proof-19 proof-19-bad proof-19-run proof-19-bad-run

# Folder with both copies and the flattened miter ($(1) folder, $(2) patch)
define proof_19_prepare
	rm -rf $(1) && mkdir -p $(1)
	cp $(PROOF_19_RTL) $(PROOF_19_FILES) $(1)/
	cp $(PROOF_RTL)/fse_level_sel.sv $(1)/fse_level_sel_mutant.sv
	patch -s $(1)/fse_level_sel_mutant.sv $(2)
	cd $(1) && TMPDIR=/tmp yosys -q -y mutant_19_pairs.py > pairs.log 2>&1 || { tail -3 pairs.log; exit 1; }
	tail -1 $(1)/pairs.log
endef

proof-19:
	@start=$$(date +%s); \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory proof-19-run; status=$$?; \
	echo "proof-19: wall time $$(( $$(date +%s) - start )) s"; exit $$status

proof-19-run:
	$(call proof_19_prepare,$(PROOF_19_DIR),tests/formal/mutant_19.patch)
	cd $(PROOF_19_DIR) && TMPDIR=/tmp sby -f -j $(PROOF_19_THREADS) mutant_19.sby prove stale > sby.log 2>&1 || true
	@grep -q 'DONE (PASS' $(PROOF_19_DIR)/mutant_19_prove/logfile.txt \
	    && grep -q 'successful proof by k-induction' $(PROOF_19_DIR)/mutant_19_prove/logfile.txt \
	    || { echo "proof-19: prove did not pass"; tail -5 $(PROOF_19_DIR)/sby.log; exit 1; }
	@grep -q 'DONE (PASS' $(PROOF_19_DIR)/mutant_19_stale/logfile.txt \
	    && grep -q 'Reached cover statement .*covered_stale_0' $(PROOF_19_DIR)/mutant_19_stale/logfile.txt \
	    && grep -q 'Reached cover statement .*covered_stale_1' $(PROOF_19_DIR)/mutant_19_stale/logfile.txt \
	    || { echo "proof-19: the copies were never seen to differ"; tail -5 $(PROOF_19_DIR)/sby.log; exit 1; }
	@grep 'DONE' $(PROOF_19_DIR)/sby.log

# The bad copy must fail the same proof, and the output checks alone must catch it.
proof-19-bad:
	@start=$$(date +%s); \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory proof-19-bad-run; status=$$?; \
	echo "proof-19-bad: wall time $$(( $$(date +%s) - start )) s"; exit $$status

proof-19-bad-run:
	$(call proof_19_prepare,$(PROOF_19_BAD_DIR),tests/formal/mutant_19_bad.patch)
	cd $(PROOF_19_BAD_DIR) && TMPDIR=/tmp sby -f -j $(PROOF_19_THREADS) mutant_19.sby prove outputs > sby.log 2>&1 || true
	@grep -q 'DONE (FAIL' $(PROOF_19_BAD_DIR)/mutant_19_prove/logfile.txt \
	    || { echo "proof-19-bad: prove did not fail"; tail -5 $(PROOF_19_BAD_DIR)/sby.log; exit 1; }
	@grep -q 'DONE (FAIL' $(PROOF_19_BAD_DIR)/mutant_19_outputs/logfile.txt \
	    && grep -q 'failed assertion mutant_19.check_outputs_equal' $(PROOF_19_BAD_DIR)/mutant_19_outputs/logfile.txt \
	    || { echo "proof-19-bad: the output checks did not fail"; tail -5 $(PROOF_19_BAD_DIR)/sby.log; exit 1; }
	@grep 'failed assertion\|DONE' $(PROOF_19_BAD_DIR)/sby.log
