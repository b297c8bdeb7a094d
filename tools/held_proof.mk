# HELD mutant proof

# The survivor of release 1.5's mutants, HELD without its layer1_pending
# term, is proved equal to the released HELD by k-induction in SymbiYosys, on
# the scheduler and the write-back unit with every other input free. eqcheck
# can't be used here. On the scheduler alone the mutant does differ, because
# the write-back's done input is free, and on the whole design eqcheck found
# no relation between the registers, within a budget of 150 s, that decides
# the status read-back.
HELD_PROOF_DIR = build/held_proof
HELD_PROOF_CASES = tests/cases/held_mutant

.PHONY: tile-hold-held-proof

tile-hold-held-proof: $(TILE_HOLD_SRC)/patched
	SOURCES=$(TILE_HOLD_SRC) WORK=$(HELD_PROOF_DIR) CASES=$(HELD_PROOF_CASES) bash scripts/held_proof.sh
