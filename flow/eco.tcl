# Routed timing ECO

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set out [flow_env FLOW_OUT]
set reports [stage_reports]

# Time both corners in one session
source [file join [file dirname [info script]] routed_timing.tcl]
run_hook eco

# Allow SLVT in repair, but not the fractional drives
unset_dont_use $slvt_cells
set_dont_use $dont_use

# Extract, then time both corners
set rules $platform_dir/rcx_patterns.rules
proc time_extracted {step} {
  extract_to_spef $::reports/eco.spef
  set lines {}
  foreach scene $::corners {
    lappend lines "$step at ${scene}: [slack_text $scene]"
    puts "eco: [lindex $lines end]"
  }
  return $lines
}

# Record every cell's master and every net's wiring
# A net whose wire length, segment count or extent moved counts as rerouted.
proc layout_snapshot {} {
  set cells {}
  set wires {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] {}
    } else {
      set box [$wire getBBox]
      dict set wires [$net getName] [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list $cells $wires]
}

set before_slack [time_extracted "before"]
lassign [layout_snapshot] before_cells before_wires

# Apply a change list
# A change list from eco/ edits the netlist between the two calls of
# incremental global routing, and destroys the wires of every net whose pins
# it changes, so that only those nets are routed again.
if {[info exists ::env(ECO_CHANGES)] && $::env(ECO_CHANGES) ne ""} {
  puts "eco: change list $::env(ECO_CHANGES)"
  global_route -start_incremental
  source $::env(ECO_CHANGES)
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $rules
}

# Raise the hold margin of the input port registers
# The uncertainty at their clock pins replaces the clock's in this session
# only, so that the repair below buffers their input paths. Sign-off times
# them with the mode files' uncertainty.
set port_clock_pins {}
foreach path [find_timing_paths -path_delay min -scene ff -from [get_ports $repair_port_inputs] \
                -group_path_count 100000 -endpoint_path_count 1] {
  foreach pin [get_pins -of_objects [get_cells -of_objects [$path pin]] -filter "is_clock == 1"] {
    lappend port_clock_pins [get_full_name $pin]
  }
}
set port_clock_pins [lsort -unique $port_clock_pins]
puts "eco: hold uncertainty $repair_port_hold_uncertainty ps at [llength $port_clock_pins] input port registers"
set_clock_uncertainty -hold $repair_port_hold_uncertainty [get_pins $port_clock_pins]
set port_slack [time_extracted "before, port margin"]

# Repair timing on the extracted wires
# The hook repairs what setup and hold miss, routes the changes and extracts
# again, keeping hold routed_hold_margin ps clear. Rounds that make timing
# worse are taken back.
set routed_hold_margin $repair_hold_margin
run_hook routed_repair
restore_scan_link_flops

lappend port_slack {*}[time_extracted "after, port margin"]
unset_clock_uncertainty -hold [get_pins $port_clock_pins]
set after_slack [time_extracted "after"]
lassign [layout_snapshot] after_cells after_wires

# Report what changed
set added {}
set removed {}
set resized {}
dict for {name master} $after_cells {
  if {![dict exists $before_cells $name]} {
    lappend added "$name $master"
  } elseif {[dict get $before_cells $name] ne $master} {
    lappend resized "$name [dict get $before_cells $name] -> $master"
  }
}
dict for {name master} $before_cells {
  if {![dict exists $after_cells $name]} {
    lappend removed "$name $master"
  }
}
set rerouted {}
dict for {name wiring} $after_wires {
  if {![dict exists $before_wires $name] || [dict get $before_wires $name] ne $wiring} {
    lappend rerouted $name
  }
}
set summary [format "%d cells added, %d removed, %d resized, %d nets rerouted" \
  [llength $added] [llength $removed] [llength $resized] [llength $rerouted]]
puts "eco: $summary"

set report [open $reports/eco.rpt w]
puts $report "Routed timing ECO"
puts $report ""
puts $report [join $before_slack "\n"]
puts $report [join $port_slack "\n"]
puts $report [join $after_slack "\n"]
puts $report $summary
foreach {title items} [list "Added" $added "Removed" $removed "Resized" $resized "Rerouted" $rerouted] {
  puts $report "\n$title"
  foreach item $items {
    puts $report "  $item"
  }
}
close $report
puts "eco: wrote $reports/eco.rpt"

write_stage
