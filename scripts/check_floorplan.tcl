# Floorplan and scan check

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

# Targets of the Bael-NPU specification (Floorplan, Modes and scan)
set spec_aspect_ratio 3.5
set spec_utilization 0.53
set spec_chains 8
set spec_macro_gap 14.0
set spec_macro_stack_gap 0.48
set spec_north {s_axis_* apb_* core_clk apb_clk core_rst_n apb_rst_n test_mode scan_en scan_in*}
set spec_south {m_axis_* scan_out*}
set limits_file [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "$root/signoff/bael_npu.limits.toml"}]

set failures 0
proc check {name ok detail} {
  if {$ok} {
    puts "check: pass  $name ($detail)"
  } else {
    puts "check: FAIL  $name ($detail)"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Read the views and the placed design
foreach name {CHECK_DEF FLOORPLAN_DEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check: FAIL  inputs ($name is not given or missing)"
    exit 1
  }
}
read_kit_lefs
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $::env(CHECK_DEF)"

# Settings against the specification
check "settings outline" [expr {$aspect_ratio == $spec_aspect_ratio && $core_utilization == $spec_utilization}] \
  "aspect $aspect_ratio, utilization $core_utilization"
check "settings chains" [expr {$scan_chains == $spec_chains}] "$scan_chains chains"

# Routing layers against the locked limits
set limits [read [open $limits_file]]
if {![regexp {top_layer *= *"(M[0-9]+)"} $limits -> top_layer]
    || ![regexp {top_supply_layer *= *"(M[0-9]+)"} $limits -> top_supply_layer]} {
  puts "check: FAIL  limits (no routing layers in $limits_file)"
  exit 1
}
proc layer_number {name} {
  return [string range $name 1 end]
}
foreach {what range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] low high
  check "settings $what layers" [expr {[layer_number $high] <= [layer_number $top_layer]}] "$range, top $top_layer"
}
check "settings supply pins" [expr {$supply_pin_layer eq $top_supply_layer}] "$supply_pin_layer"

# Outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_height / $die_width}]
check "outline" [expr {abs($ratio - $spec_aspect_ratio) <= 0.01 * $spec_aspect_ratio}] \
  [format "%.3f x %.3f um, height over width %.3f" $die_width $die_height $ratio]

# Starting utilization, from the floorplan before scan and placement
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
proc starting_utilization {def} {
  set text [read [open $def]]
  set start_area 0.0
  foreach {match master} [regexp -all -inline -line {^\s*- \S+ (\S+)} [lindex [regexp -inline {COMPONENTS.*END COMPONENTS} $text] 0]] {
    if {[string match TAPCELL* $master]} {
      continue
    }
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
      puts "check: FAIL  utilization (no view of $master)"
      exit 1
    }
    set start_area [expr {$start_area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
  }
  return [expr {$start_area / $::core_area}]
}
set text [read [open $::env(FLOORPLAN_DEF)]]
set start [starting_utilization $::env(FLOORPLAN_DEF)]

# Hold an implementation that keeps release 1.0's outline to the floorplan that sized it
# Its own netlist may fill that outline to another share, which is printed
# and not held.
if {[info exists ::env(OUTLINE_FLOORPLAN_DEF)]} {
  if {![file exists $::env(OUTLINE_FLOORPLAN_DEF)]} {
    puts "check: FAIL  inputs (OUTLINE_FLOORPLAN_DEF $::env(OUTLINE_FLOORPLAN_DEF) is missing)"
    exit 1
  }
  puts [format "check: not held  starting utilization of this netlist (%.1f%% of %.1f um2, in release 1.0's outline)" \
    [expr {100 * $start}] $core_area]
  set spare_area 0.0
  set spare_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr spare_count
    }
  }
  if {$spare_count > 0} {
    puts [format "check: not held  spare cells beside it (%d cells, %.1f um2, %.1f%% of the core)" \
      $spare_count $spare_area [expr {100 * $spare_area / $core_area}]]
  }
  set start [starting_utilization $::env(OUTLINE_FLOORPLAN_DEF)]
  check "outline's starting utilization" [expr {abs($start - $spec_utilization) <= 0.005}] \
    [format "%.1f%% of %.1f um2 in %s" [expr {100 * $start}] $core_area $::env(OUTLINE_FLOORPLAN_DEF)]
} else {
  check "starting utilization" [expr {abs($start - $spec_utilization) <= 0.005}] \
    [format "%.1f%% of %.1f um2" [expr {100 * $start}] $core_area]
}

