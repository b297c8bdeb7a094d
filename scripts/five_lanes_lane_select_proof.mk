# Five-lane requantizer lane select proof

# The requantizer that picks a channel within each lane before the lane
# select is proved equal to the first pass's 40-way select by k-induction in
# SymbiYosys, on a miter of both requantizers with every input free but
# scan_en, which is 0 in operation. The first pass's tree is built from its
# own patch list, and the changed tree from the derivative's. A case whose
# lane select reads the channel must be refuted by a trace.
FIVE_LANES_LANE_SELECT_PROOF_DIR = build/five_lanes_lane_select_proof
FIVE_LANES_LANE_SELECT_PROOF_CASES = tests/cases/five_lanes_lane_select
FIVE_LANES_LANE_SELECT_FIRST_PASS = \
  $(filter-out eco/five_lanes/bias_clock_gates.patch eco/five_lanes/lane_select.patch,$(FIVE_LANES_PATCHES))

.PHONY: five-lanes-lane-select-proof

five-lanes-lane-select-proof:
	FIRST_PASS_PATCHES="$(FIVE_LANES_LANE_SELECT_FIRST_PASS)" CHANGED_PATCHES="$(FIVE_LANES_PATCHES)" \
	  WORK=$(FIVE_LANES_LANE_SELECT_PROOF_DIR) CASES=$(FIVE_LANES_LANE_SELECT_PROOF_CASES) \
	  bash scripts/five_lanes_lane_select_proof.sh
