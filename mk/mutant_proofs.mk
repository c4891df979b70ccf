# Proofs that the mutants which survive the bench change no output
# Each proof's own include holds its miter, its patch and a bad copy that must fail.
include mk/proof_9.mk
include mk/proof_18.mk
include mk/proof_19.mk
include mk/proof_104.mk

MUTANT_PROOFS := 9 18 19 104

.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs: $(addprefix proof-,$(MUTANT_PROOFS))

mutant-proofs-bad: $(addsuffix -bad,$(addprefix proof-,$(MUTANT_PROOFS)))
