# Proofs of the surviving mutants that no bench can tell from the design
# Each runs outside CI and takes up to a quarter of an hour on four threads.
PROOF_BUILD ?= $(PROJECT_DIR)/build/proofs

.PHONY: proofs proof-link-reset-pulse proof-framer-entry
proofs: proof-link-reset-pulse proof-framer-entry

proof-link-reset-pulse:
	sh $(PROJECT_DIR)/tests/proofs/run_proof.sh link_reset_pulse $(PROOF_BUILD)

proof-framer-entry:
	sh $(PROJECT_DIR)/tests/proofs/run_proof.sh framer_entry $(PROOF_BUILD)
