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

# Clock wires on M4 to M7, by layer
# Below M4 the wires are short pin connections, whose coupling is small and
# whose tracks the pins need.
set clock_boxes {}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] >= 4} {
        dict lappend clock_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
      }
    }
  }
}
puts "eco: $clock_nets clock nets"

# Changed wires that run within two tracks of a clock wire
# Such a wire adds coupling to the clock net and moves its registers' clock:
# beside the root trunk, whose rule doubles its spacing, one wire moved
# every register by 1.6 ps, and release 1.4's port skew has under 1 ps to
# spare.
proc clock_neighbours {} {
  set found {}
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach name [dict keys $::changed] {
    set wire [[$::block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {![dict exists $::clock_boxes [$layer getName]]} {
        continue
      }
      set pitch [$layer getPitch]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
      foreach box [dict get $::clock_boxes [$layer getName]] {
        lassign $box cx1 cy1 cx2 cy2 clock
        if {$horizontal} {
          set gap [expr {max($cy1 - $y2, $y1 - $cy2)}]
          set run [expr {min($x2, $cx2) - max($x1, $cx1)}]
        } else {
          set gap [expr {max($cx1 - $x2, $x1 - $cx2)}]
          set run [expr {min($y2, $cy2) - max($y1, $cy1)}]
        }
        if {$gap >= 0 && $gap < 2 * $pitch && $run >= $pitch * 8} {
          lappend found [list $name [$layer getName] $x1 $y1 $x2 $y2 $clock $run]
          break
        }
      }
    }
  }
  return $found
}

# Route, and route again with each such wire's track blocked, up to eight rounds
# The blockages exist only in this session, on tracks that the changed
# wires held, so they overlap no held wire.
set round 0
while 1 {
  incr round
  global_route -congestion_report_file $reports/held_route_congestion.rpt
  detailed_route -output_drc $reports/held_route_drc.rpt -verbose 1
  puts "eco: round $round, [detailed_route_num_drvs] router markers"
  set neighbours [clock_neighbours]
  set length 0
  foreach item $neighbours {
    incr length [lindex $item end]
  }
  puts [format "eco: round %d, %d changed wires beside clock wires, %.1f um" $round [llength $neighbours] \
    [expr {$length / double([$block getDbUnitsPerMicron])}]]
  if {[llength $neighbours] == 0 || $round == 8} {
    foreach item $neighbours {
      lassign $item name layer x1 y1 x2 y2 clock run
      puts [format "eco: %s on %s beside %s for %.2f um" $name $layer $clock [expr {$run / double([$block getDbUnitsPerMicron])}]]
    }
    break
  }
  foreach item $neighbours {
    lassign $item name layer x1 y1 x2 y2
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] $x1 $y1 $x2 $y2
  }
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

write_def [flow_env FLOW_OUT]
