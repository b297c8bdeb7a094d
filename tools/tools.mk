# Tool commands for the Makefile

# Platform
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Synthesis (gatesyn), with its settings in tools/synth.tcl
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)

# Place and route (laypnr), which runs the stage scripts in flow/.
# --no-guess stops a run at a constraint that matches nothing. A stage also
# writes a run record, which makes it fail on the checks that tools/hooks name.
PNR_PLAIN = laypnr -exit -no_init -threads $(THREADS)
PNR = $(PNR_PLAIN) --no-guess
PNR_CHECKED = $(PNR) --run-record $(basename $@).run.json
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
FLOW_HOOKS = tools/hooks
export FLOW_HOOKS

# Simulation (poppy)
SIMULATOR = poppy sim

# Equivalence (eqcheck), job in tools/equiv.sh
EQUIVALENCE = bash tools/equiv.sh
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)
