# Testbench in the four-state simulator (poppy)

SIMULATOR ?= poppy sim
BENCH_THREADS ?= 1
BENCH_4STATE_DIR = build/bench-4state
BENCH_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v tb/models/ICGx1_ASAP7_75t_R.v
BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: bench-4state

# Run every plusargs entry of a design file in the four-state simulator, as
# the sign-off bench check does, and fail unless each run ends with BENCH PASS
# and exits 0. $(1) the target, $(2) its folder, $(3) the design file, $(4) the
# folder of the testbench's includes. A run's log is named by its plusargs,
# with a case folder cut to its name and spaces as underscores, since a run
# may list its tests with commas. A passing run shows its first figure.
define bench_4state
	@mkdir -p $(2)
	@python3 -c 'import json; d = json.load(open("$(3)")); print("\n".join(d["bench"]["files"] + d["files"]))' > $(2)/files.f
	@printf '%s\n' $(BENCH_MODELS) >> $(2)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("$(3)"))["bench"]["plusargs"]))' > $(2)/runs.txt
	@failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's|+cases=[^ ]*/|+cases=|' | tr -d '+' | tr ' ' '_'); \
	  log=$(2)/$$name.log; \
	  if $(SIMULATOR) -f $(2)/files.f --top bael_npu_tb --timescale 1ns/1ps -I$(4) \
	       --threads $(BENCH_THREADS) --build-threads $(BENCH_BUILD_THREADS) \
	       $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	    echo "$(1): $$name passed $$(grep -m 1 '^FIGURE' $$log)"; \
	  else \
	    echo "$(1): $$name FAILED, see $$log"; failed=1; \
	  fi; \
	done < $(2)/runs.txt; \
	exit $$failed
endef

# Every plusargs entry of design.json
bench-4state:
	$(call bench_4state,bench-4state,$(BENCH_4STATE_DIR),design.json,tb)

# Testbench of the functional ECO
# The patched sources come from the main Makefile's eco-sources target.
ECO_BENCH_SRC = build/eco/symmetric_saturation/src
ECO_BENCH_DESIGN = designs/bael_npu_symmetric_saturation.json
ECO_BENCH_CASES = tests/cases/symmetric_saturation
ECO_BENCH_NEW_CASES = saturate1 saturate2
ECO_BENCH_4STATE_DIR ?= build/eco/symmetric_saturation/bench-4state
ECO_BENCH_RELEASE_DIR ?= build/eco/symmetric_saturation/bench-release
BENCH_BUILD_THREADS ?= 4

.PHONY: eco-bench-4state eco-bench-release

# Every plusargs entry of the ECO's design file on the patched sources
eco-bench-4state: $(ECO_BENCH_SRC)/patched
	$(call bench_4state,eco-bench-4state,$(ECO_BENCH_4STATE_DIR),$(ECO_BENCH_DESIGN),$(ECO_BENCH_SRC)/tb)

