# Proofs that the mutants which survive the bench change no output
# Each proof's own include holds its miter, its patch and a bad copy that must fail.
# The RTL under proof: release 1.2's copy, or rtl/ for release 1.1
ifeq ($(RELEASE),1.1)
PROOF_RTL ?= rtl
else
PROOF_RTL ?= $(REV_DIR)/rtl
endif

include mk/proof_9.mk
include mk/proof_18.mk
include mk/proof_19.mk
include mk/proof_104.mk

MUTANT_PROOFS := 9 18 19 104

.PHONY: mutant-proofs mutant-proofs-bad
$(addprefix proof-,$(MUTANT_PROOFS)) $(addsuffix -bad,$(addprefix proof-,$(MUTANT_PROOFS))): | $(DESIGN_FILE)

mutant-proofs: $(addprefix proof-,$(MUTANT_PROOFS))

mutant-proofs-bad: $(addsuffix -bad,$(addprefix proof-,$(MUTANT_PROOFS)))
