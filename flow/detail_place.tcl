# Design repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]

estimate_parasitics -placement
repair_design {*}$repair_design_options
global_connect

# Repair setup on the placement, with SLVT still barred
# The placed paths that miss are mostly long nets of high fanout, which
# buffering closes here, so that the report shows the paths that logic sets.
repair_timing -setup

run_hook detail_place
global_connect
adopt_region_cells
detailed_placement
check_placement

write_stage
