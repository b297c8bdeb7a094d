# Both corners of a routed stage in one session
# Sourced at a stage script's top level after setup.tcl, so that what the
# constraints set stays global: both corners as scenes, the built tree's
# propagated clocks, and the constraints read with the tree marked built.

read_corner_scenes
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc [flow_env SDC]
