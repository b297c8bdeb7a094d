# Global placement and scan stitching

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Prices of the placement and the later repairs
run_hook place_prices

# Place for scan order
global_placement -density $place_density -random_seed $place_seed

# Order the chains by location
stitch_by_location

# Place again for timing
# A new implementation may add options, such as routability-driven spreading.
if {![info exists global_place_options]} {
  set global_place_options {}
}
run_hook global_place
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed {*}$global_place_options

# Legalize, so that the stage leaves a legal layout
global_connect
adopt_region_cells
detailed_placement
check_placement

write_stage
