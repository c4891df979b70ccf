# Proof that mutant 9 (the packer's active held at 1) changes no output

PROOF_9_DIR := build/formal/mutant_9
PROOF_9_BAD_DIR := build/formal/mutant_9_bad
PROOF_9_JOBS ?= 3
PROOF_9_RTL := fse_pkg fse_reset_sync fse_sync fse_sram_64x256 fse_lerp fse_bilinear fse_lane fse_packer \
    fse_level_sel_square fse_level_sel_coord fse_level_sel_issue fse_level_sel fse_clock_gate fse_clock_ctrl \
    fse_cfg_cdc
PROOF_9_MODELS := sim/models/fakeram7_64x256.v sim/models/ICGx2_ASAP7_75t_L.v
# The control lemma is proved in two tasks: the reset window and clocks at full depth, then the
# output path with those facts assumed.
PROOF_9_RUNS := miter:prove lanes:prove select:prove config:prove control:reset control:prove

.PHONY: proof-9 proof-9-bad

# $(1) is the folder and $(2) the patch that makes fse_packer_mutant.
define proof_9_setup
	rm -rf $(1) && mkdir -p $(1)/src
	cp $(PROOF_9_RTL:%=$(PROOF_RTL)/%.sv) $(PROOF_9_MODELS) $(1)/src/
	cp tests/formal/mutant_9_*.sv tests/formal/mutant_9_*.svh tests/formal/mutant_9_toggle.il $(1)/src/
	cp tests/formal/mutant_9_*.sby $(1)/
	cp $(PROOF_RTL)/fse_packer.sv $(1)/src/fse_packer_mutant.sv
	patch -s -d $(1)/src -p1 < $(2)
endef

# Every run must end in PASS; sby's own status line is what counts.
proof-9:
	$(call proof_9_setup,$(PROOF_9_DIR),tests/formal/mutant_9.patch)
	@start=$$(date +%s); status=0; \
	for run in $(PROOF_9_RUNS); do \
	    lemma=$${run%%:*}; task=$${run##*:}; \
	    (cd $(PROOF_9_DIR) && sby -f -j $(PROOF_9_JOBS) mutant_9_$$lemma.sby $$task > $${lemma}_$$task.log 2>&1); \
	    line=$$(grep "DONE (" $(PROOF_9_DIR)/$${lemma}_$$task.log | tail -1); \
	    echo "proof-9: $$lemma $$task: $${line:-no status line}"; \
	    case "$$line" in *"DONE (PASS, rc=0)"*) ;; *) status=1 ;; esac; \
	done; \
	echo "proof-9: wall time $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The bad copy lets a quad out while the pixel port is in reset, which the miter must catch.
proof-9-bad:
	$(call proof_9_setup,$(PROOF_9_BAD_DIR),tests/formal/mutant_9_bad.patch)
	@start=$$(date +%s); \
	(cd $(PROOF_9_BAD_DIR) && sby -f -j $(PROOF_9_JOBS) mutant_9_miter.sby bad > bad.log 2>&1); \
	line=$$(grep "DONE (" $(PROOF_9_BAD_DIR)/bad.log | tail -1); \
	echo "proof-9-bad: miter bad: $${line:-no status line}"; \
	grep "failed assertion" $(PROOF_9_BAD_DIR)/bad.log | head -1; \
	echo "proof-9-bad: wall time $$(( $$(date +%s) - start )) s"; \
	case "$$line" in *"DONE (FAIL, rc=2)"*) exit 0 ;; *) exit 1 ;; esac
