# Spare cells

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Find the channel between the macro columns
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set channel_west [$core xMin]
set channel_east [$core xMax]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMax] < $middle} {
    set channel_west [expr {max($channel_west, [$box xMax] + round($macro_halo_x * $dbu))}]
  } else {
    set channel_east [expr {min($channel_east, [$box xMin] - round($macro_halo_x * $dbu))}]
  }
}
puts [format "spare: channel %.3f to %.3f um" [microns $channel_west] [microns $channel_east]]

# Find pockets beside narrower macros and beyond the macro columns
# Rows beside a macro that is narrower than its column, and rows above and
# below each column, run past the channel, and their cells would lie beyond
# the reach of the grid.
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set candidates {}
foreach side {west east} {
  set column_south [$core yMax]
  set column_north [$core yMin]
  foreach box $macro_boxes {
    lassign $box west south east north
    if {($side eq "east") != ($west > $middle)} {
      continue
    }
    set column_south [expr {min($column_south, $south - $halo_y)}]
    set column_north [expr {max($column_north, $north + $halo_y)}]
    if {$side eq "east"} {
      lappend candidates [list $side $channel_east $south [expr {$west - $halo_x}] $north]
    } else {
      lappend candidates [list $side [expr {$east + $halo_x}] $south $channel_west $north]
    }
  }
  set outer_west [expr {$side eq "east" ? $channel_east : [$core xMin]}]
  set outer_east [expr {$side eq "east" ? [$core xMax] : $channel_west}]
  lappend candidates [list $side $outer_west [$core yMin] $outer_east $column_south]
  lappend candidates [list $side $outer_west $column_north $outer_east [$core yMax]]
}
set pockets {}
foreach candidate $candidates {
  lassign $candidate side west south east north
  if {$east - $west >= 4 * $dbu && $north - $south >= round(3 * $row_height * $dbu)} {
    lappend pockets [list $side $west $south $east $north]
    puts [format "spare: pocket on the %s side, %.3f %.3f to %.3f %.3f um" $side \
      [microns $west] [microns $south] [microns $east] [microns $north]]
  }
}

# Collect the M5 straps with their via keep-out
set straps {}
set keepout [expr {round($spare_strap_keepout * $dbu)}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} {
        continue
      }
      lappend straps [list [expr {[$sbox xMin] - $keepout}] [$sbox yMin] [expr {[$sbox xMax] + $keepout}] [$sbox yMax]]
    }
  }
}
set straps [lsort -integer -index 0 $straps]
puts "spare: [llength $straps] M5 straps"

# List the free spans between straps across a stretch of rows
proc free_spans {west east south north} {
  set spans {}
  set cursor $west
  foreach strap $::straps {
    lassign $strap strap_west strap_south strap_east strap_north
    if {$strap_north <= $south || $strap_south >= $north || $strap_east <= $west || $strap_west >= $east} {
      continue
    }
    if {$strap_west > $cursor} {
      lappend spans [list $cursor $strap_west]
    }
    set cursor [expr {max($cursor, $strap_east)}]
  }
  if {$cursor < $east} {
    lappend spans [list $cursor $east]
  }
  return $spans
}

# Index the rows from south to north
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set site_width [[[lindex $rows 0 1] getSite] getWidth]

# Record the fixed cells of each row
array set row_fixed {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set index [expr {([$box yMin] - [lindex $rows 0 0]) / $row_height}]
  lappend row_fixed($index) [list [$box xMin] [$box xMax]]
}

# Lay out the grid
set core_height [expr {[$core yMax] - [$core yMin]}]
set grid_rows [expr {max(1, round([microns $core_height] / $spare_row_pitch))}]
set tile_width [expr {($channel_east - $channel_west) / double($spare_columns)}]
set tile_height [expr {$core_height / double($grid_rows)}]
puts [format "spare: %d rows by %d columns, tiles %.2f x %.2f um" $grid_rows $spare_columns \
  [microns $tile_width] [microns $tile_height]]

