# Fill and final views

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [flow_env FLOW_OUT]
set stem [file rootname $out]
set reports [stage_reports]

# Time both corners in one session
source [file join [file dirname [info script]] routed_timing.tcl]

# Fill every row
# Each threshold flavour has its own fill, which the filler placement
# matches to the cells beside a gap. Decaps come first, since the 1- and
# 2-site fillers alone took 430,000 instances. The taps stay where the
# floorplan put them.
set fillers {}
foreach vt $vt_tags {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# Count the router's markers and the wiring faults after fill
run_hook finish

# Final database, DEF and netlist
# The netlist leaves out fillers and taps, which carry no signal.
write_stage
write_verilog -remove_cells [concat $fillers $tap_cell] $stem.v
puts "finish: wrote $stem.v"

# Extract the routed wires
# Extraction drops the router's patches, so it comes after the database is
# written.
extract_to_spef $stem.spef

# Report slack at both corners
set summary [open $reports/final_summary.rpt w]
foreach scene $corners {
  set line "${scene}: [slack_text $scene]"
  puts "finish: $line"
  puts $summary $line
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/final_setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/final_hold_$scene.rpt
}
foreach scene $corners {
  report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits_$scene.rpt
}

# Macro clock lead
source /opt/signoff/sdc.tcl
set sinks [::clock_arrival::sinks core_clk]
foreach scene $corners {
  set mean [::clock_arrival::mean [dict get $sinks $scene]]
  set least 1e9
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
      with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
      if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        set least [expr {min($least, $mean - ($early + $late) / 2.0)}]
      }
    }
  }
  set line [format "%s: least macro clock lead %.1f ps, register mean %.1f ps" $scene $least $mean]
  puts "finish: $line"
  puts $summary $line
}

# Cells, SLVT share and area
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match $slvt_cells [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set line [format "cells %d, SLVT %d (%.1f%%), cell area %.1f um2, core %.1f x %.1f um" $cells $slvt \
  [expr {100.0 * $slvt / $cells}] $cell_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts "finish: $line"
puts $summary $line
close $summary
