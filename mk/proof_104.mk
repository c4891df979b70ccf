# Proof that control mutant 104 (bank 1's write grant with urgent inverted) changes no output

PROOF_104_DIR := build/formal/mutant_104
PROOF_104_BAD_DIR := build/formal/mutant_104_bad
PROOF_104_PARALLEL ?= 6
PROOF_104_PASS := DONE (PASS, rc=0)
PROOF_104_FAIL := DONE (FAIL, rc=2)

# Each line is one job: an sby file and the tasks it runs one after another. Jobs run side by
# side, each in a folder of its own, because two sby runs of one file in one folder share a
# status database and can break it. The control lemma's tasks prove the reset window, the output
# path and the quiet sequencer, each assuming only what the tasks before it prove.
PROOF_104_RUNS := \
    power_select:prove \
    control:reset \
    control:prove \
    control:quiet \
    read:walk \
    read:seq_frame,coord,entry_0_1,entry_1_0,entry_1_5,entry_2_4,bank,sel_now,queue_0_2,queue_1_1,queue_2_0,queue_2_5,request_1 \
    read:seq_one,row,entry_0_2,entry_1_1,entry_2_0,entry_2_5,monotone,sel_after,queue_0_3,queue_1_2,queue_2_1,current_0,request_2 \
    read:seq_two,need,entry_0_3,entry_1_2,entry_2_1,entry_current_0,compare,gate,queue_0_4,queue_1_3,queue_2_2,current_1,r1 \
    read:seq_three,sent,entry_0_4,entry_1_3,entry_2_2,entry_current_1,seq_now,queue_0_0,queue_0_5,queue_1_4,queue_2_3,current_2 \
    read:seq_five,entry_0_0,entry_0_5,entry_1_4,entry_2_3,entry_current_2,seq_next,queue_0_1,queue_1_0,queue_1_5,queue_2_4,request_0 \
    order:walker,lane0,lane1,lane2,release,walk_order,held0,held1,held2,guarantee \
    config:prove \
    write:prove \
    power_fill:prove \
    walk:prove \
    bank:prove \
    power_bank:prove \
    power_clock:prove

PROOF_104_BAD_RUNS := \
    write:bad \
    power_fill:bad \
    control:bad \
    read:bad \
    order:bad \
    power_select:bad \
    config:bad \
    walk:bad \
    power_bank:bad \
    power_clock:bad

.PHONY: proof-104 proof-104-bad

# $(1) is the folder and $(2) the patch that makes fse_bank_mutant. Some sby files name their
# sources under src/, so src is the folder itself.
define proof_104_setup
	rm -rf $(1) && mkdir -p $(1)
	cp $(PROOF_RTL)/*.sv sim/models/*.v tests/formal/mutant_104_* tests/formal/mutant_9_frame.svh \
	    tests/formal/mutant_9_control_state.svh tests/formal/mutant_9_macro.sv tests/formal/mutant_9_toggle.il $(1)/
	cp $(PROOF_RTL)/fse_bank.sv $(1)/fse_bank_mutant.sv
	patch -s -d $(1) -p1 < $(2)
	ln -s . $(1)/src
endef

# $(1) is the folder, $(2) the job list and $(3) the status every task must end with; sby's own
# status line is what counts.
define proof_104_run
	@start=$$(date +%s); \
	job=0; for run in $(2); do job=$$((job + 1)); echo "$$job:$$run"; done \
	| xargs -P $(PROOF_104_PARALLEL) -I JOB sh -c \
	    'job=$${0%%:*}; rest=$${0#*:}; lemma=$${rest%%:*}; folder=$(1)/job_$$job; \
	     mkdir -p $$folder && cp $(1)/*.sv $(1)/*.svh $(1)/*.v $(1)/*.il $(1)/*.sby $$folder/ && ln -s . $$folder/src && \
	     cd $$folder && for task in $$(echo $${rest#*:} | tr , " "); do \
	         sby -f -j 1 mutant_104_$$lemma.sby $$task > $${lemma}_$$task.log 2>&1; done' JOB; \
	status=0; job=0; \
	for run in $(2); do \
	    job=$$((job + 1)); lemma=$${run%%:*}; \
	    for task in $$(echo $${run#*:} | tr , " "); do \
	        line=$$(grep "DONE (" $(1)/job_$$job/$${lemma}_$$task.log 2>/dev/null | tail -1); \
	        echo "proof-104: $$lemma $$task: $${line:-no status line}"; \
	        case "$$line" in *"$(3)"*) ;; *) status=1 ;; esac; \
	    done; \
	done; \
	echo "proof-104: wall time $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

proof-104:
	$(call proof_104_setup,$(PROOF_104_DIR),tests/formal/mutant_104.patch)
	$(call proof_104_run,$(PROOF_104_DIR),$(PROOF_104_RUNS),$(PROOF_104_PASS))

# Each lemma has a bad input that must fail. The bank miter's bad copy gives the compared bank
# a write grant that no longer writes at once when no read waits, which the miter must catch.
proof-104-bad:
	$(call proof_104_setup,$(PROOF_104_BAD_DIR),tests/formal/mutant_104.patch)
	$(call proof_104_setup,$(PROOF_104_BAD_DIR)/bank,tests/formal/mutant_104_bad.patch)
	$(call proof_104_run,$(PROOF_104_BAD_DIR)/bank,bank:bad,$(PROOF_104_FAIL))
	$(call proof_104_run,$(PROOF_104_BAD_DIR),$(PROOF_104_BAD_RUNS),$(PROOF_104_FAIL))