# The patched bench's extremes run on the released RTL. Release 1.0 saturates
# to -128, so this target passes only when the run fails and each of the new
# cases shows mismatches of its own. The run goes on past the first failure,
# so that every case is compared.
eco-bench-release: $(ECO_BENCH_SRC)/patched
	@mkdir -p $(ECO_BENCH_RELEASE_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(ECO_BENCH_RELEASE_DIR)/files.f
	@printf '%s\n' $(ECO_BENCH_SRC)/tb/bael_npu_tb.sv $(BENCH_MODELS) >> $(ECO_BENCH_RELEASE_DIR)/files.f
	@log=$(ECO_BENCH_RELEASE_DIR)/extremes.log; \
	echo "eco-bench-release: extremes run of the patched bench on rtl/"; \
	status=0; \
	$(SIMULATOR) -f $(ECO_BENCH_RELEASE_DIR)/files.f --top bael_npu_tb --timescale 1ns/1ps -I$(ECO_BENCH_SRC)/tb \
	  --threads $(BENCH_THREADS) --build-threads $(BENCH_BUILD_THREADS) \
	  +test=extremes +seed=12 +cases=$(ECO_BENCH_CASES) +keep_going +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	echo "eco-bench-release: simulator exit status $$status, log $$log"; \
	grep -m 1 -E '^BENCH FAIL extremes: tile' $$log | sed 's/^/eco-bench-release: first mismatch: /' || true; \
	awk '/^bench: configure /{name = $$3} /^BENCH FAIL extremes: tile/{count[name]++} \
	  END{for (name in count) printf "eco-bench-release: %s: %d mismatched beats\n", name, count[name]}' $$log | sort; \
	if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; then \
	  echo "eco-bench-release: FAILED, the released RTL did not fail the run"; exit 1; \
	fi; \
	for name in $(ECO_BENCH_NEW_CASES); do \
	  if ! awk -v want=$$name '/^bench: configure /{name = $$3} \
	         /^BENCH FAIL extremes: tile/{if (name == want) found = 1} \
	         END{exit !found}' $$log; then \
	    echo "eco-bench-release: FAILED, case $$name shows no mismatch"; exit 1; \
	  fi; \
	done; \
	echo "eco-bench-release: passed, the released RTL fails each new case"

# Testbench of the tile hold
# The patched sources come from the main Makefile's tile-hold-sources target,
# and release 1.4's RTL from its eco-sources target.
TILE_HOLD_BENCH_SRC = build/eco/tile_hold/src
TILE_HOLD_BENCH_DESIGN = designs/bael_npu_tile_hold.json
TILE_HOLD_RELEASE_DESIGN = designs/bael_npu_symmetric_saturation.json
TILE_HOLD_BENCH_4STATE_DIR ?= build/eco/tile_hold/bench-4state
TILE_HOLD_BENCH_RELEASE_DIR ?= build/eco/tile_hold/bench-release

# The bench's own failures of a hold case, by kind
TILE_HOLD_FAILURES = 'refused:HOLD (write of [0-9a-f]+|read) refused' \
  'output:output beat [0-9]+ while held' \
  'input:input beat [0-9]+ taken past the full buffers' \
  'held:HELD (reads|still clear)'

.PHONY: tile-hold-bench-4state tile-hold-bench-release

# Every plusargs entry of the tile hold's design file on the patched sources
tile-hold-bench-4state: $(TILE_HOLD_BENCH_SRC)/patched
	$(call bench_4state,tile-hold-bench-4state,$(TILE_HOLD_BENCH_4STATE_DIR),$(TILE_HOLD_BENCH_DESIGN),$(TILE_HOLD_BENCH_SRC)/tb)

# The patched bench's hold cases on release 1.4's RTL, which has no HOLD
# register. Each case runs alone with its seed from the design file and goes
# on past its first failure. The target passes only when every case fails,
# and fails by at least one of the bench's own hold failures.
tile-hold-bench-release: $(TILE_HOLD_BENCH_SRC)/patched $(ECO_BENCH_SRC)/patched
	@mkdir -p $(TILE_HOLD_BENCH_RELEASE_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("$(TILE_HOLD_RELEASE_DESIGN)"))["files"]))' > $(TILE_HOLD_BENCH_RELEASE_DIR)/files.f
	@printf '%s\n' $(TILE_HOLD_BENCH_SRC)/tb/bael_npu_tb.sv $(BENCH_MODELS) >> $(TILE_HOLD_BENCH_RELEASE_DIR)/files.f
	@python3 -c 'import json, shlex; \
	  runs = [dict(word[1:].split("=", 1) for word in shlex.split(run)) \
	          for run in json.load(open("$(TILE_HOLD_BENCH_DESIGN)"))["bench"]["plusargs"]]; \
	  print("\n".join(" ".join([test, seed, run["cases"]]) for run in runs \
	    for test, seed in zip(run["test"].split(","), run["seed"].split(",")) if test.startswith("hold_")))' \
	  > $(TILE_HOLD_BENCH_RELEASE_DIR)/cases.txt
	@echo "tile-hold-bench-release: $$(wc -l < $(TILE_HOLD_BENCH_RELEASE_DIR)/cases.txt) hold cases of the patched bench on release 1.4's RTL"
	@failed=0; \
	while read -r test seed cases; do \
	  log=$(TILE_HOLD_BENCH_RELEASE_DIR)/$$test.log; \
	  status=0; \
	  $(SIMULATOR) -f $(TILE_HOLD_BENCH_RELEASE_DIR)/files.f --top bael_npu_tb --timescale 1ns/1ps -I$(TILE_HOLD_BENCH_SRC)/tb \
	    --threads $(BENCH_THREADS) --build-threads $(BENCH_BUILD_THREADS) \
	    +test=$$test +seed=$$seed +cases=$$cases +keep_going +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  kinds=""; \
	  for entry in $(TILE_HOLD_FAILURES); do \
	    count=$$(grep -c -E "^BENCH FAIL $$test: $${entry#*:}" $$log || true); \
	    if [ "$$count" -gt 0 ]; then \
	      kinds="$$kinds $${entry%%:*} ($$count)"; \
	      grep -m 1 -E "^BENCH FAIL $$test: $${entry#*:}" $$log | sed "s/^/tile-hold-bench-release: $$test: first $${entry%%:*}: /"; \
	    fi; \
	  done; \
	  if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; then \
	    echo "tile-hold-bench-release: $$test FAILED, it passed on release 1.4 (exit status $$status, log $$log)"; failed=1; \
	  elif [ -z "$$kinds" ]; then \
	    echo "tile-hold-bench-release: $$test FAILED, no hold failure among its failures (log $$log)"; failed=1; \
	  else \
	    echo "tile-hold-bench-release: $$test failed as it must, by:$$kinds"; \
	  fi; \
	done < $(TILE_HOLD_BENCH_RELEASE_DIR)/cases.txt; \
	if [ $$failed -eq 0 ]; then \
	  echo "tile-hold-bench-release: passed, release 1.4 fails every hold case"; \
	fi; \
	exit $$failed
