# Clock tree and timing repair

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time both corners in one session
read_corner_scenes

# Arrival of a rising clock edge at a pin, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock tree: no rising core_clk edge at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean arrival at the registers, as the port budgets count it
source /opt/signoff/sdc.tcl
proc register_mean {scene} {
  return [::clock_arrival::mean [dict get [::clock_arrival::sinks core_clk] $scene]]
}

# Take the macro clock pins off the clock net
# The tree builder would balance the macros with the registers, but the
# macros must lead them. They get a clock spine of their own below.
set clock_net [[$block findBTerm core_clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend macro_clock_pins [$iterm getInst] $iterm
  }
}
dict for {macro iterms} $macro_clock_pins {
  foreach iterm $iterms {
    $iterm disconnect
  }
}
puts "clock tree: [dict size $macro_clock_pins] macros off the core clock"

# Take the spare flops and gates off the clock net
# They stand on a grid, many far from any register, and the tree builder
# balanced every register to the farthest of them, 140 ps later at ss. They
# join the nearest leaf of the built tree instead.
set spare_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[string match spare_* [[$iterm getInst] getName]]} {
    lappend spare_clock_pins $iterm
  }
}
foreach iterm $spare_clock_pins {
  $iterm disconnect
}
if {[llength $spare_clock_pins] > 0} {
  puts "clock tree: [llength $spare_clock_pins] spare clock pins off the core clock"
}

# Drop the placement regions
# The MAC array's cells are placed by now, and the legalizer keeps every
# cell that is not a member out of a region. Leaf buffers of the MAC
# registers then stood at its edge, 45 um from their registers, with 160 ps
# of slew, so the region goes before the tree is built.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Rebuild the scan enable tree
# Repair left scan_en as a chain of buffers and inverters up to 16 deep. It
# is taken apart and built again as a tree: a leaf buffer for the scan
# enables in each tile of scan_tile um, and a band buffer for each row of
# scan_band tiles, whose loads the port net drives. Repair buffers that net
# later like any long wire.
set scan_tile 8.0
set scan_band 4
set scan_leaf_buffer BUFx6f_ASAP7_75t_R
set scan_band_buffer BUFx12f_ASAP7_75t_R
set scan_net [[$block findBTerm scan_en] getNet]

proc scan_enable_loads {net old_cells} {
  upvar $old_cells cells
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend loads {*}[scan_enable_loads [$output getNet] cells]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set old_cells {}
set scan_loads [scan_enable_loads $scan_net old_cells]
foreach inst $old_cells {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
foreach iterm $scan_loads {
  if {[$iterm getNet] ne $scan_net} {
    $iterm disconnect
    $iterm connect $scan_net
  }
}
puts "scan enable: [llength $old_cells] buffers and inverters taken out, [llength $scan_loads] loads"

# Leaf buffers by tile, then band buffers by row of tiles
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set tiles {}
foreach iterm $scan_loads {
  lassign [$iterm getAvgXY] found x y
  set column [expr {int(($x / double($dbu) - $core_x) / $scan_tile)}]
  set row [expr {int(($y / double($dbu) - $core_y) / $scan_tile)}]
  dict lappend tiles [list $row $column] $iterm
}
set bands {}
dict for {tile iterms} $tiles {
  lassign $tile row column
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set count [llength $iterms]
  set buffer [insert_buffer -buffer_cell $scan_leaf_buffer -load_pins $pins \
    -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] -buffer_name scan_enable_leaf -net_name scan_enable_leaf]
  dict lappend bands [expr {$row / $scan_band}] [list [get_full_name $buffer]/A [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
dict for {band leaves} $bands {
  set sum_x 0.0
  set sum_y 0.0
  foreach leaf $leaves {
    set sum_x [expr {$sum_x + [lindex $leaf 1]}]
    set sum_y [expr {$sum_y + [lindex $leaf 2]}]
  }
  set count [llength $leaves]
  insert_buffer -buffer_cell $scan_band_buffer -load_pins [lmap leaf $leaves {lindex $leaf 0}] \
    -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] -buffer_name scan_enable_band -net_name scan_enable_band
}
puts "scan enable: [dict size $tiles] leaf buffers under [dict size $bands] band buffers"

# Buffer the ports
# Sign-off wants a buffer between every switching port and the logic, and
# placement leaves about a hundred ports without one.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design {*}$repair_design_options
detailed_placement

# Build the register trees
# The buffers, skew and slew bounds come from the settings. The hook turns
# the bounds into the tree builder's own options.
set clock_tree_options {}
run_hook clock_tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# Hang each spare group beside the nearest register leaf
# Each group gets a clock buffer of its own, driven from the net that feeds
# the nearest leaf buffer. On a leaf's own net the spare pins read up to
# 82 ps of slew at tt, and the wire to a group's buffer there took the
# leaf's registers to 62 ps.
set spare_clock_buffers {}
if {[llength $spare_clock_pins] > 0} {
  # Where the settings name ports in spare_clock_clear_ports, no group hangs
  # on the input net of a leaf that clocks a register capturing from one of
  # them or launching to one, so those registers' clock keeps its load.
  set port_leaf_nets {}
  if {[info exists spare_clock_clear_ports]} {
    set port_cells {}
    foreach port [get_ports $spare_clock_clear_ports] {
      if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
      } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
      }
      foreach cell $cells {
        dict set port_cells [get_full_name $cell] 1
      }
    }
    set port_leaves 0
    foreach cell [get_cells clkbuf_leaf_*_core_clk] {
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]] {
        if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
          dict set port_leaf_nets [[[$block findInst [get_full_name $cell]] findITerm A] getNet] 1
          incr port_leaves
          break
        }
      }
    }
    puts [format "clock tree: %d port registers on %d leaves, whose %d input nets take no spare group" \
      [dict size $port_cells] $port_leaves [dict size $port_leaf_nets]]
  }
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_core_clk [$inst getName]]
        && ![dict exists $port_leaf_nets [[$inst findITerm A] getNet]]} {
      lassign [$inst getLocation] x y
      lappend leaves [list $x $y [[$inst findITerm A] getNet]]
    }
  }
  set spare_groups {}
  foreach iterm $spare_clock_pins {
    regexp {^(spare_r[0-9]+_c[0-9]+)_} [[$iterm getInst] getName] -> group
    dict lappend spare_groups $group $iterm
  }
  dict for {group iterms} $spare_groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $iterms]}]
    set centre_y [expr {$sum_y / [llength $iterms]}]
    set best ""
    foreach leaf $leaves {
      lassign $leaf x y net
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach iterm $iterms {
      $iterm connect $best
    }
    set pins [lmap iterm $iterms {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lappend spare_clock_buffers [insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pins \
      -location [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]] -buffer_name clkbuf_spare -net_name clknet_spare]
  }
  puts [format "clock tree: %d spare groups on %d leaves, each through a buffer of its own" \
    [dict size $spare_groups] [llength $leaves]]
  estimate_parasitics -placement
}

