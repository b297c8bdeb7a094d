# Write-back ordering models

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_RUMUR := rumur
MODEL_CC := cc -O2 -mcx16

# Run one variant of one model and compare the outcome with the expected one.
# $(1) model, $(2) variant, $(3) pass or fail, $(4) text that the verifier
# must print. A planted fault only counts as caught when its own check fires,
# so a crash, a timeout or another check's message fails the target. A
# variant that must fail runs on one thread, because the search order and
# so the first error found are then the same in every run.
define model_run
	@echo "model: $(1) variant $(2), expecting $(3)"
	sed 's/^  VARIANT : 0;/  VARIANT : $(2);/' $(MODEL_DIR)/$(1).m > $(MODEL_BUILD)/$(1).$(2).m
	grep -q '^  VARIANT : $(2);' $(MODEL_BUILD)/$(1).$(2).m
	$(MODEL_RUMUR) --quiet --colour off --threads $(if $(filter pass,$(3)),$(MODEL_THREADS),1) --output $(MODEL_BUILD)/$(1).$(2).c $(MODEL_BUILD)/$(1).$(2).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1).$(2) $(MODEL_BUILD)/$(1).$(2).c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1).$(2) > $(MODEL_BUILD)/$(1).$(2).log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).$(2).log || true; \
	if [ $(3) = pass ]; then want=0; else want=1; fi; \
	if [ $$status -eq $$want ] && grep -qF '$(4)' $(MODEL_BUILD)/$(1).$(2).log; then \
	  echo "model: $(1) variant $(2) gave the expected $(3)"; \
	else \
	  echo "model: $(1) variant $(2) did not $(3) with '$(4)' (exit $$status), see $(MODEL_BUILD)/$(1).$(2).log"; \
	  exit 1; \
	fi
endef

# The scheduler pipeline model's released variants, which the tile hold's
# model runs too before its own
define scheduler_pipeline_runs
$(call model_run,scheduler_pipeline,0,pass,No error found)
$(call model_run,scheduler_pipeline,1,fail,order: word written while a read of it is in flight)
$(call model_run,scheduler_pipeline,2,pass,No error found)
$(call model_run,scheduler_pipeline,3,fail,ownership: input writes a buffer in use)
$(call model_run,scheduler_pipeline,4,fail,deadlock)
$(call model_run,scheduler_pipeline,5,pass,No error found)
endef

.PHONY: model
model:
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(call model_run,writeback_messages,0,pass,No error found)
	$(call model_run,writeback_messages,1,fail,data: row cache read returned the wrong tile)
	$(call model_run,writeback_messages,2,fail,order: result buffer written while a read of the word is in flight)
	$(call model_run,writeback_messages,3,fail,ownership: input overwrites a tile buffer still being read)
	$(call model_run,writeback_messages,4,fail,deadlock)
	$(call model_run,writeback_messages,5,fail,data: buffer read returned another tile)
	$(scheduler_pipeline_runs)
	@echo "model: all runs as expected"
