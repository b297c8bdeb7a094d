# Hand-off views of the block

# Copy the mode's constraints without their driving cells
# A timing model counts the driving cell of the clock port into every arc,
# which would make the top read hold from the block some 25 ps better than
# flat timing. Every SDC file of the mode is copied beside the others, so
# that the files it sources are the filtered ones too.
set constraints [file normalize [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "constraints/bael_npu_func.sdc"}]]
set views [file normalize $::env(VIEW_DIR)]
set copies [file join $views sdc]
file mkdir $copies
foreach path [glob [file join [file dirname $constraints] *.sdc]] {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set file [open [file join $copies [file tail $path]] w]
  puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
  close $file
}
set ::env(SDC) [file join $copies [file tail $constraints]]

source [file join [file dirname [info script]] setup.tcl]

# Time the routed block at this session's corner
# One corner a session, because with several loaded the fast view took the
# slow clock-to-output.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef [flow_env SPEF]
run_hook views

# Liberty model of the block at this corner
set liberty [file join $views bael_npu_$corner.lib]
write_timing_model -library_name bael_npu_$corner -cell_name bael_npu $liberty
puts "views: wrote $liberty"

# LEF abstract, once
# Every layer in use is blocked over the die, with the pins cut out.
if {$corner eq [lindex $corners 0]} {
  set abstract [file join $views bael_npu.lef]
  write_abstract_lef -bloat_occupied_layers $abstract
  puts "views: wrote $abstract"
}
