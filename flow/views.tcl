# Hand-off views of the block

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts handoff_sdc.tcl]

set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
set out [file normalize $::env(FLOW_OUT)]
set views [file normalize $::env(VIEW_DIR)]
set_thread_count $::env(THREADS)
puts "views: $view [file tail $out], mode $mode, corner $corner"

# Liberty of one corner
# One corner a session, because with several loaded the fast view took the
# slow clock-to-output. The layout is closed at ss and ff only, but sign-off
# gives power and static drop at tt, so the block has a typical model too.
if {![info exists corner_tag($corner)]} {
  error "views: unknown corner $corner"
}
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# Routed block and its wires
read_db $::env(FLOW_IN)
read_spef $::env(SPEF)

# Constraints of the mode, on the built tree
# The model takes the hand-off constraints of its corner without the driving
# cells, because write_timing_model counts the clock port's driving cell into
# every arc, which would make the top read hold from the block some 25 ps
# better than flat timing.
set constraints [file normalize $::env(SDC)]
if {$view eq "liberty"} {
  set file [open $constraints]
  set lines [split [read $file] "\n"]
  close $file
  file mkdir [file join $views timing]
  set constraints [file join $views timing [file rootname [file tail $constraints]]_no_driver.sdc]
  set file [open $constraints w]
  puts -nonewline $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
  close $file
}
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source [file join $::env(FLOW_HOOKS) views.tcl]

switch -- $view {
  sdc {
    # Port budgets as delays at this corner
    write_handoff_sdc $::env(SDC) $out $mode $corner
  }
  liberty {
    # Timing model at this corner
    write_timing_model -library_name bael_npu_$corner -cell_name bael_npu $out
  }
  abstract {
    # LEF abstract
    # Every layer in use is blocked over the whole die, over the pins too, and
    # the supply pins are the straps of the top layer.
    write_abstract_lef -bloat_occupied_layers $out
  }
  lvs_netlist {
    # Netlist with supplies for LVS
    # Fillers have no devices and no subcircuit in the kit's netlists, so they
    # are left out. Decaps have devices, and taps are supply-only subcircuits
    # of the kit, so both stay, as they stand in the layout.
    set fillers {}
    foreach vt $vt_tags {
      lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    write_verilog -include_pwr_gnd -remove_cells $fillers $out
  }
  default {
    error "views: unknown view $view"
  }
}
puts "views: wrote $out"
