# Proofs that the sign-off's surviving mutants change no output
#
#   make mutant-proofs    logs in build/mutant_proofs/NAME/

MUTANT_PROOF_TIMEOUT ?= 600
MUTANT_PROOF_JOBS ?= 3

.PHONY: mutant-proofs
mutant-proofs:
	$(PYTHON) tests/mutants/run_proofs.py --out $(BUILD)/mutant_proofs --timeout $(MUTANT_PROOF_TIMEOUT) \
	  --jobs $(MUTANT_PROOF_JOBS)
