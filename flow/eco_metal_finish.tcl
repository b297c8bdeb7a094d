# Final views of a metal-only change

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set out [flow_env FLOW_OUT]
set stem [file rootname $out]
set reports [stage_reports]

# Time both corners in one session
source [file join [file dirname [info script]] routed_timing.tcl]

# Stage checks, with the fill of the start left in place
run_hook finish

# Final database, DEF and netlist
write_stage
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stem.v
puts "eco: wrote $stem.v"

# Extract the routed wires
extract_to_spef $stem.spef

# Report slack at both corners, and the worst paths through the used spares
set used {}
set list [open [flow_env ECO_CELLS]]
foreach name [split [string trim [read $list]] "\n"] {
  if {[string match spare_* $name]} {
    lappend used {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
  }
}
close $list
set summary [open $reports/eco_final_summary.rpt w]
foreach scene $corners {
  set line "${scene}: [slack_text $scene]"
  puts "eco: $line"
  puts $summary $line
  report_checks -scenes $scene -path_delay max -through $used -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/eco_setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -through $used -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/eco_hold_$scene.rpt
}
close $summary
