# Design repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]

estimate_parasitics -placement
repair_design
global_connect

run_hook detail_place
adopt_region_cells
detailed_placement
check_placement

write_stage