# Macros: columns, orientation, keep-outs and gaps
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core_llx [um [$core xMin]]
set core_urx [um [$core xMax]]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach side {west east} {
  foreach {group wrappers} $macro_column($side) {
    foreach wrapper $wrappers {
      set inst ""
      foreach candidate $macros {
        if {[string match "${wrapper}?u_macro" [$candidate getName]]} {
          set inst $candidate
        }
      }
      if {$inst eq ""} {
        check "macro $wrapper" 0 "not found"
        continue
      }
      set box [$inst getBBox]
      set pins_x 0.0
      set pins 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
          set pin [$iterm getBBox]
          set pins_x [expr {$pins_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
          incr pins
        }
      }
      set pins_x [expr {$pins_x / $pins}]
      set macro_middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
      if {$side eq "west"} {
        set flush [expr {[$box xMin] == [$core xMin]}]
        set facing [expr {$pins_x > $macro_middle}]
        set orientation MY
      } else {
        set flush [expr {[$box xMax] == [$core xMax]}]
        set facing [expr {$pins_x < $macro_middle}]
        set orientation R0
      }
      check "macro [$inst getName]" [expr {$flush && $facing && [$inst getOrient] eq $orientation}] \
        "$side column, [$inst getOrient], [expr {$facing ? "pins face the channel" : "pins face the edge"}], [expr {$flush ? "flush with the core" : "off the core edge"}]"
    }
  }
}

# Gaps between macros in one column
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin]} {
      continue
    }
    set gap [um [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
    set stacked [expr {abs($gap - $spec_macro_stack_gap) < 0.001}]
    if {$gap < 0 || (!$stacked && $gap < $spec_macro_gap)} {
      check "macro gap [$first getName] [$second getName]" 0 [format "%.3f um" $gap]
    }
  }
}

# Keep-outs: no cell or row inside a macro halo
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set intruders 0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo_x && [$cell xMin] < [$box xMax] + $halo_x
        && [$cell yMax] > [$box yMin] - $halo_y && [$cell yMin] < [$box yMax] + $halo_y} {
      incr intruders
      set example [$inst getName]
    }
  }
}
check "macro keep-outs" [expr {$intruders == 0}] "$intruders cells inside a halo $example"
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo_x && [$box xMin] < [$macro_box xMax] + $halo_x
        && [$box yMax] > [$macro_box yMin] - $halo_y && [$box yMin] < [$macro_box yMax] + $halo_y} {
      incr rows_inside
    }
  }
}
check "row keep-outs" [expr {$rows_inside == 0}] "$rows_inside rows inside a halo"

# Supply straps over the macros
# A strap counts only with its full width over a macro. The macro grid's
# straps stop short of the macro edges, so a strap that merely grazes an
# edge gets no via to them, and the macro then draws its current through
# the rows beside it.
set supply_nets {VDD VSS}

# Take the grid layers from the settings, up to the supply pins
set grid_layers [list [layer_number $top_supply_layer]]
foreach name [info vars grid_m*] {
  if {[regexp {^grid_m([0-9]+)$} $name -> number]} {
    lappend grid_layers $number
  }
}
set grid_layers [lsort -integer -unique $grid_layers]

# Find the top routing level of a macro's pins and obstructions
proc top_level {master} {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set level 0
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      set level [expr {max($level, [$layer getRoutingLevel])}]
    }
  }
  return $level
}

