# Tile hold paths against release 1.4's classes

source [file join [file dirname [info script]] .. flow setup.tcl]

# Time both corners, on extracted wires or on placement estimates
source [file join [file dirname [info script]] .. flow routed_timing.tcl]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

# Classes, each by the pins that its paths reach or pass
# A class whose pins the layout lacks is reported as absent.
set classes {
  "tile start"        {-through {u_sched._417_/A}}
  "CTRL store"        {-to {u_regs.run_q$_SDFFE_PP0P_/D}}
  "HOLD store"        {-to {spare_r06_c2_sdfh_0/D}}
  "read data bit 0"   {-to {u_regs.read_data_q[0]$_DFFE_PP_/D}}
  "read data bit 2"   {-to {u_regs.read_data_q[2]$_DFFE_PP_/D}}
  "access error"      {-to {u_regs.error_q$_DFFE_PP_/D}}
  "HELD"              {-through {spare_r06_c2_nor3_0/Y}}
}

set out [open [flow_env REPORT] w]
puts $out "# [flow_env FLOW_IN], $wires"
puts $out [format "%-18s %12s %12s  %s" class "setup ss" "hold ff" "worst setup path"]
foreach {name selection} $classes {
  set pins [get_pins -quiet [lindex $selection 1]]
  if {[llength $pins] == 0} {
    puts $out [format "%-18s %12s %12s" $name absent absent]
    continue
  }
  set flag [lindex $selection 0]
  set setup [find_timing_paths -path_delay max -scenes ss $flag $pins]
  set hold [find_timing_paths -path_delay min -scenes ff $flag $pins]
  if {[llength $setup] == 0 || [llength $hold] == 0} {
    puts $out [format "%-18s %12s %12s" $name untimed untimed]
    continue
  }
  set worst [lindex $setup 0]
  puts $out [format "%-18s %12.1f %12.1f  %s -> %s" $name \
    [get_property $worst slack] [get_property [lindex $hold 0] slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $out
puts "eco plan: wrote [flow_env REPORT]"