# Macro clock spine
# The macros get a spine of their own, from the clock port down the middle
# of the channel. Each macro has a branch buffer beside its clock pin,
# because the pin loads 25 fF, and the spine has a node at each height
# where branches stand. A stage costs more than the wire between nodes, so
# repeaters stand only where nodes are over spine_pitch apart.
set spine_buffer BUFx24_ASAP7_75t_L
set branch_buffer BUFx12f_ASAP7_75t_L
set branch_inset 3.0
set spine_join 50.0
set spine_pitch 130.0
set spine_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

set macro_buffers {}
set branches {}
dict for {macro iterms} $macro_clock_pins {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set pin_y [expr {$pin_y / double($dbu)}]
  foreach iterm $iterms {
    $iterm connect $clock_net
  }
  set pins [lmap iterm $iterms {string cat [$macro getName]/[[$iterm getMTerm] getName]}]
  set side [expr {$pin_x < $spine_x ? 1 : -1}]
  set buffer [insert_buffer -buffer_cell $branch_buffer -load_pins $pins \
    -location [list [expr {$pin_x + $side * $branch_inset}] $pin_y] -buffer_name macro_branch -net_name macro_branch]
  lappend macro_buffers $buffer
  lappend branches [list $pin_y [get_full_name $buffer]/A]
}

# Group the branches into nodes from north to south
set nodes {}
foreach branch [lsort -real -decreasing -index 0 $branches] {
  lassign $branch y pin
  if {[llength $nodes] > 0 && [lindex $nodes end 2] - $y <= $spine_join} {
    lset nodes end 1 [concat [lindex $nodes end 1] [list $pin]]
    lset nodes end 0 [expr {([lindex $nodes end 0] + $y) / 2.0}]
  } else {
    lappend nodes [list $y [list $pin] $y]
  }
}

# Build the spine from the south end up
# Each buffer takes its loads off the port net, so the next one north
# finds the buffer below it there.
set below ""
set below_y 0.0
foreach node [lreverse $nodes] {
  lassign $node y loads
  while {$below ne "" && $y - $below_y > $spine_pitch} {
    set below_y [expr {$below_y + $spine_pitch}]
    set buffer [insert_buffer -buffer_cell $spine_buffer -load_pins [list $below] \
      -location [list $spine_x $below_y] -buffer_name macro_spine -net_name macro_spine]
    lappend macro_buffers $buffer
    set below [get_full_name $buffer]/A
    puts [format "clock tree: spine repeater at %.1f um" $below_y]
  }
  if {$below ne ""} {
    lappend loads $below
  }
  set buffer [insert_buffer -buffer_cell $spine_buffer -load_pins $loads \
    -location [list $spine_x $y] -buffer_name macro_spine -net_name macro_spine]
  lappend macro_buffers $buffer
  set below [get_full_name $buffer]/A
  set below_y $y
  puts [format "clock tree: spine node at %.1f um with %d loads" $y [llength $loads]]
}

