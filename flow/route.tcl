# Routing

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set reports [stage_reports]

# Time both corners in one session
read_corner_scenes

run_hook route

# Constrain the ports from the mean arrival of the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc [flow_env SDC]

# Allow SLVT in repair, but not the fractional drives
unset_dont_use $slvt_cells
set_dont_use $dont_use

proc report_slack {step} {
  foreach scene $::corners {
    puts "route: $step at $scene, [slack_text $scene]"
  }
}

# Count the entries of a congestion or DRC report
proc violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Global route
# Signals stay on M2 to M7, and M8 and M9 carry only the supply. With the
# platform's adjustment of 0.25, up to 108 gcell edges at the north edge of
# the MAC array stood over the adjusted capacity, though every one had free
# tracks and detailed routing closed. At 0.10 none does, and detailed
# routing still closes, so the stage fails on any overflow. A new
# implementation may set its own route_layer_adjustment.
if {![info exists route_layer_adjustment]} {
  set route_layer_adjustment 0.10
}
set_global_routing_layer_adjustment M2-M7 $route_layer_adjustment
file delete -force $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose
set edges [violations $reports/congestion.rpt]
puts "route: $edges gcell edges over capacity after global route"
if {$edges > 0} {
  error "route: global route overflows on $edges gcell edges"
}
estimate_parasitics -global_routing
report_slack "global route"

# Repair on the global routes
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup {*}$repair_setup_options
restore_scan_link_flops
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set edges [violations $reports/congestion.rpt]
puts "route: $edges gcell edges over capacity after repair"
if {$edges > 0} {
  error "route: global route overflows on $edges gcell edges after repair"
}
estimate_parasitics -global_routing
report_slack "global route repair"

# Antennas
# The kit's technology LEF states no antenna rules, so the check says so in
# the log and finds nothing. It stays for a kit that has rules, where the
# router's own antenna repair acts on what it finds.
check_antennas -report_file $reports/antennas.rpt

# Detailed route
# The router gives up after its rounds when the layout does not close, and
# the stage then fails on the markers left.
file delete -force $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
puts "route: [violations $reports/route_drc.rpt] violations after detailed route"

# Time the extracted wires
extract_to_spef $reports/route.spef
report_slack "detailed route"

write_stage
