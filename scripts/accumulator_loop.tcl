# Accumulator loop timing

set check_name accumulator_loop
set check_title "accumulator loop"
source [file join [file dirname [file normalize [info script]]] check_procs.tcl]

# Any error of a step ends the check as a failure
if {[catch {
  set root [file dirname [file dirname [file normalize [info script]]]]
  set database [need_file [env_or DATABASE $root/build/flow/6_detail_place.odb] database]
  set spef [env_or SPEF ""]
  set report_dir [env_or REPORT_DIR $root/build/checks/accumulator_loop]
  set modes [dict create \
    func [need_file [env_or FUNC_SDC $root/constraints/bael_npu_func.sdc] "functional SDC"] \
    shift [need_file [env_or SHIFT_SDC $root/constraints/bael_npu_shift.sdc] "shift SDC"]]
  set accumulator_pattern {u_mac_array\.g_lane\[\d+\]\.g_channel\[\d+\]\.u_mac\.accumulator_(sum|carry)\[\d+\].*}
  set control_pattern {u_mac_array\.g_lane\[\d+\]\.(valid|first)_6\[\d+\].*}
  file mkdir $report_dir

  # Read the slow corner
  source [need_file $root/flow/settings.tcl "flow settings"]
  set libraries {}
  foreach library [corner_libraries ss] {
    lappend libraries [need_file $library Liberty]
  }
  foreach macro $macro_masters {
    lappend libraries [need_file $lib_dir/$macro.lib Liberty]
  }
  foreach library $libraries {
    read_liberty $library
  }
  puts "accumulator_loop: reading $database"
  read_db $database

  # Propagate the clocks once a tree drives them
  # Before the tree the clock port drives the registers and clock gates
  # directly, so any buffer or inverter on it marks a built tree.
  set block [ord::get_db_block]
  set clock_tree_built 0
  foreach port {core_clk apb_clk} {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      check_fail "the database has no net on port $port"
    }
    foreach iterm [[$term getNet] getITerms] {
      if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set clock_tree_built 1
      }
    }
  }
  set clock_tree_built [env_or CLOCK_TREE_BUILT $clock_tree_built]
  puts "accumulator_loop: clocks [expr {$clock_tree_built ? {propagated} : {ideal}}]"

  # Read both modes and a slow scene for each
  dict for {mode sdc} $modes {
    puts "accumulator_loop: mode $mode from $sdc"
    read_sdc -mode $mode $sdc
    if {$clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  source $platform_dir/setRC.tcl
  if {$spef ne ""} {
    need_file $spef SPEF
    puts "accumulator_loop: parasitics from $spef"
    read_spef -name slow $spef
    dict for {mode sdc} $modes {
      define_scene ss_$mode -mode $mode -liberty $libraries -spef slow
    }
  } else {
    dict for {mode sdc} $modes {
      define_scene ss_$mode -mode $mode -liberty $libraries
    }
    puts "accumulator_loop: parasitics estimated from the placement"
    estimate_parasitics -placement
  }

  # Find the loop registers
  set accumulators [get_cells -quiet -regexp $accumulator_pattern]
  set controls [get_cells -quiet -regexp $control_pattern]
  if {[llength $accumulators] == 0 || [llength $controls] == 0} {
    check_fail "found [llength $accumulators] accumulator and [llength $controls] valid or first registers"
  }
  set endpoints [get_pins -of_objects $accumulators -filter "lib_pin_name == D"]
  if {[llength $endpoints] != [llength $accumulators]} {
    check_fail "[llength $accumulators] accumulator registers have [llength $endpoints] D pins"
  }
  set starts [concat $accumulators $controls]
  set outputs [get_pins -of_objects $starts -filter "direction == output"]
  puts "accumulator_loop: [llength $accumulators] accumulator registers, [llength $controls] valid and first registers"

  # Time each mode and count the Vt of every cell on the loop
  # A cell counts when one of its pins lies both behind a loop register's output
  # and ahead of an accumulator's D pin, so every path counts, not only the worst.
  set failed 0
  set figures {}
  dict for {mode sdc} $modes {
    set scene ss_$mode
    set paths [find_timing_paths -from $starts -to $endpoints -path_delay max -group_path_count 1 -sort_by_slack -scenes $scene]
    if {[llength $paths] == 0} {
      check_fail "mode $mode has no timed path from the loop registers to the accumulators"
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    report_checks -from $starts -to $endpoints -path_delay max -group_path_count 1 -scenes $scene \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_dir/worst_path_$mode.rpt
    set endpoint_paths [find_timing_paths -from $starts -to $endpoints -path_delay max -endpoint_path_count 1 \
      -group_path_count [llength $endpoints] -scenes $scene]
    set negative 0
    foreach path $endpoint_paths {
      if {[get_property $path slack] < 0} {
        incr negative
      }
    }

    set_mode $mode
    set behind [dict create]
    foreach pin [get_fanout -from $outputs] {
      dict set behind [get_full_name $pin] 1
    }
    set cells [dict create]
    foreach pin [get_fanin -to $endpoints] {
      if {[dict exists $behind [get_full_name $pin]]} {
        dict set cells [get_full_name [$pin instance]] [get_property [$pin instance] ref_name]
      }
    }
    set counts [dict create R 0 L 0 SL 0]
    dict for {name master} $cells {
      if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        check_fail "cell $name on the loop has master $master, which names no known Vt"
      }
      dict incr counts $vt
    }
    set total [dict size $cells]
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    set file [open $report_dir/loop_cells_$mode.txt w]
    dict for {name master} $cells {
      puts $file "$master $name"
    }
    close $file

    puts "accumulator_loop: $mode worst path [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
    puts "accumulator_loop: $mode [llength $endpoint_paths] endpoints reached, $negative with negative slack"
    puts "accumulator_loop: $mode cells on the loop RVT [dict get $counts R] LVT [dict get $counts L] SLVT [dict get $counts SL]"
    lappend figures [format "accumulator_loop_slack_ps %s %.1f" $mode $slack]
    lappend figures [format "accumulator_loop_cells %s %d" $mode $total]
    lappend figures [format "accumulator_loop_slvt_cells %s %d" $mode [dict get $counts SL]]
    lappend figures [format "accumulator_loop_slvt_share_pct %s %.1f" $mode $share]
    if {$slack < 0} {
      set failed 1
    }
  }

  foreach line $figures {
    puts $line
  }
  if {$failed} {
    puts "ACCUMULATOR LOOP FAIL"
    exit 1
  }
  puts "ACCUMULATOR LOOP PASS"
} message]} {
  check_fail $message
}
