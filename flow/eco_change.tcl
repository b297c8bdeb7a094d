# Functional ECO on the finished layout

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set out [flow_env FLOW_OUT]
set changes [flow_env ECO_CHANGES]
set reports [stage_reports]
puts "eco: change list $changes"

# Time both corners in one session
source [file join [file dirname [info script]] routed_timing.tcl]
run_hook eco_change

# Extract, then time both corners
proc time_layout {step} {
  extract_to_spef $::reports/eco_change.spef
  set lines {}
  foreach scene $::corners {
    lappend lines "$step at ${scene}: [slack_text $scene]"
    puts "eco: [lindex $lines end]"
  }
  return $lines
}

# Record every cell's master and place, and every net's wiring
# Fill is left out, because the finish stage places it again. A net whose
# wire length, segment count or extent moved counts as rerouted.
proc layout_snapshot {} {
  set cells {}
  set wires {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match {FILLER*} $master] || [string match {DECAP*} $master]} {
      continue
    }
    dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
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

set before_slack [time_layout "before"]
lassign [layout_snapshot] before_cells before_wires

# Take out the fill
# The finish stage fills the rows again, so the new cells may take any
# free site.
remove_fillers

# Apply the change list
# It edits the netlist between the two calls of incremental global routing,
# and destroys the wires of every net whose pins it changes, so that only
# those nets are routed again.
global_route -start_incremental
source $changes
global_connect

# Legalize the new cells alone
# Every start cell is locked, so that detailed placement moves only the
# cells that the change list added.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] start cells locked"
detailed_placement

# Size the new cells for setup
# Every start cell is held by dont_touch, and the hook sizes and swaps the
# threshold of new cells only, on placement estimates with a margin, so
# that no buffer is added and the changed nets are routed once.
unset_dont_use $slvt_cells
set_dont_use $dont_use
set start_names {}
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]]} {
    lappend start_names [$inst getName]
  }
}
set_dont_touch [get_cells $start_names]
estimate_parasitics -placement
set placed_slack {}
foreach scene $corners {
  lappend placed_slack [format "placed at %s: setup %.1f ps" $scene [sta::worst_slack -max -scene $scene]]
  puts "eco: [lindex $placed_slack end]"
}
set eco_setup_margin 30
run_hook eco_change_repair
foreach scene $corners {
  lappend placed_slack [format "sized at %s: setup %.1f ps" $scene [sta::worst_slack -max -scene $scene]]
  puts "eco: [lindex $placed_slack end]"
}
unset_dont_touch [get_cells $start_names]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Route the changed nets
file delete -force $reports/eco_change_congestion.rpt $reports/eco_change_drc.rpt
global_route -end_incremental -congestion_report_file $reports/eco_change_congestion.rpt
detailed_route -output_drc $reports/eco_change_drc.rpt -verbose 1

set after_slack [time_layout "after"]
lassign [layout_snapshot] after_cells after_wires

# Report what changed
set added {}
set removed {}
set resized {}
set moved {}
dict for {name cell} $after_cells {
  if {![dict exists $before_cells $name]} {
    lappend added "$name [lindex $cell 0]"
    continue
  }
  set start [dict get $before_cells $name]
  if {[lindex $start 0] ne [lindex $cell 0]} {
    lappend resized "$name [lindex $start 0] -> [lindex $cell 0]"
  }
  if {[lrange $start 1 end] ne [lrange $cell 1 end]} {
    lappend moved "$name [lrange $start 1 end] -> [lrange $cell 1 end]"
  }
}
dict for {name cell} $before_cells {
  if {![dict exists $after_cells $name]} {
    lappend removed "$name [lindex $cell 0]"
  }
}
set rerouted {}
dict for {name wiring} $after_wires {
  if {![dict exists $before_wires $name] || [dict get $before_wires $name] ne $wiring} {
    lappend rerouted $name
  }
}
set summary [format "%d cells added, %d removed, %d resized, %d moved, %d nets rerouted" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $rerouted]]
puts "eco: $summary"

set report [open $reports/eco_change.rpt w]
puts $report "Functional ECO, change list $changes"
puts $report ""
puts $report [join $before_slack "\n"]
puts $report [join $placed_slack "\n"]
puts $report [join $after_slack "\n"]
puts $report $summary
foreach {title items} [list "Added" $added "Removed" $removed "Resized" $resized "Moved" $moved "Rerouted" $rerouted] {
  puts $report "\n$title"
  foreach item $items {
    puts $report "  $item"
  }
}
close $report
puts "eco: wrote $reports/eco_change.rpt"

write_stage
