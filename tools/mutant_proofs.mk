# Equivalence proofs of RTL mutants

MUTANT_CASES := tests/cases/mutants
MUTANT_PROOF_DIR := build/mutant_proofs
MUTANT_SURVIVORS := $(sort $(wildcard $(MUTANT_CASES)/survivor_*.patch))
MUTANT_CAUGHT := $(sort $(wildcard $(MUTANT_CASES)/caught_*.patch))

# Four threads, so that runs repeat and stay within the cores at hand
MUTANT_PROOF_THREADS := 4

# Run the proof of every patch given, then name each one that failed
define run_mutant_proofs
	@test -n "$(1)" || { echo "mutant_proofs: no patch for this target in $(MUTANT_CASES)"; exit 1; }
	@failed=""; \
	for patch in $(1); do \
	    TOP=$(DESIGN_TOP) LIBS="$(LIBS_SS) $(MACRO_LIBS)" REPO_ROOT=$(REPO_ROOT) THREADS=$(MUTANT_PROOF_THREADS) \
	        bash $(TOOLS_DIR)/mutant_proof.sh $$patch $(MUTANT_PROOF_DIR)/$$(basename $$patch .patch) $(2) \
	        || failed="$$failed $$(basename $$patch .patch)"; \
	done; \
	test -z "$$failed" || { echo "mutant_proofs: failed:$$failed"; exit 1; }
endef

.PHONY: mutant-proofs mutant-proofs-selftest

# Every surviving mutant that changes nothing at the ports must be proved
# equal to the frozen RTL
mutant-proofs:
	$(call run_mutant_proofs,$(MUTANT_SURVIVORS),equal)
	@echo "mutant_proofs: $(words $(MUTANT_SURVIVORS)) mutants proved equal"

# A mutant that the bench catches must show a difference under the same
# settings, or the proofs above say nothing
mutant-proofs-selftest:
	$(call run_mutant_proofs,$(MUTANT_CAUGHT),different)
	@echo "mutant_proofs: $(words $(MUTANT_CAUGHT)) caught mutants shown different"