# Collect the stripes of each supply by layer
set straps [dict create]
foreach supply $supply_nets {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
        dict lappend straps [[$box getTechLayer] getName],$supply [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Find the strap of one supply that lies deepest inside a macro
# The margin is the smaller distance from the strap's sides to the macro's
# edges across the strap, and is negative for a strap not wholly inside.
proc deepest_strap {macro_box stripes} {
  lassign $macro_box macro_x0 macro_y0 macro_x1 macro_y1
  set best {}
  foreach stripe $stripes {
    lassign $stripe x0 y0 x1 y1
    if {$y1 - $y0 > $x1 - $x0} {
      set axis x
      lassign [list $x0 $x1 $macro_x0 $macro_x1 $y0 $y1 $macro_y0 $macro_y1] low high edge_low edge_high start end along_low along_high
    } else {
      set axis y
      lassign [list $y0 $y1 $macro_y0 $macro_y1 $x0 $x1 $macro_x0 $macro_x1] low high edge_low edge_high start end along_low along_high
    }
    if {min($end, $along_high) <= max($start, $along_low)} {
      continue
    }
    set margin [expr {min($low - $edge_low, $edge_high - $high)}]
    if {$best eq "" || $margin > [lindex $best 0]} {
      set over [expr {min($high, $edge_high) - max($low, $edge_low)}]
      set best [list $margin $axis $low $high $over]
    }
  }
  return $best
}

# Check every grid layer above each macro
set tech [$db getTech]
foreach number $grid_layers {
  set layer M$number
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    check "straps $layer" 0 "no such layer in the technology"
    continue
  }
  set checked 0
  set short {}
  foreach macro $macros {
    if {[top_level [$macro getMaster]] >= [$tech_layer getRoutingLevel]} {
      continue
    }
    incr checked
    set box [$macro getBBox]
    set macro_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set ok 1
    set found {}
    foreach supply $supply_nets {
      set stripes [expr {[dict exists $straps $layer,$supply] ? [dict get $straps $layer,$supply] : {}}]
      set best [deepest_strap $macro_box $stripes]
      if {$best eq ""} {
        set ok 0
        lappend found "$supply none across the macro"
        continue
      }
      lassign $best margin axis low high over
      set place [format "%s %.3f-%.3f um" $axis [um $low] [um $high]]
      if {$margin >= 0} {
        lappend found [format "%s at %s, %.3f um inside" $supply $place [um $margin]]
      } else {
        set ok 0
        if {$over > 0} {
          lappend found [format "%s none inside, nearest at %s, %.3f of %.3f um over the macro" \
            $supply $place [um $over] [um [expr {$high - $low}]]]
        } else {
          lappend found [format "%s none inside, nearest at %s, %.3f um off the macro" $supply $place [um [expr {-$over}]]]
        }
      }
    }
    if {!$ok} {
      lappend short [$macro getName]
    }
    puts [format "check: %-4s  straps %s over %s (%s)" [expr {$ok ? "pass" : "FAIL"}] $layer [$macro getName] [join $found ", "]]
  }
  if {[llength $short] == 0} {
    set detail "$checked macros below the layer, each with a full strap of both supplies"
  } else {
    set detail "$checked macros below the layer, [llength $short] without a full strap of both supplies: [join $short {, }]"
  }
  check "straps $layer" [expr {[llength $macros] > 0 && [llength $short] == 0}] $detail
}

# Placement regions hold their units
# The clock tree stage drops the regions, so a finished layout is held to the
# region boxes of the floorplan, with 5% of the members allowed outside.
foreach {name pattern density side} $placement_regions {
  set region [$block findRegion $name]
  if {$region ne "NULL"} {
    set box [lindex [$region getBoundaries] 0]
    set allowed 0.0
  } elseif {[regexp "\\- $name \\( (\\d+) (\\d+) \\) \\( (\\d+) (\\d+) \\)" $text -> x0 y0 x1 y1]} {
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    set allowed 0.05
  } else {
    check "region $name" 0 "no region in the layout or the floorplan"
    continue
  }
  set outside 0
  set members 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    incr members
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      incr outside
    }
  }
  set offset [um [expr {([$box yMin] + [$box yMax] - [$core yMin] - [$core yMax]) / 2.0}]]
  set centred [expr {$side ne "middle" || abs($offset) <= 0.05 * [um [$core dy]]}]
  check "region $name" [expr {$members > 0 && $outside <= $allowed * $members && $centred}] \
    [format "%d cells of %s, %d outside, centre %.1f um from mid-height" $members $pattern $outside $offset]
}

# Pins by edge and layer
set misplaced {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set net [$term getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_supply_layer} {
          lappend misplaced "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set edge ""
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[layer_number $layer] > [layer_number $top_layer]} {
        lappend misplaced "$name on $layer"
      }
      set distance [dict create \
        north [expr {abs([$die yMax] - [$box yMax])}] south [expr {abs([$box yMin] - [$die yMin])}] \
        east [expr {abs([$die xMax] - [$box xMax])}] west [expr {abs([$box xMin] - [$die xMin])}]]
      set edge inside
      foreach side {north south east west} {
        if {[dict get $distance $side] == 0} {
          set edge $side
        }
      }
    }
  }
  set wanted ""
  foreach pattern $spec_north {
    if {[string match $pattern $name]} {
      set wanted north
    }
  }
  foreach pattern $spec_south {
    if {[string match $pattern $name]} {
      set wanted south
    }
  }
  if {$edge ne $wanted} {
    lappend misplaced "$name $edge, not $wanted"
  }
}
check "pins" [expr {[llength $misplaced] == 0}] \
  "[llength [$block getBTerms]] ports, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Wires above the top signal layer carry supply only
