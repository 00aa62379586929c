# Equivalence proofs of mutants that no bench run can tell apart, outside CI

.PHONY: prove

PROOF_DIR ?= build/formal

# sby takes the files of a proof relative to the directory it runs in.
prove:
	@mkdir -p $(PROOF_DIR)
	cd formal && sby -f -j 2 --prefix $(abspath $(PROOF_DIR))/data_enable data_enable.sby
