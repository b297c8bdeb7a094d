# Five-lane bias clock gate proof

# The MAC array with clock gates over its bias registers is proved equal to
# the first pass's array by k-induction in SymbiYosys, on a miter of both
# arrays with every input free but scan_en, which is 0 in operation. Both
# trees are built from the released sources and the derivative's patches,
# the first pass's array without the bias gates. A case whose gates open one
# cycle late must be refuted by a trace.
FIVE_LANES_BIAS_GATE_PROOF_DIR = build/five_lanes_bias_gate_proof
FIVE_LANES_BIAS_GATE_PROOF_CASES = tests/cases/five_lanes_bias_gate
FIVE_LANES_UNGATED_PATCHES = $(filter-out eco/five_lanes/bias_clock_gates.patch,$(FIVE_LANES_PATCHES))

.PHONY: five-lanes-bias-gate-proof

five-lanes-bias-gate-proof:
	FIRST_PASS_PATCHES="$(FIVE_LANES_UNGATED_PATCHES)" GATED_PATCHES="$(FIVE_LANES_PATCHES)" \
	  WORK=$(FIVE_LANES_BIAS_GATE_PROOF_DIR) CASES=$(FIVE_LANES_BIAS_GATE_PROOF_CASES) \
	  bash scripts/five_lanes_bias_gate_proof.sh
