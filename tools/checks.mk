# Tool commands for the project's own checks

# Place and route, for the accumulator loop, Vt share and netlist writing.
# The run record is left off, because its closing checks judge the layout and
# these scripts print and return their own verdict.
CHECK_THREADS ?= 3
CHECK_PNR = laypnr -exit -no_init -threads $(CHECK_THREADS)

# Simulation, for the scan shift and reset checks, through the runner
SIM_CHECKS = tools/sim_checks.sh
export SIM_CHECKS
