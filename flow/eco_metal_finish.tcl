# Final views of a metal-only change

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set out [flow_env FLOW_OUT]
set stem [file rootname $out]
set reports [flow_env REPORT_DIR [file join [file dirname $out] reports]]
file mkdir $reports

# Time both corners in one session
read_corner_scenes
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc [flow_env SDC]

# Stage checks, with the fill of the start left in place
run_hook finish

# Final database, DEF and netlist
write_stage
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stem.v
puts "eco: wrote $stem.v"

# Extract the routed wires
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $stem.spef
foreach corner $corners {
  read_spef -corner $corner $stem.spef
}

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
  set line [format "%s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  puts "eco: $line"
  puts $summary $line
  report_checks -scenes $scene -path_delay max -through $used -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/eco_setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -through $used -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/eco_hold_$scene.rpt
}
close $summary
