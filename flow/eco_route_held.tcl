# Route the changed nets with every other wire held

proc flow_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

# Read the edited layout from its DEF
source [file join [file dirname [info script]] eco_read_def.tcl]
set block [ord::get_db_block]
set reports [file join [file dirname [flow_env FLOW_OUT]] reports]
file mkdir $reports

# Changed nets
set changed {}
set list [open [flow_env ECO_NETS]]
foreach name [split [string trim [read $list]] "\n"] {
  dict set changed $name 1
}
close $list

# Hold every other wire as special wiring
# The router then treats those wires as fixed shapes of their nets and
# routes only the changed nets, which keep regular wiring.
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring, $shapes shapes"

# Route the changed nets below M8, timed at the slow corner
foreach lib [corner_libraries ss] {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_sdc [flow_env SDC]
source $platform_dir/setRC.tcl
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source [file join $::env(FLOW_HOOKS) eco_route_held.tcl]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/held_route_congestion.rpt
detailed_route -output_drc $reports/held_route_drc.rpt -verbose 1
puts "eco: [detailed_route_num_drvs] router markers"

write_def [flow_env FLOW_OUT]
