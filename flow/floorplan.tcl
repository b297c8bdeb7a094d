# Floorplan

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_count [expr {[llength [$block getInsts]] - [llength $macros]}]

# Find each macro by its wrapper instance
proc find_macro {wrapper} {
  foreach inst $::macros {
    if {[string match "${wrapper}?u_macro" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro under $wrapper"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Derive the outline
# The die is aspect_ratio times as tall as wide and the core sits core_margin
# inside it, so (w - 2m)(a w - 2m) = A gives the die width w.
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set a $aspect_ratio
set m $core_margin
set b [expr {-2.0 * $m * (1.0 + $a)}]
set c [expr {4.0 * $m * $m - $core_target}]
set die_width_exact [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_width [expr {round(($die_width_exact - 2.0 * $m) / $core_width_step) * $core_width_step}]
set die_width [expr {$core_width + 2.0 * $m}]
set core_height [expr {round(($a * $die_width - 2.0 * $m) / $row_height) * $row_height}]

# Raise the core to the tallest macro column
# Below that height a column's last macro would have to stand in the channel
# against the pins of its neighbour, so the core grows and the utilization
# falls short of the target instead.
set column_height 0.0
set raised ""
foreach side {west east} {
  set height 0.0
  foreach {group wrappers} $macro_column($side) {
    foreach wrapper $wrappers {
      set height [expr {$height + [lindex [macro_size [find_macro $wrapper]] 1] + $macro_stack_gap}]
    }
  }
  set column_height [expr {max($column_height, $height)}]
}
if {$core_height < $column_height} {
  set core_height [expr {ceil($column_height / $row_height) * $row_height}]
  set core_width [expr {ceil((($core_height + 2.0 * $m) / $a - 2.0 * $m) / $core_width_step) * $core_width_step}]
  set die_width [expr {$core_width + 2.0 * $m}]
  set raised [format "  core raised to the %.3f um macro column" $column_height]
}

# Keep the outline of a grade that replaces the release in its slot
# The grade's cell area would move the derived core by a width step, which
# would change the outline and every pin, so the grade gives its core.
if {[info exists core_outline]} {
  lassign $core_outline core_width core_height
  set die_width [expr {$core_width + 2.0 * $m}]
  set raised [format "  core set to the released %.3f x %.3f um" $core_width $core_height]
}
set die_height [expr {$core_height + 2.0 * $m}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts "floorplan: outline derivation"
puts [format "  standard cells        %8d cells %10.1f um2" $cell_count $cell_area]
puts [format "  macros                %8d       %10.1f um2" [llength $macros] $macro_area]
puts [format "  core at %.0f%%                        %10.1f um2" [expr {100 * $core_utilization}] $core_target]
puts [format "  die width from (w - 2*%.2f)(%.1f w - 2*%.2f) = %.1f: %.3f um" $m $a $m $core_target $die_width_exact]
if {$raised ne ""} {
  puts $raised
}
puts [format "  core %.3f x %.3f um (width in steps of %.3f, height in rows of %.3f)" $core_width $core_height $core_width_step $row_height]
puts [format "  die  %.3f x %.3f um, height over width %.3f" $die_width $die_height [expr {$die_height / $die_width}]]
puts [format "  utilization after snapping %.1f%%" [expr {100 * $utilization}]]

set core_llx $m
set core_lly $m
set core_urx [expr {$m + $core_width}]
set core_ury [expr {$m + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Stack the macro columns
# A column is stacked from one start, with macro_stack_gap between macros,
# when a group would stand closer than macro_min_gap to the next.
set placed_macros {}
foreach side {west east} {
  array unset group_height
  set stack {}
  set column_width($side) 0.0
  foreach {group wrappers} $macro_column($side) {
    set group_height($group) 0.0
    foreach wrapper $wrappers {
      set inst [find_macro $wrapper]
      lassign [macro_size $inst] width height
      set group_height($group) [expr {$group_height($group) + $height + $macro_stack_gap}]
      set column_width($side) [expr {max($column_width($side), $width)}]
      lappend stack [list $group $inst $width $height]
    }
  }
  set total [expr {$group_height(north) + $group_height(middle) + $group_height(south)}]
  set middle_bottom [snap_down [expr {$core_lly + ($core_height - $group_height(middle)) / 2.0}] $macro_y_step]
  set north_bottom [snap_down [expr {$core_ury - $group_height(north)}] $macro_y_step]
  set gap_north [expr {$north_bottom - $middle_bottom - $group_height(middle)}]
  set gap_south [expr {$middle_bottom - $core_lly - $group_height(south)}]
  if {$gap_north >= $macro_min_gap && $gap_south >= $macro_min_gap} {
    set start(north) $north_bottom
    set start(middle) $middle_bottom
    set start(south) [snap_down $core_lly $macro_y_step]
    set layout "three groups, gaps [format %.2f $gap_north] and [format %.2f $gap_south] um"
  } else {
    set bottom [snap_down [expr {$core_lly + ($core_height - $total) / 2.0}] $macro_y_step]
    set start(south) $bottom
    set start(middle) [expr {$bottom + $group_height(south)}]
    set start(north) [expr {$start(middle) + $group_height(middle)}]
    set layout "abutted, [format %.2f $total] um centred"
  }
  puts "floorplan: $side column $layout"

  foreach group {south middle north} {
    set y $start($group)
    foreach entry [lreverse $stack] {
      lassign $entry entry_group inst width height
      if {$entry_group ne $group} {
        continue
      }
      # Face the pins, which are on the macro's west edge, to the channel
      if {$side eq "west"} {
        set x $core_llx
        set orientation MY
      } else {
        set x [expr {$core_urx - $width}]
        set orientation R0
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      puts [format "floorplan:   %-18s %-18s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orientation $x $y]
      lappend placed_macros $inst
      set y [expr {$y + $height + $macro_stack_gap}]
    }
  }
}
foreach inst $macros {
  if {[lsearch -exact $placed_macros $inst] < 0} {
    error "floorplan: macro [$inst getName] has no slot in the columns"
  }
}

# Channel between the columns
set channel_llx [expr {$core_llx + $column_width(west)}]
set channel_urx [expr {$core_urx - $column_width(east)}]
puts [format "floorplan: channel %.3f to %.3f um, %.3f um wide" $channel_llx $channel_urx [expr {$channel_urx - $channel_llx}]]

# Place every pin as a reference layout has it
# A grade keeps the pins of the release, so that it drops into the same
# slot. Each pin is read from the reference DEF's PINS section, and a pin
# that it lacks, or one that it names and the design lacks, stops the run.
proc place_reference_pins {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]
      || ![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count section]} {
    error "floorplan: $path has no units or no PINS section"
  }
  set pattern {\n\s*- (\S+) \+ NET \S+[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  set placed {}
  foreach {entry name layer x1 y1 x2 y2 x y} [regexp -all -inline $pattern $section] {
    set name [string map {\\ ""} $name]
    if {[get_ports -quiet $name] eq ""} {
      error "floorplan: the design has no port $name of $path"
    }
    place_pin -pin_name $name -layer $layer -placed_status \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -pin_size [list [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]]
    dict set placed $name 1
  }
  if {[dict size $placed] != $count} {
    error "floorplan: read [dict size $placed] of the $count pins of $path"
  }
  foreach port [get_ports *] {
    if {![dict exists $placed [get_full_name $port]]} {
      error "floorplan: $path places no pin [get_full_name $port]"
    }
  }
  puts "floorplan: [dict size $placed] pins placed as in $path"
}

# Pins by interface, over the channel
lassign $pin_north_split west_share east_share
set north_west_end [expr {$channel_llx + $west_share * ($channel_urx - $channel_llx)}]
set north_east_start [expr {$channel_llx + $east_share * ($channel_urx - $channel_llx)}]
set_io_pin_constraint -region top:[format %.3f-%.3f $channel_llx $north_west_end] \
  -pin_names [get_ports $pins_north_west]
set_io_pin_constraint -region top:[format %.3f-%.3f $north_west_end $north_east_start] \
  -pin_names [get_ports $pins_north_middle]
set_io_pin_constraint -region top:[format %.3f-%.3f $north_east_start $channel_urx] \
  -pin_names [get_ports $pins_north_east]
set_io_pin_constraint -region bottom:[format %.3f-%.3f $channel_llx $channel_urx] \
  -pin_names [get_ports $pins_south]
if {[info exists ::env(PIN_REFERENCE_DEF)] && $::env(PIN_REFERENCE_DEF) ne ""} {
  place_reference_pins $::env(PIN_REFERENCE_DEF)
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_keepout -exclude left:* -exclude right:*
}

# Taps and macro keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Placement regions in the channel
# Flops are counted at the size of their scan twins, which replace them after
# the grid is built.
array set scan_master {}
foreach {plain scan} $scan_swap {
  set scan_master($plain) $scan
}
set db [ord::get_db]

proc row_snap {y} {
  return [expr {$::core_lly + floor(($y - $::core_lly) / $::row_height + 1e-6) * $::row_height}]
}

set region_llx [expr {$channel_llx + $macro_halo_x}]
set region_urx [expr {$channel_urx - $macro_halo_x}]
set previous_lly 0.0
set previous_ury 0.0
foreach {name pattern density side} $placement_regions {
  set members {}
  foreach glob $pattern {
    if {[string match driver:* $glob]} {
      # Take the drivers of the matching nets
      foreach net [$block getNets] {
        if {![string match [string range $glob 7 end] [$net getName]]} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [[$iterm getInst] getGroup] eq "NULL"} {
            dict set members [$iterm getInst] 1
          }
        }
      }
      continue
    }
    foreach inst [$block getInsts] {
      if {[string match $glob [$inst getName]] && [$inst getGroup] eq "NULL"} {
        dict set members $inst 1
      }
    }
  }
  if {[dict size $members] == 0} {
    error "floorplan: no cell matches $pattern"
  }
  set named [dict size $members]

  # Take in the logic that only the unit reads
  # A flat netlist may name only the registers by their module, so a cell
  # whose every load lies in the unit joins it, back to the source registers.
  set pending [dict keys $members]
  while {[llength $pending] > 0} {
    set next {}
    foreach inst $pending {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set candidate [$driver getInst]
          set master [$candidate getMaster]
          if {[dict exists $members $candidate] || [$candidate getGroup] ne "NULL"
              || [$master isBlock] || [$master isSequential]} {
            continue
          }
          set inside 1
          foreach output [$candidate getITerms] {
            if {![$output isOutputSignal] || [set load_net [$output getNet]] eq "NULL"} {
              continue
            }
            if {[llength [$load_net getBTerms]] > 0} {
              set inside 0
            }
            foreach load [$load_net getITerms] {
              if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                set inside 0
              }
            }
          }
          if {$inside} {
            dict set members $candidate 1
            lappend next $candidate
          }
        }
      }
    }
    set pending $next
  }

  # Size the region across the channel
  set area 0.0
  foreach inst [dict keys $members] {
    set master [$inst getMaster]
    if {[regexp {^(DFF[A-Z]*x[0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> plain flavour]
        && [info exists scan_master($plain)]} {
      set master [$db findMaster $scan_master($plain)_ASAP7_75t_$flavour]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set height [expr {ceil($area / $density / ($region_urx - $region_llx) / $row_height) * $row_height}]
  switch $side {
    middle {
      set lly [row_snap [expr {$core_lly + ($core_height - $height) / 2.0}]]
    }
    below {
      set lly [expr {$previous_lly - $height}]
    }
    above {
      set lly $previous_ury
    }
    south {
      set lly $core_lly
    }
    north {
      set lly [expr {$core_lly + floor($core_height / $row_height) * $row_height - $height}]
    }
    default {
      error "floorplan: region $name has no side '$side'"
    }
  }
  set ury [expr {$lly + $height}]
  set previous_lly $lly
  set previous_ury $ury

  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($region_llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($region_urx * $dbu)}] [expr {round($ury * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict keys $members] {
    $group addInst $inst
  }
  puts [format "floorplan: region %s, %d cells by name and %d by their loads, %.1f um2 at %.0f%%, %.3f %.3f %.3f %.3f" \
    $name $named [expr {[dict size $members] - $named}] $area [expr {100 * $density}] $region_llx $lly $region_urx $ury]
}

run_hook floorplan
write_stage
