# Worst slack at each port

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set corner $::env(CORNER)
set out $::env(OUT)
set_thread_count $::env(THREADS)
puts "port_timing: $::env(TOP_CELL) from $::env(NETLIST) at $corner, constraints $::env(SDC)"

# Liberty of the corner, and the block's model if it stands for the block
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(MODEL)] && $::env(MODEL) ne ""} {
  read_liberty $::env(MODEL)
}

# Netlist and its wires
read_verilog $::env(NETLIST)
link_design $::env(TOP_CELL)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write the worst setup and hold slack of each port
# A port that no check reaches has the slack INF and no path.
file mkdir [file dirname $out]
set file [open $out w]
puts $file "port\tdirection\tcheck\tslack_ps\tpath"
set timed 0
foreach {direction ports side} [list input [all_inputs -no_clocks] -from output [all_outputs] -to] {
  foreach name [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
    set port [get_ports $name]
    foreach {check delay} {setup max hold min} {
      set slack [get_property $port slack_$delay]
      set path ""
      if {$slack ne "INF"} {
        incr timed
        with_output_to_variable report {report_checks $side $port -path_delay $delay -format summary -digits 3}
        set least INF
        foreach row [lsearch -all -inline -regexp [split $report "\n"] {\((input|output)\)}] {
          set words [regexp -all -inline {\S+} $row]
          if {$least eq "INF" || [lindex $words end] < $least} {
            set least [lindex $words end]
            set path [join [lrange $words 0 end-1]]
          }
        }
        set slack [format %.3f $slack]
      }
      puts $file "$name\t$direction\t$check\t$slack\t$path"
    }
  }
}
close $file
puts "port_timing: $timed port checks timed, wrote $out"
