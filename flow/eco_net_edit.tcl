# Metal-only net edit on a finished layout

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set out [flow_env FLOW_OUT]
set changes [flow_env ECO_CHANGES]
set stem [file rootname $out]
puts "eco: change list $changes"

# Change list commands
# A pin that moves takes its old net and its new net into the changed set,
# whose wires are destroyed and routed again.
set changed_nets {}
set used_cells {}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $::block $name
  dict set ::changed_nets $name 1
}

proc eco_connect {inst_name pin_name net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin_name"
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets $net_name 1
  dict set ::used_cells $inst_name 1
}

# Apply the change list
# Release 1.4 holds its spare logic and tie nets with dont_touch, which the
# edit lifts from the cells and nets that it uses.
source $changes
foreach name [dict keys $changed_nets] {
  [$block findNet $name] setDoNotTouch 0
}
puts "eco: [dict size $used_cells] cells and [dict size $changed_nets] nets changed"

# Take the wires off the changed nets
set unwired 0
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: wires of $unwired changed nets destroyed"

# Cells whose outputs the change leaves without a load
set displaced {}
foreach name [dict keys $changed_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] == 1} {
      lappend displaced [$inst getName]
    }
  }
}

# Lists for the routing and the checks
set list [open $stem.nets w]
puts $list [join [lsort [dict keys $changed_nets]] "\n"]
close $list
set list [open $stem.cells w]
puts $list [join [lsort [dict keys $used_cells]] "\n"]
close $list
puts "eco: [llength $displaced] displaced cells: [join $displaced { }]"

write_stage
