# Five-lane hold mutant proof

# The control survivor of the five-lane derivative's mutants, lane 4's done
# stuck at 1 as the condition of its hold register, is proved equal to the
# released requantizer by k-induction in SymbiYosys. The miter holds both
# requantizers, the scheduler, the fetch unit and the MAC array with free
# accumulators, and leaves every other input free but scan_en, which is 0 in
# operation. A mutant that loads lane 4's hold register in every cycle must be
# refuted by a trace from reset.
FIVE_LANES_HOLD_PROOF_DIR = build/five_lanes_hold_proof
FIVE_LANES_HOLD_PROOF_CASES = tests/cases/five_lanes_hold_mutant

.PHONY: five-lanes-hold-proof

five-lanes-hold-proof: $(FIVE_LANES_SRC)/patched
	SOURCES=$(FIVE_LANES_SRC) WORK=$(FIVE_LANES_HOLD_PROOF_DIR) CASES=$(FIVE_LANES_HOLD_PROOF_CASES) \
	  bash scripts/five_lanes_hold_proof.sh