# Legalize the new buffers
detailed_placement
estimate_parasitics -placement

# Least macro lead at each corner
proc macro_leads {{verbose 0}} {
  set leads {}
  foreach scene $::corners {
    set mean [register_mean $scene]
    set least 1e9
    dict for {macro iterms} $::macro_clock_pins {
      foreach iterm $iterms {
        set pin [$macro getName]/[[$iterm getMTerm] getName]
        set lead [expr {$mean - [clock_arrival $pin $scene]}]
        set least [expr {min($least, $lead)}]
        if {$verbose} {
          puts [format "clock tree: lead at %s of %-22s %6.1f ps" $scene $pin $lead]
        }
      }
    }
    puts [format "clock tree: least macro lead at %s %.1f ps, register mean %.1f ps" $scene $least $mean]
    dict set leads $scene $least
  }
  return $leads
}

# Delay the register tree until every macro leads by enough
# The spine reaches the south end about as fast as the register tree's own
# trunk, so the register leaves are set back by buffers behind the tree's
# root instead, which the macros do not pass.
set macro_lead_ff 50.0
set root_net [get_full_name [get_nets -of_objects [get_pins clkbuf_0_core_clk/Y]]]
set most_delays 4
for {set delay 0} {[dict get [macro_leads] ff] < $macro_lead_ff} {incr delay} {
  if {$delay == $most_delays} {
    error "clock tree: $most_delays root delays leave a macro lead under $macro_lead_ff ps at ff"
  }
  set buffer [insert_buffer -buffer_cell $spine_buffer -net $root_net -buffer_name register_delay -net_name register_delay]
  lappend macro_buffers $buffer
  detailed_placement
  estimate_parasitics -placement
  puts "clock tree: register tree delayed by [expr {$delay + 1}] buffers"
}
macro_leads 1

# Keep the spine, the root delays and the spare groups' buffers as they are
# Repair would otherwise resize or remove these buffers, which the tree
# builder does not know as its own.
foreach buffer [concat $macro_buffers $spare_clock_buffers] {
  set_dont_touch [get_full_name $buffer]
  set_dont_touch [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
}
detailed_placement
estimate_parasitics -placement

# Constrain the ports from the mean arrival of the built tree
read_sdc [flow_env SDC]
estimate_parasitics -placement
foreach scene $corners {
  puts [format "clock tree: before repair at %s, setup %.1f ps (tns %.1f), hold %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

# Repair setup and hold at both corners
# SLVT cells are allowed from here on, and only here and in the router's
# repair. The fractional drives stay barred, SLVT ones too. Hold is
# repaired with a margin for the routing still to come.
unset_dont_use $slvt_cells
set_dont_use $dont_use
set hold_margin 10
repair_design {*}$repair_design_options
repair_timing -setup {*}$repair_setup_options
restore_scan_link_flops
repair_timing -hold -hold_margin $hold_margin

# Share of SLVT cells
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match $::slvt_cells [$master getName]]} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $cells}]
}

global_connect
detailed_placement
check_placement
estimate_parasitics -placement

# Report the stage
foreach scene $corners {
  puts "clock tree: after repair at $scene, [slack_text $scene]"
}

# Check the spread of the port registers
# Sign-off wants each register on a port path within 5% of the period or
# 30 ps of its clock's mean arrival.
set port_registers [concat \
  [get_fanout -from [get_ports {s_axis_t* m_axis_tready apb_p*}] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports {s_axis_tready m_axis_t* apb_prdata* apb_pready apb_pslverr}] -startpoints_only -only_cells]]
foreach clock {core_clk apb_clk} {
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    set worst 0.0
    foreach cell $port_registers {
      foreach pin [get_pins -quiet [get_full_name $cell]/CLK] {
        if {[dict exists $pins $pin]} {
          set worst [expr {max($worst, abs([dict get $pins $pin] - $mean))}]
        }
      }
    }
    puts [format "clock tree: port registers of %s at %s within %.1f ps of the mean" $clock $scene $worst]
  }
}

# Check the macro lead and the SLVT share
set leads [macro_leads 1]
if {[dict get $leads ff] < 45.0} {
  error "clock tree: a macro clock leads the registers by under 45 ps at ff"
}
set slvt [slvt_share]
puts [format "clock tree: SLVT share %.1f%%, at most %.0f%%" [expr {100 * $slvt}] [expr {100 * $slvt_max_share}]]
if {$slvt > $slvt_max_share} {
  error "clock tree: SLVT share over [expr {100 * $slvt_max_share}]%"
}

write_stage