# Share each tile's placed cells out by unit
array set tile_cells {}
array set tile_unit {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [location $inst] x y
  set column [expr {int(floor(($x * $dbu - $channel_west) / $tile_width))}]
  set row [expr {int(floor(($y * $dbu - [$core yMin]) / $tile_height))}]
  if {$column < 0 || $column >= $spare_columns || $row < 0 || $row >= $grid_rows} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  incr tile_cells($row,$column)
  if {[info exists tile_unit($row,$column,$unit)]} {
    incr tile_unit($row,$column,$unit)
  } else {
    set tile_unit($row,$column,$unit) 1
  }
}

proc is_datapath_tile {row column} {
  if {![info exists ::tile_cells($row,$column)]} {
    return 0
  }
  set count 0
  foreach unit $::spare_datapath_units {
    if {[info exists ::tile_unit($row,$column,$unit)]} {
      incr count $::tile_unit($row,$column,$unit)
    }
  }
  return [expr {$count >= $::spare_datapath_share * $::tile_cells($row,$column)}]
}

# Supply the nets that spares use
set clock_net [[$block findBTerm $scan_core_clock] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_en_net eq "NULL"} {
  error "spare: no net on $scan_core_clock or scan_en"
}

proc master_of {cell vt} {
  set master [$::db findMaster ${cell}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "spare: no cell ${cell}_ASAP7_75t_$vt"
  }
  return $master
}

# Place one cell in the first row of the group with room
proc place_in_group {inst rows_used} {
  upvar $rows_used used
  set width [[$inst getMaster] getWidth]
  foreach index $::group_rows {
    if {![info exists used($index)]} {
      set used($index) $::group_west
    }
    set x $used($index)
    set row [lindex $::rows $index 1]
    set origin [lindex [$row getOrigin] 0]
    set moved 1
    while {$moved} {
      set moved 0
      set x [expr {$origin + int(ceil(($x - $origin) / double($::site_width))) * $::site_width}]
      if {[info exists ::row_fixed($index)]} {
        foreach fixed $::row_fixed($index) {
          lassign $fixed fixed_west fixed_east
          if {$x < $fixed_east && $x + $width > $fixed_west} {
            set x $fixed_east
            set moved 1
          }
        }
      }
    }
    if {$x + $width > $::group_east} {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex $::rows $index 0]
    $inst setPlacementStatus FIRM
    set used($index) [expr {$x + $width}]
    lappend ::row_fixed($index) [list $x [expr {$x + $width}]]
    return
  }
  error "spare: no room for [$inst getName] in its group"
}

# Give alternate groups a clock gate, and the grid's corners too
# A corner tile off the alternation would leave its outer corner 30 um from
# the nearest gate.
proc has_clock_gate {row column} {
  set corner [expr {($row == 0 || $row == $::grid_rows - 1) && ($column == 0 || $column == $::spare_columns - 1)}]
  return [expr {($row + $column) % 2 == 0 || $corner}]
}

# List the group sites
# Each tile of the grid holds a group, and so does each pocket, with a
# clock gate because the pocket lies off the gates' grid.
set sites {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set centre_x [expr {$channel_west + ($column + 0.5) * $tile_width}]
    set centre_y [expr {[$core yMin] + ($row + 0.5) * $tile_height}]
    lappend sites [list [format "spare_r%02d_c%d" $row $column] $centre_x $centre_y \
      $channel_west $channel_east [is_datapath_tile $row $column] [has_clock_gate $row $column]]
  }
}
foreach pocket $pockets {
  lassign $pocket side west south east north
  set centre_y [expr {($south + $north) / 2}]
  set row [expr {min($grid_rows - 1, int(floor(($centre_y - [$core yMin]) / $tile_height)))}]
  set column [expr {$side eq "east" ? $spare_columns : $spare_columns + 1}]
  lappend sites [list [format "spare_r%02d_c%d" $row $column] [expr {($west + $east) / 2}] $centre_y $west $east 0 1]
}

