# Testbench in the four-state simulator (poppy)

SIMULATOR ?= poppy sim
BENCH_THREADS ?= 1
BENCH_4STATE_DIR = build/bench-4state
BENCH_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v tb/models/ICGx1_ASAP7_75t_R.v
BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: bench-4state

# Run every plusargs entry of design.json, as the sign-off bench check does,
# and fail unless each run ends with BENCH PASS and exits 0.
bench-4state:
	@mkdir -p $(BENCH_4STATE_DIR)
	@python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["bench"]["files"] + d["files"]))' > $(BENCH_4STATE_DIR)/files.f
	@printf '%s\n' $(BENCH_MODELS) >> $(BENCH_4STATE_DIR)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_4STATE_DIR)/runs.txt
	@failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_4STATE_DIR)/$$name.log; \
	  if $(SIMULATOR) -f $(BENCH_4STATE_DIR)/files.f --top bael_npu_tb --timescale 1ns/1ps -Itb --threads $(BENCH_THREADS) \
	       $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	    echo "bench-4state: $$name passed"; \
	  else \
	    echo "bench-4state: $$name FAILED, see $$log"; failed=1; \
	  fi; \
	done < $(BENCH_4STATE_DIR)/runs.txt; \
	exit $$failed