set stray 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    incr stray
  }
}

# Read the routed layers of signal nets from the DEF itself
set checked [read [open $::env(CHECK_DEF)]]
set nets_section [lindex [regexp -inline {\nNETS .*?\nEND NETS} $checked] 0]
foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) (M[0-9]+)} $nets_section] {
  if {[layer_number $layer] > [layer_number $top_layer]} {
    incr stray
  }
}
check "routing layers" [expr {$stray == 0}] "$stray signal shapes above $top_layer or special"

# Scan chains
proc is_synchronizer {name} {
  foreach stage $::scan_exclude {
    if {[regexp "(^|\[./\])${stage}(\\\$|\\\[|\$)" $name]} {
      return 1
    }
  }
  return 0
}

# Follow a net through buffers and inverters to its loads
proc reached {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        lappend found [list port $term]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend found [list pin $iterm]
        continue
      }
      set outputs {}
      set inputs 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          lappend outputs $other
        } elseif {[$other isInputSignal]} {
          incr inputs
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
        lappend pending [[lindex $outputs 0] getNet]
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set next $candidate
        }
      }
    }
    set iterm $next
  }
  return ""
}

set chained [dict create]
set lengths {}
for {set index 0} {$index < $spec_chains} {incr index} {
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    check "chain $index" 0 "no scan ports"
    continue
  }
  set net [$in_term getNet]
  set flops {}
  set problem ""
  while {$problem eq ""} {
    set scan_inputs {}
    set ends 0
    foreach item [reached $net] {
      lassign $item kind object
      if {$kind eq "port" && $object eq $out_term} {
        incr ends
      } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
        lappend scan_inputs [$object getInst]
      }
    }
    if {$ends > 0 && [llength $scan_inputs] == 0} {
      break
    }
    if {[llength $scan_inputs] != 1 || $ends > 0} {
      set problem "[llength $scan_inputs] scan inputs after [llength $flops] flops"
      break
    }
    set inst [lindex $scan_inputs 0]
    if {[dict exists $chained $inst]} {
      set problem "[$inst getName] is chained twice"
      break
    }
    dict set chained $inst $index
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "[$inst getName] drives nothing"
    }
  }
  set clocks [dict create]
  foreach inst $flops {
    dict incr clocks [clock_port $inst]
  }
  set wanted [expr {$index == 0 ? $scan_apb_clock : $scan_core_clock}]
  set last [lindex $flops end]
  if {$problem eq "" && [dict keys $clocks] ne [list $wanted]} {
    set problem "clocks [dict keys $clocks]"
  }
  if {$problem eq "" && ($last eq "" || [is_synchronizer [$last getName]])} {
    set problem "ends on [expr {$last eq "" ? "its scan input" : [$last getName]}]"
  }
  check "chain $index" [expr {$problem eq ""}] \
    "[llength $flops] flops on $wanted[expr {$problem eq "" ? "" : ", $problem"}]"
  if {$index > 0} {
    lappend lengths [llength $flops]
  }
}
if {[llength $lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check "chain balance" [expr {$spread <= 1}] "core chains differ by $spread flops"
}

# Every flop but the synchronizers is chained
set plain {}
set loose {}
set synchronizers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[is_synchronizer $name]} {
    incr synchronizers
    if {[dict exists $chained $inst]} {
      lappend loose "$name in a chain"
    }
  } elseif {![string match SDFH* [$master getName]]} {
    lappend plain $name
  } elseif {![dict exists $chained $inst]} {
    lappend loose $name
  }
}
check "scan flops" [expr {[llength $plain] == 0 && [llength $loose] == 0}] \
  "[dict size $chained] chained, $synchronizers synchronizer stages, [llength $plain] without scan [lrange $plain 0 2], [llength $loose] unchained [lrange $loose 0 2]"

if {$failures > 0} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all passed"