# Create, place and tie each group
set spare_count 0
set spare_area 0.0
array set function_count {}
set datapath_groups {}
foreach site $sites {
  lassign $site group centre_x centre_y site_west site_east datapath clock_gate
  set half_height [expr {4 * $row_height}]

  # Choose the free span nearest the site's centre
  set best ""
  foreach span [free_spans $site_west $site_east [expr {$centre_y - $half_height}] [expr {$centre_y + $half_height}]] {
    lassign $span west east
    set distance [expr {abs(($west + $east) / 2.0 - $centre_x)}]
    if {$east - $west >= 4 * $dbu && ($best eq "" || $distance < $best_distance)} {
      set best $span
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spare: no free span for $group"
  }
  lassign $best group_west group_east

  # Take rows outwards from the centre row
  set centre_row [expr {int(($centre_y - [lindex $rows 0 0]) / $row_height)}]
  set group_rows {}
  for {set step 0} {$step < 8} {incr step} {
    foreach index [list [expr {$centre_row + $step}] [expr {$centre_row - $step - 1}]] {
      if {$index >= 0 && $index < [llength $rows]} {
        lappend group_rows $index
      }
    }
  }

  # List the group's cells
  set vt [expr {$datapath ? $spare_datapath_vt : $spare_vt}]
  set cells [list $spare_flop $spare_vt]
  if {$clock_gate} {
    lappend cells $spare_clock_gate $spare_vt
  }
  foreach tie $spare_ties {
    lappend cells $tie $spare_vt
  }
  set mix $spare_base_cells
  if {$datapath} {
    lappend datapath_groups $group
    set mix [concat $mix $spare_datapath_cells]
  }
  foreach {cell count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells $cell $vt
    }
  }

  # Create the tie nets
  set low [odb::dbNet_create $block ${group}_low]
  set high [odb::dbNet_create $block ${group}_high]

  # Create and place the cells
  array unset used
  array set serial {}
  foreach {cell cell_vt} $cells {
    set function [string tolower [regsub {x[0-9]+$} $cell ""]]
    if {[info exists serial($function)]} {
      incr serial($function)
    } else {
      set serial($function) 0
    }
    set master [master_of $cell $cell_vt]
    set inst [odb::dbInst_create $block $master ${group}_${function}_$serial($function)]
    place_in_group $inst used
    incr spare_count
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[info exists function_count($cell_vt,$cell)]} {
      incr function_count($cell_vt,$cell)
    } else {
      set function_count($cell_vt,$cell) 1
    }

    # Tie inputs, and clock the flop and gate
    # The flop's scan input waits for the stitch.
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} {
        continue
      }
      set pin [$mterm getName]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$function eq "tielo"} {
          $iterm connect $low
        } elseif {$function eq "tiehi"} {
          $iterm connect $high
        }
        continue
      }
      if {$pin eq "SI"} {
        continue
      } elseif {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin eq "SE"} {
        $iterm connect $scan_en_net
      } else {
        $iterm connect $low
      }
    }

    # Keep logic and ties out of repair
    # A flop or clock gate under dont_touch stops the clock tree builder.
    if {$function ne "sdfh" && $function ne "icg"} {
      $inst setDoNotTouch 1
    }
  }
  array unset serial
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}

puts [format "spare: %d groups, %d cells, %.2f um2, %d datapath groups: %s" \
  [llength $sites] $spare_count $spare_area [llength $datapath_groups] $datapath_groups]
foreach key [lsort [array names function_count]] {
  lassign [split $key ,] cell_vt cell
  puts [format "spare:   %-8s %-3s %4d" $cell $cell_vt $function_count($key)]
}

# Stitch the chains again with the spare flops
stitch_by_location

# Legalize around the groups
global_connect
adopt_region_cells
detailed_placement
check_placement

run_hook spare_cells
write_stage
