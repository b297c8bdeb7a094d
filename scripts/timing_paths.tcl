# Worst paths and slack by class

set check_name timing_paths
set check_title "timing paths"
source [file join [file dirname [file normalize [info script]]] check_procs.tcl]

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Values that a sign-off script sets in its ::so namespace
proc recorded {path names} {
  set text [read_file $path]
  set reader [interp create -safe]
  set values {}
  foreach name $names {
    if {![regexp -line "^set ::so::$name (.*)\$" $text -> expression]} {
      interp delete $reader
      check_fail "$path sets no ::so::$name"
    }
    dict set values $name [$reader eval "set value $expression"]
  }
  interp delete $reader
  return $values
}

# Move a path of the recorded run folder into the one given
proc rebase {path from to} {
  if {[string first $from/ $path] == 0} {
    return $to/[string range $path [string length $from/] end]
  }
  return $path
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc name {object} {
  get_full_name $object
}

proc macro_cell {instance} {
  regexp {^fake(ram|regfile)_} [get_property $instance ref_name]
}

# Clock arrival at a pin, early or late, in ps
proc clock_arrival {pin clock side} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [name $pin]"
  }
  return [expr {$side eq "max" ? $late : $early}]
}

# Arrival at an input port once its driver has switched, in ps
# The timer's path points put the port at its external delay and count the
# driving cell into the first net, which only the path report shows apart.
proc port_arrival {port endpoint side} {
  with_output_to_variable text [list report_checks -path_delay $side -from $port -to $endpoint -format full -digits 6]
  set tail " [name $port] (in)"
  foreach line [split $text \n] {
    if {[string range $line end-[expr {[string length $tail] - 1}] end] eq $tail
        && [scan $line "%f %f" delay arrival] == 2} {
      return $arrival
    }
  }
  error "the report from [name $port] to [name $endpoint] shows no port line"
}

# What a path end holds, read at once, because any later report may free it
proc path_facts {end} {
  set clock [get_property $end startpoint_clock]
  set finish [get_property $end endpoint]
  if {$clock eq ""} {
    error "the path to [name $finish] has no launching clock"
  }
  return [dict create \
    points [lmap point [get_property $end points] { list [get_property $point pin] [get_property $point arrival] }] \
    pins [lreverse [[$end path] pins]] clock $clock slack [ps [$end slack]] check [ps [$end margin]] \
    capture [ps [$end target_clk_delay]] \
    ideal_latency [expr {[$clock is_propagated] ? "" : [ps [$end source_clk_latency]]}]]
}

# Startpoint, slack, depth and the parts of the data path of one path
# The data path runs from the launching register's clock pin, or from the
# input port, to the endpoint. A setup time counts into it, as a cell arc or
# as macro access at a macro, while a hold time is given apart.
proc describe {facts side} {
  dict with facts {}
  set start [lindex $points 0 0]
  set finish [lindex $points end 0]
  set start_at [lsearch -exact [lmap pin $pins { name $pin }] [name $start]]
  set launch_pin [expr {$start_at > 0 ? [lindex $pins $start_at-1] : ""}]
  set from_port [$start is_top_level_port]
  set wire 0.0
  set macro 0.0
  set cell 0.0
  set cells {}

  # Sort each arc into wire or cell
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index-1] from from_arrival
    lassign [lindex $points $index] to to_arrival
    set delay [expr {$to_arrival - $from_arrival}]
    if {![$from is_top_level_port] && ![$to is_top_level_port] && [name [$from instance]] eq [name [$to instance]]} {
      set cell [expr {$cell + $delay}]
      dict set cells [name [$to instance]] [$to instance]
    } else {
      set wire [expr {$wire + $delay}]
    }
  }

  # Count buffers and inverters among the cells
  set buffers 0
  set inverters 0
  dict for {instance_name instance} $cells {
    set library_cell [$instance liberty_cell]
    if {[$library_cell is_buffer]} {
      incr buffers
    } elseif {[$library_cell is_inverter]} {
      incr inverters
    }
  }

  # Add the setup time at the endpoint
  # At an output port the check is the port's external delay, which stays
  # out of the data path.
  set setup [expr {$side eq "max" && ![$finish is_top_level_port] ? $check : 0.0}]
  if {![$finish is_top_level_port] && [macro_cell [$finish instance]]} {
    set macro [expr {$macro + $setup}]
  } else {
    set cell [expr {$cell + $setup}]
  }

  # Take the launching clock edge and the clock-to-output arc
  set launch 0.0
  if {$from_port} {
    set origin [port_arrival $start $finish $side]
    set wire [expr {$wire - ($origin - [lindex $points 0 1])}]
    if {[dict exists $::references [name $start] $side]} {
      set launch [clock_arrival [get_pins [dict get $::references [name $start] $side]] [name $clock] $side]
    }
  } else {
    if {$launch_pin eq ""} {
      error "the path to [name $finish] has no launching clock pin"
    }
    # An ideal clock reaches the pin at its edge plus its set latency, but
    # the timer's arrival at the pin still carries the unbuffered net's delay.
    if {$ideal_latency ne ""} {
      set launch [expr {[ps [lindex [$clock waveform] 0]] + $ideal_latency}]
    } else {
      set launch [clock_arrival $launch_pin [name $clock] $side]
    }
    set origin $launch
    set access [expr {[lindex $points 0 1] - $launch}]
    if {[macro_cell [$start instance]]} {
      set macro [expr {$macro + $access}]
    } else {
      set cell [expr {$cell + $access}]
    }
  }
  set launch [expr {$launch - [ps [lindex [$clock waveform] 0]]}]

  set data [expr {$wire + $macro + $cell}]
  set arrival [expr {[lindex $points end 1] - $origin + $setup}]
  if {abs($data - $arrival) > 0.01} {
    error "the arcs to [name $finish] add up to $data ps, not $arrival ps"
  }
  return [dict create start [expr {$from_port ? [name $start] : [name [$start instance]]}] start_pin [name $start] \
    from_port $from_port end [name $finish] to_port [$finish is_top_level_port] slack $slack depth [dict size $cells] buffers $buffers inverters $inverters \
    data $data wire $wire macro $macro cell $cell check $check launch $launch capture $capture]
}

# Setup slack by class of the SS sessions, from their reports
proc write_setup_classes {report_dir header sessions records_name paths_file} {
  upvar 1 $records_name records
  set labels {
    core_registers "Register to register, other core_clk"
    mac_sums "MAC product sums"
    accumulator_loop "Accumulator loop"
    requantizer "Requantizer, before the last stage"
    requantizer_last "Requantizer, last stage"
    apb_registers "Register to register, apb_clk"
    crossings "Clock crossings"
    input_stream_in "Input stream in (s_axis_t*)"
    output_stream_in "Output stream in (m_axis_tready)"
    input_stream_out "Input stream out (s_axis_tready)"
    output_stream_out "Output stream out (m_axis_t*)"
    apb_in "APB in"
    apb_out "APB out"
    scan_in "Scan in (scan_in[7:0])"
    scan_shift "Scan shift, flop to flop"
    scan_out "Scan out (scan_out[7:0])"
    macro_outputs "Macro reads"
    macro_inputs "Macro input pins"
    synchronizers "Synchronizer stages"
    synchronizer_outputs "Synchronizer outputs"
    clock_gate_enables "Clock-gate enables"
    reset_inputs "Reset inputs"
  }
  set columns [lsearch -all -inline $sessions *_SS]
  if {[llength $columns] == 0} {
    check_fail "none of the sessions $sessions is at SS"
  }
  set titles [lmap session $columns { join [lreverse [split $session _]] " " }]
  set worst {}
  set counts {}
  set untimed {}
  foreach session $columns {
    foreach record $records($session) {
      switch [lindex $record 0] {
        setup_class { dict set worst [lindex $record 1] $session [lrange $record 2 end] }
        setup_count { dict set counts [lindex $record 1] $session [lindex $record 2] }
        setup_untimed { dict set untimed $session [lindex $record 1] }
      }
    }
    if {![dict exists $untimed $session]} {
      check_fail "the report of $session holds no setup classes"
    }
    dict for {class label} $labels {
      if {![dict exists $worst $class $session]} {
        check_fail "the report of $session holds no setup slack of class $class"
      }
    }
  }
  set first [lindex $columns 0]
  set file [open $report_dir/setup_classes.txt w]
  puts $file "Setup slack by class\n\n$header\n"
  set row "%-36s[string repeat { %10s} [llength $columns]] %10s  %s"
  puts $file [format $row Class {*}$titles Endpoints "Worst endpoint, [lindex $titles 0]"]
  dict for {class label} $labels {
    set cells {}
    foreach session $columns {
      set result [dict get $worst $class $session]
      lappend cells [expr {[lindex $result 0] eq "timed" ? [format %.1f [dict get [lindex $result 1] slack]] : "not timed"}]
    }
    set count [expr {[dict exists $counts $class $first] ? [dict get $counts $class $first] : 0}]
    set result [dict get $worst $class $first]
    set where [expr {[lindex $result 0] eq "timed" ? [dict get [lindex $result 1] end] : ""}]
    puts $file [format $row $label {*}$cells $count $where]
  }
  puts $file "\nEndpoints by class\n"
  set row "%-36s[string repeat { %10s} [llength $columns]]"
  puts $file [format $row Class {*}$titles]
  dict for {class label} [dict merge $labels {untimed "Other: no timed setup check"}] {
    set cells {}
    foreach session $columns {
      if {$class eq "untimed"} {
        lappend cells [llength [dict get $untimed $session]]
      } elseif {[dict exists $counts $class $session]} {
        lappend cells [dict get $counts $class $session]
      } else {
        lappend cells 0
      }
    }
    puts $file [format $row $label {*}$cells]
  }
  set cells {}
  foreach session $columns {
    set total [llength [dict get $untimed $session]]
    dict for {class sessions} $counts {
      if {[dict exists $sessions $session]} {
        incr total [dict get $sessions $session]
      }
    }
    lappend cells $total
  }
  puts $file [format $row "All endpoints" {*}$cells]
  puts $file "\nWorst path of each class\n"
  puts $file [format "%-11s %7s %5s %3s %3s %6s %6s %6s %6s" "" Slack Depth Buf Inv Data Wire Macro Cell]
  dict for {class label} $labels {
    puts $file $label
    foreach session $columns title $titles {
      set result [dict get $worst $class $session]
      if {[lindex $result 0] ne "timed"} {
        puts $file [format "  %-9s no timed setup path" $title]
        continue
      }
      set path [lindex $result 1]
      puts $file [format "  %-9s %7.1f %5d %3d %3d %6.1f %6.1f %6.1f %6.1f  %s to %s" $title \
        {*}[lmap key {slack depth buffers inverters data wire macro cell} { dict get $path $key }] \
        [dict get $path start] [dict get $path end]]
    }
  }
  puts $file "\nEndpoints with no timed setup check\n"
  foreach session $columns title $titles {
    puts $file "  $title: [join [lsort [dict get $untimed $session]] {, }]"
  }
  puts $file [join {
    ""
    "Slack in ps, the worst setup path of each class. The core_clk classes"
    "have plain flops at both ends and go by the capturing flop. The MAC"
    "product sums end at the sum_q, carry_q and product_q flops of the MACs."
    "The requantizer's last stage is the bytes_q and result_pixel flops,"
    "which its saturation writes, and the class before it holds every other"
    "u_requant flop. The accumulator loop runs from the accumulator, valid_6"
    "and first_6 flops to an accumulator's D pin, and every other path to an"
    "accumulator is register to register. The crossings are the max delay"
    "paths between plain flops of the two clocks. The stream, APB, reset and"
    "macro read classes go by the start of the path and end at the data pins"
    "of plain flops. The scan classes end at the SI pins and scan_out ports."
    "Output ports, macro inputs, synchronizer stages and clock gates go by the"
    "endpoint. A reset path that the test-mode case analysis stops inside a"
    "gate ends at that gate's input and counts under the reset inputs."
    ""
    "Each endpoint of the timer is counted once, under the class of the path"
    "that sets its setup slack, so a class's worst path may end at an endpoint"
    "that is counted under another class. Depth, Buf, Inv, Data, Wire, Macro"
  } \n]
  puts $file "and Cell are as in $paths_file, except that the data time to an"
  puts $file "output port leaves out the port's external delay."
  close $file
}

# Any error of a step ends the run as a failure
if {[catch {
  set root [file dirname [file dirname [file normalize [info script]]]]
  set signoff_dir [file normalize [env_or SIGNOFF_DIR $root/build/signoff]]
  set report_dir [file normalize [env_or REPORT_DIR $root/build/timing_paths]]
  set database [env_or DATABASE ""]
  set placed [expr {$database ne ""}]
  set mode [env_or MODE [expr {$placed ? "func" : ""}]]
  set corner [env_or CORNER [expr {$placed ? "SS" : ""}]]
  file mkdir $report_dir
  set failed 0

  if {($mode eq "") != ($corner eq "")} {
    check_fail "give both MODE and CORNER for a session, or neither for the tables"
  }
  if {$placed && "$mode $corner" ne "func SS"} {
    check_fail "a placed layout is timed in the functional mode at SS only, not $mode $corner"
  }

  if {$mode ne ""} {
    set session ${mode}_$corner

    # Quiet the kit libraries and the unrelated clock pair
    suppress_message STA 1212
    suppress_message STA 1010

    if {$placed} {
      set tag "timing_paths: placed $mode $corner:"
      need_file $database "placed database"
      set def [need_file [file rootname [file normalize $database]].def "placed layout"]
      set sdc_files [list [need_file [file normalize [env_or FUNC_SDC $root/constraints/bael_npu_func.sdc]] SDC]]

      # Read the kit's libraries at the corner and the placed layout
      # The timer can't read the flow's database schema, so the DEF that the
      # flow writes beside each database is read, with the kit's LEFs.
      source $root/flow/settings.tcl
      set layout_settings [env_or LAYOUT_SETTINGS ""]
      if {$layout_settings ne ""} {
        source [need_file $layout_settings "layout settings"]
      }
      set libraries [concat [corner_libraries [string tolower $corner]] \
        [lmap macro $macro_masters { string cat $lib_dir/$macro.lib }]]
      puts "$tag [llength $libraries] libraries from $lib_dir"
      foreach library $libraries {
        read_liberty [need_file $library Liberty]
      }
      read_kit_lefs
      puts "$tag layout from $def"
      read_def $def

      # Read the mode's SDC over ideal clocks
      # No tree is built, so the port budgets count from the clock edge.
      source /opt/signoff/sdc.tcl
      set here [pwd]
      cd $root
      foreach sdc $sdc_files {
        puts "$tag constraints from $sdc"
        source $sdc
      }
      cd $here
      set_operating_conditions -analysis_type on_chip_variation
      set ::sta_recovery_removal_checks_enabled 1
      set ::sta_gated_clock_checks_enabled 1

      # Estimate the wires from the placement
      source $platform_dir/setRC.tcl
      set_wire_rc -clock -layer $clock_wire_layer
      foreach {layer resistance} $top_supply_rc {
        set_layer_rc -layer $layer -resistance $resistance
      }
      puts "$tag parasitics estimated from the placement"
      estimate_parasitics -placement
    } else {
      set tag "timing_paths: $mode $corner:"
      set sta_script [need_file $signoff_dir/timing/$mode/$corner/sta.tcl "sign-off timing script"]
      set settings [recorded $sta_script {here libs spef sdc root helper vars}]
      set recorded_run [file dirname [file dirname [file dirname [dict get $settings here]]]]
      set libraries [lmap path [dict get $settings libs] { rebase $path $recorded_run $signoff_dir }]
      set spef [need_file [rebase [dict get $settings spef] $recorded_run $signoff_dir] parasitics]
      set sdc_files [lmap path [dict get $settings sdc] { need_file [rebase $path [dict get $settings root] $root] SDC }]
      set lefs [dict get [recorded [need_file $signoff_dir/layout/export.tcl "sign-off layout export"] lefs] lefs]
      set def [need_file $signoff_dir/layout/final.def "sign-off layout"]
      set figures [read_file [need_file $signoff_dir/report.json "sign-off report"]]

      # Read the sign-off run's libraries and layout
      # The layout is the DEF that sign-off's export wrote beside its database,
      # which the router can't read.
      puts "$tag [llength $libraries] libraries from $sta_script"
      foreach library $libraries {
        read_liberty [need_file $library Liberty]
      }
      foreach lef $lefs {
        read_lef [need_file $lef LEF]
      }
      puts "$tag layout from $def"
      read_def $def

      # Read parasitics, then the mode's SDC behind a built tree
      # The SPEF is read again after the SDC, because its port budgets ask for
      # arrivals, after which the timer keeps each net's reduced model.
      if {[lindex [regexp -inline -line {^\*DIVIDER (\S+)} [read_file $spef]] 1] ne "/"} {
        check_fail "$spef does not divide its names by /"
      }
      puts "$tag parasitics from $spef"
      read_spef $spef
      source [dict get $settings helper]
      set ::clock_tree_built 1
      dict for {variable value} [dict get $settings vars] {
        set ::$variable $value
        set ::env($variable) $value
      }
      set here [pwd]
      cd $root
      foreach sdc $sdc_files {
        puts "$tag constraints from $sdc"
        source $sdc
      }
      cd $here
      foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
          set_propagated_clock $clock
        }
      }
      set_operating_conditions -analysis_type on_chip_variation
      set ::sta_recovery_removal_checks_enabled 1
      set ::sta_gated_clock_checks_enabled 1
      read_spef $spef
    }

    # Write the constraints as the timer holds them
    # A port's budget counts from the clock at its reference pin, which only
    # the written constraints name.
    set constraints $report_dir/constraints_$session.sdc
    write_sdc -no_timestamp $constraints
    set ::references {}
    set pattern {^set_input_delay .* -(min|max) .*-reference_pin \[get_pins \{([^\}]*)\}\] \[get_ports \{([^\}]*)\}\]$}
    foreach line [split [read_file $constraints] \n] {
      if {[regexp $pattern $line -> side pin port]} {
        dict set ::references $port $side $pin
      }
    }
    puts "$tag [dict size $::references] input ports count from a reference pin"

    # Compare the worst slacks with the sign-off figures
    # A placed layout has no sign-off run to agree with.
    set fragment [open $report_dir/$session.txt w]
    if {!$placed} {
      foreach {side check} {max setup min hold} {
        set worst [ps [sta::worst_slack_cmd $side]]
        set key ${check}_slack_${mode}_${corner}_ns
        set found [regexp -all -inline "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $figures]
        if {[llength $found] != 2} {
          check_fail "the sign-off report holds [expr {[llength $found] / 2}] figures $key"
        }
        set figure [expr {[lindex $found 1] * 1000.0}]
        set agrees [expr {abs($worst - $figure) <= 0.1}]
        puts [format "%s worst %s slack %.3f ps, sign-off %.3f ps, %s" $tag $check $worst $figure \
          [expr {$agrees ? "equal to 0.1 ps" : "DIFFERENT"}]]
        puts $fragment [list agreement $check $worst $figure $agrees]
        if {!$agrees} {
          set failed 1
        }
      }
    }

    # Sort the clock pins' slew by the kind of cell that drives their net
    if {$corner eq "TT" && !$placed} {
      if {![regexp "\"slew/$mode/TT\",\\s*\"status\": \"\[a-z\]+\",\\s*\"text\": \"\[0-9.\]+ ps \\(at most (\[0-9.\]+)\\)" \
          $figures -> slew_limit]} {
        check_fail "the sign-off report holds no clock slew limit at TT"
      }
      set clock_pins [concat [all_registers -edge_triggered -clock_pins] \
        [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]]
      set worst {}
      set gates {}
      set gate_pins {}
      foreach pin $clock_pins {
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        set driver_name [expr {$driver eq "" ? "port" : [name [get_cells -of_objects $driver]]}]
        set driver_cell [expr {$driver eq "" ? "" : [get_property [get_cells -of_objects $driver] ref_name]}]
        if {[string match ICG* $driver_cell]} {
          set kind "clock gate"
        } elseif {[regexp {^(macro_spine|macro_branch)} $driver_name]} {
          set kind "macro spine"
        } elseif {[string match clkbuf_spare* $driver_name]} {
          set kind "spare group buffer"
        } elseif {[regexp {^(clkbuf|clkload)} $driver_name]} {
          set kind "tree buffer"
        } else {
          set kind "other ($driver_cell)"
        }
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
          set kind "$kind, gate inputs"
        }
        set slew [get_property $pin slew_max]
        if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
          dict set worst $kind [list $slew [name $pin] $driver_name $driver_cell]
        }
        dict incr counts $kind
        if {$kind eq "clock gate"} {
          if {![dict exists $gates $driver_name] || $slew > [lindex [dict get $gates $driver_name] 0]} {
            dict set gates $driver_name [list $slew $driver_cell]
          }
          dict incr gate_pins $driver_name
        }
      }
      set slew_file [open $report_dir/clock_slew_$session.txt w]
      puts $slew_file [format "%-32s %7s %9s %9s  %s" "Driver kind" Pins "Slew ps" "Margin" "Worst pin, driver"]
      dict for {kind facts} $worst {
        lassign $facts slew pin driver_name driver_cell
        set line [format "%-32s %7d %9.1f %9.1f  %s, %s (%s)" $kind [dict get $counts $kind] $slew \
          [expr {$slew_limit - $slew}] $pin $driver_name $driver_cell]
        puts $slew_file $line
        puts "$tag clock slew: $line"
      }
      close $slew_file
      unset counts

      # List every clock gate by the worst slew behind it
      set gate_file [open $report_dir/clock_slew_gates_$session.txt w]
      puts $gate_file [format "%-40s %-22s %5s %9s" "Clock gate" Cell Pins "Slew ps"]
      foreach entry [lsort -real -decreasing -index 1 [lmap {gate facts} $gates {list $gate [lindex $facts 0] [lindex $facts 1]}]] {
        lassign $entry gate slew cell
        puts $gate_file [format "%-40s %-22s %5d %9.1f" $gate $cell [dict get $gate_pins $gate] $slew]
      }
      close $gate_file
    }

    # Find the loop registers as the accumulator loop check finds them
    if {$corner eq "SS"} {
      set accumulators [get_cells -quiet -regexp {u_mac_array\.g_lane\[\d+\]\.g_channel\[\d+\]\.u_mac\.accumulator_(sum|carry)\[\d+\].*}]
      set controls [get_cells -quiet -regexp {u_mac_array\.g_lane\[\d+\]\.(valid|first)_6\[\d+\].*}]
      if {[llength $accumulators] == 0 || [llength $controls] == 0} {
        check_fail "found [llength $accumulators] accumulator and [llength $controls] valid or first registers"
      }
      set loop_starts [concat $accumulators $controls]
      set accumulator_d [get_pins -of_objects $accumulators -filter "lib_pin_name == D"]
    }

    # Report the worst paths of this mode and corner
    set path_sets {}
    if {$mode eq "func" && $corner eq "SS"} {
      lappend path_sets setup max {} loop max [list -from $loop_starts -to $accumulator_d]
    }
    if {$corner eq "FF"} {
      lappend path_sets hold min {}
    }
    set rpt $report_dir/paths_$session.rpt
    file delete $rpt
    foreach {set side options} $path_sets {
      set count [expr {$set eq "loop" ? 1 : 5}]
      set ends [lrange [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
        -sort_by_slack {*}$options] 0 $count-1]
      if {[llength $ends] != $count} {
        check_fail "found [llength $ends] $set paths, not $count"
      }
      set facts [lmap end $ends { path_facts $end }]
      set paths [lmap path $facts { describe $path $side }]
      set rank 0
      foreach path $paths {
        incr rank
        puts $fragment [list path $set $rank $path]
        puts [format "%s %s path %d slack %.1f ps to %s" $tag $set $rank [dict get $path slack] [dict get $path end]]
        set start_option [expr {[dict get $path from_port] ? [list -from [get_ports [dict get $path start_pin]]] \
          : [list -through [get_pins [dict get $path start_pin]]]}]
        set end_objects [expr {[dict get $path to_port] ? [get_ports [dict get $path end]] : [get_pins [dict get $path end]]}]
        report_checks -path_delay $side {*}$start_option -to $end_objects \
          -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $rpt
      }
    }

    # Sort the registers, macros and clock gates
    if {$corner in {SS FF}} {
      set registers [all_registers -edge_triggered]
      set macros {}
      set syncs {}
      set plain {}
      foreach register $registers {
        if {[macro_cell $register]} {
          lappend macros $register
        } elseif {[regexp {sync_(meta|q)} [name $register]]} {
          lappend syncs $register
        } else {
          lappend plain $register
        }
      }
      set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*"]
      set domain {}
      foreach clock {core_clk apb_clk} {
        foreach register [all_registers -edge_triggered -clock $clock] {
          dict set domain [name $register] $clock
        }
      }
      set plain_in {core_clk {} apb_clk {}}
      foreach register $plain {
        if {![dict exists $domain [name $register]]} {
          check_fail "register [name $register] has neither clock"
        }
        dict lappend plain_in [dict get $domain [name $register]] $register
      }
      set plain_d [get_pins -of_objects $plain -filter "lib_pin_name == D"]
      set plain_si [get_pins -of_objects $plain -filter "lib_pin_name == SI"]
      set sync_d [get_pins -of_objects $syncs -filter "lib_pin_name == D"]
      set macro_pins [get_pins -of_objects $macros -filter "direction == input"]
      set gate_pins [get_pins -of_objects $clock_gates -filter "direction == input"]

      # Name each class by its starts and ends
      set core_plain [dict get $plain_in core_clk]
      set apb_plain [dict get $plain_in apb_clk]
      set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
      set stream_ready_in [get_ports m_axis_tready]
      set stream_ready_out [get_ports s_axis_tready]
      set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
      set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
      set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
      set resets [get_ports {core_rst_n apb_rst_n}]
      set scan_ends [concat $plain_si [get_ports {scan_out[*]}]]
    }

    # Find the worst hold path of each class
    # Hold is left out on a placed layout, whose clocks are still ideal.
    if {$corner in {SS FF} && !$placed} {
      set classes [list \
        core_registers [list -from $core_plain -to [get_pins -of_objects $core_plain -filter "lib_pin_name == D"]] \
        apb_registers [list -from $apb_plain -to [get_pins -of_objects $apb_plain -filter "lib_pin_name == D"]] \
        input_stream_in [list -from $stream_in -to $plain_d] \
        output_stream_in [list -from $stream_ready_in -to $plain_d] \
        input_stream_out [list -to $stream_ready_out] \
        output_stream_out [list -to $stream_out] \
        apb_in [list -from $apb_in -to $plain_d] \
        apb_out [list -to $apb_out] \
        macro_inputs [list -to $macro_pins] \
        scan_shift [list -to $scan_ends] \
        synchronizers [list -to $sync_d] \
        clock_gate_enables [list -to $gate_pins] \
        reset_inputs [list -from $resets] \
        macro_outputs [list -from $macros -to $plain_d] \
        synchronizer_outputs [list -from $syncs -to $plain_d]]
      set class_worst {}
      foreach {class options} $classes {
        set empty 0
        foreach {option objects} $options {
          if {[llength $objects] == 0} {
            set empty 1
          }
        }
        set ends [expr {$empty ? {} : [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack {*}$options]}]
        if {[llength $ends] == 0} {
          puts $fragment [list class $class untimed]
          puts "$tag $class has no timed hold path"
          continue
        }
        set end [lindex $ends 0]
        set slack [ps [$end slack]]
        lappend class_worst $slack
        puts $fragment [list class $class timed $slack [name [get_property $end endpoint]] [name [get_property $end startpoint]]]
        puts [format "%s %s worst hold %.1f ps at %s" $tag $class $slack [name [get_property $end endpoint]]]
      }

      # Count each endpoint once, by the path that sets its hold slack
      # Endpoints on macros, synchronizers, clock gates, scan inputs and output
      # ports go by the endpoint, data inputs of other registers by the start.
      set end_kind {}
      foreach {kind pins} [list macro_inputs $macro_pins synchronizers $sync_d clock_gate_enables $gate_pins \
        scan_shift $scan_ends input_stream_out $stream_ready_out output_stream_out $stream_out apb_out $apb_out] {
        foreach pin $pins {
          dict set end_kind [name $pin] $kind
        }
      }
      foreach pin $plain_d {
        dict set end_kind [name $pin] [dict get $domain [name [$pin instance]]]
      }
      set start_kind {}
      foreach {kind objects} [list input_stream_in $stream_in output_stream_in $stream_ready_in apb_in $apb_in \
        reset_inputs $resets macro_outputs $macros synchronizer_outputs $syncs] {
        foreach object $objects {
          dict set start_kind [name $object] $kind
        }
      }
      foreach register $plain {
        dict set start_kind [name $register] [dict get $domain [name $register]]
      }
      set counts {}
      set timed {}
      set unclassified {}
      foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [$end pin]
        set endpoint [name $pin]
        dict set timed $endpoint 1
        set start [get_property $end startpoint]
        set startpoint [expr {[$start is_top_level_port] ? [name $start] : [name [$start instance]]}]
        set class ""
        if {[dict exists $end_kind $endpoint]} {
          set class [dict get $end_kind $endpoint]
          if {$class in {core_clk apb_clk}} {
            set launch [expr {[dict exists $start_kind $startpoint] ? [dict get $start_kind $startpoint] : ""}]
            if {$launch eq $class} {
              set class [expr {$class eq "core_clk" ? "core_registers" : "apb_registers"}]
            } elseif {$launch ni {"" core_clk apb_clk}} {
              set class $launch
            } else {
              set class ""
            }
          }
        }
        if {$class eq ""} {
          lappend unclassified "$startpoint to $endpoint"
        } else {
          dict incr counts $class
        }
      }
      set untimed {}
      foreach pin [sta::endpoints] {
        if {![dict exists $timed [name $pin]]} {
          lappend untimed [name $pin]
        }
      }
      dict for {class count} $counts {
        puts $fragment [list count $class $count]
        puts "$tag $class $count endpoints"
      }
      puts $fragment [list untimed $untimed]
      puts "$tag [llength $untimed] endpoints with no timed hold check"
      foreach path $unclassified {
        puts "$tag unclassified hold endpoint: $path"
      }
      puts $fragment [list unclassified [llength $unclassified]]
      if {[llength $unclassified] > 0} {
        set failed 1
      }

      # See that the classes hold the worst hold path of the mode
      set worst [ps [sta::worst_slack_cmd min]]
      if {abs([tcl::mathfunc::min {*}$class_worst] - $worst) > 0.001} {
        puts "$tag the classes' worst hold slack is [tcl::mathfunc::min {*}$class_worst] ps, the mode's $worst ps"
        set failed 1
      }
    }

    # Sort the core registers for the setup classes
    # The requantizer's last stage is named by the registers that its
    # saturation writes (bytes_q and result_pixel), which both releases share.
    if {$corner eq "SS"} {
      set loop_names {}
      foreach register $loop_starts {
        dict set loop_names [name $register] 1
      }
      set accumulator_names {}
      foreach register $accumulators {
        dict set accumulator_names [name $register] 1
      }
      set core_kinds {accumulators {} mac_sums {} requantizer_last {} requantizer {} core_registers {}}
      foreach register $core_plain {
        set register_name [name $register]
        if {[dict exists $accumulator_names $register_name]} {
          set kind accumulators
        } elseif {[regexp {^u_mac_array\.g_lane\[\d+\]\.g_channel\[\d+\]\.u_mac\.(sum|carry|product)_q\[} $register_name]} {
          set kind mac_sums
        } elseif {[regexp {^u_requant\.(bytes_q|result_pixel)\[} $register_name]} {
          set kind requantizer_last
        } elseif {[string match u_requant.* $register_name]} {
          set kind requantizer
        } else {
          set kind core_registers
        }
        dict lappend core_kinds $kind $register
      }
      set kind_d {}
      dict for {kind members} $core_kinds {
        if {[llength $members] == 0} {
          check_fail "found no core registers of kind $kind"
        }
        dict set kind_d $kind [get_pins -of_objects $members -filter "lib_pin_name == D"]
      }
      set other_starts {}
      foreach register $core_plain {
        if {![dict exists $loop_names [name $register]]} {
          lappend other_starts $register
        }
      }
      set core_d [get_pins -of_objects $core_plain -filter "lib_pin_name == D"]
      set apb_d [get_pins -of_objects $apb_plain -filter "lib_pin_name == D"]
      set scan_inputs [get_ports {scan_in[*]}]
      set scan_outputs [get_ports {scan_out[*]}]

      # Take the worst setup path of every endpoint
      set endpoint_worst {}
      foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
        set endpoint [name [$end pin]]
        set slack [ps [$end slack]]
        if {![dict exists $endpoint_worst $endpoint] || $slack < [lindex [dict get $endpoint_worst $endpoint] 0]} {
          set start [get_property $end startpoint]
          dict set endpoint_worst $endpoint [list $slack [expr {[$start is_top_level_port] ? [name $start] : [name [$start instance]]}]]
        }
      }
      puts "$tag [dict size $endpoint_worst] endpoints with a timed setup check"

      # Count each endpoint once, by its worst setup path
      # Endpoints on macros, synchronizers, clock gates and output ports go by
      # the endpoint, scan inputs and data inputs of plain flops by the start.
      # A reset path that the test-mode case analysis stops inside a gate
      # ends at that gate's input, which counts under the reset inputs.
      set end_kind {}
      foreach {kind pins} [list macro_inputs $macro_pins synchronizers $sync_d clock_gate_enables $gate_pins \
        input_stream_out $stream_ready_out output_stream_out $stream_out apb_out $apb_out scan_out $scan_outputs \
        scan $plain_si apb_registers $apb_d {*}$kind_d] {
        foreach pin $pins {
          dict set end_kind [name $pin] $kind
        }
      }
      set start_kind {}
      foreach {kind objects} [list input_stream_in $stream_in output_stream_in $stream_ready_in apb_in $apb_in \
        scan_in $scan_inputs reset_inputs $resets macro_outputs $macros synchronizer_outputs $syncs] {
        foreach object $objects {
          dict set start_kind [name $object] $kind
        }
      }
      foreach register $plain {
        dict set start_kind [name $register] [dict get $domain [name $register]]
      }
      set counts {}
      set class_least {}
      set unclassified {}
      set stopped {}
      dict for {endpoint worst} $endpoint_worst {
        lassign $worst slack startpoint
        set ending [expr {[dict exists $end_kind $endpoint] ? [dict get $end_kind $endpoint] : ""}]
        set launch [expr {[dict exists $start_kind $startpoint] ? [dict get $start_kind $startpoint] : ""}]
        set class ""
        if {$ending eq ""} {
          if {$launch eq "reset_inputs"} {
            set class reset_inputs
            lappend stopped [get_pins $endpoint]
          }
        } elseif {$ending eq "scan"} {
          if {$launch eq "scan_in"} {
            set class scan_in
          } elseif {$launch in {core_clk apb_clk macro_outputs synchronizer_outputs}} {
            set class scan_shift
          }
        } elseif {$ending in {macro_inputs synchronizers clock_gate_enables input_stream_out output_stream_out apb_out scan_out}} {
          set class $ending
        } else {
          set capture [expr {$ending eq "apb_registers" ? "apb_clk" : "core_clk"}]
          if {$launch in {input_stream_in output_stream_in apb_in reset_inputs macro_outputs synchronizer_outputs}} {
            set class $launch
          } elseif {$launch in {core_clk apb_clk} && $launch ne $capture} {
            set class crossings
          } elseif {$launch eq $capture && $ending eq "accumulators"} {
            set class [expr {[dict exists $loop_names $startpoint] ? "accumulator_loop" : "core_registers"}]
          } elseif {$launch eq $capture} {
            set class $ending
          }
        }
        if {$class eq ""} {
          lappend unclassified "$startpoint to $endpoint"
          continue
        }
        dict incr counts $class
        if {![dict exists $class_least $class] || $slack < [lindex [dict get $class_least $class] 0]} {
          dict set class_least $class [list $slack $endpoint]
        }
      }
      set untimed {}
      foreach pin [sta::endpoints] {
        if {![dict exists $endpoint_worst [name $pin]]} {
          lappend untimed [name $pin]
        }
      }
      dict for {class count} $counts {
        puts $fragment [list setup_count $class $count]
        puts "$tag $class $count setup endpoints"
      }
      puts $fragment [list setup_untimed $untimed]
      puts "$tag [llength $untimed] endpoints with no timed setup check"
      foreach path $unclassified {
        puts "$tag unclassified setup endpoint: $path"
      }
      puts $fragment [list setup_unclassified [llength $unclassified]]
      if {[llength $unclassified] > 0} {
        set failed 1
      }

      # Name each setup class by its starts and ends
      set setup_classes [list \
        core_registers [list [list -from $core_plain -to [dict get $kind_d core_registers]] \
          [list -from $other_starts -to $accumulator_d]] \
        mac_sums [list [list -from $core_plain -to [dict get $kind_d mac_sums]]] \
        accumulator_loop [list [list -from $loop_starts -to $accumulator_d]] \
        requantizer [list [list -from $core_plain -to [dict get $kind_d requantizer]]] \
        requantizer_last [list [list -from $core_plain -to [dict get $kind_d requantizer_last]]] \
        apb_registers [list [list -from $apb_plain -to $apb_d]] \
        crossings [list [list -from $core_plain -to $apb_d] [list -from $apb_plain -to $core_d]] \
        input_stream_in [list [list -from $stream_in -to $plain_d]] \
        output_stream_in [list [list -from $stream_ready_in -to $plain_d]] \
        input_stream_out [list [list -to $stream_ready_out]] \
        output_stream_out [list [list -to $stream_out]] \
        apb_in [list [list -from $apb_in -to $plain_d]] \
        apb_out [list [list -to $apb_out]] \
        scan_in [list [list -from $scan_inputs -to $plain_si]] \
        scan_shift [list [list -from $registers -to $plain_si]] \
        scan_out [list [list -to $scan_outputs]] \
        macro_outputs [list [list -from $macros -to $plain_d]] \
        macro_inputs [list [list -to $macro_pins]] \
        synchronizers [list [list -to $sync_d]] \
        synchronizer_outputs [list [list -from $syncs -to $plain_d]] \
        clock_gate_enables [list [list -to $gate_pins]] \
        reset_inputs [list [list -from $resets -to $plain_d] [list -from $resets -to $stopped]]]

      # Find the worst setup path of each class
      set setup_worst {}
      foreach {class option_sets} $setup_classes {
        set worst_facts {}
        foreach options $option_sets {
          set empty 0
          foreach {option objects} $options {
            if {[llength $objects] == 0} {
              set empty 1
            }
          }
          if {$empty} {
            continue
          }
          set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$options]
          if {[llength $ends] > 0} {
            set facts [path_facts [lindex $ends 0]]
            if {$worst_facts eq "" || [dict get $facts slack] < [dict get $worst_facts slack]} {
              set worst_facts $facts
            }
          }
        }
        if {$worst_facts eq ""} {
          puts $fragment [list setup_class $class untimed]
          puts "$tag $class has no timed setup path"
          continue
        }
        set path [describe $worst_facts max]
        dict set setup_worst $class [dict get $path slack]
        puts $fragment [list setup_class $class timed $path]
        puts [format "%s %s worst setup %.1f ps at %s" $tag $class [dict get $path slack] [dict get $path end]]
      }

      # See that each class's paths reach the endpoints counted under it
      dict for {class least} $class_least {
        lassign $least slack endpoint
        if {![dict exists $setup_worst $class] || [dict get $setup_worst $class] > $slack + 0.001} {
          puts "$tag the paths of $class miss $endpoint, whose worst setup slack is $slack ps"
          set failed 1
        }
      }

      # See that the classes hold the worst setup path of the mode
      set worst [ps [sta::worst_slack_cmd max]]
      set least [tcl::mathfunc::min {*}[dict values $setup_worst]]
      if {abs($least - $worst) > 0.001} {
        puts "$tag the classes' worst setup slack is $least ps, the mode's $worst ps"
        set failed 1
      }
    }
    puts $fragment [list failed $failed]
    close $fragment

    # Write the setup slack by class of the placed layout
    if {$placed} {
      set records($session) [split [string trim [read_file $report_dir/$session.txt]] \n]
      set header "Generated by scripts/timing_paths.tcl from the placed layout in $def,\nwith ideal clocks and wires estimated from the placement."
      write_setup_classes $report_dir $header $session records "a sign-off run's worst_paths.txt"
      puts "timing_paths: wrote setup_classes.txt in $report_dir"
    }
  } else {
    set sessions [env_or SESSIONS "func_SS func_TT func_FF shift_SS shift_TT shift_FF"]
    set header "Generated by scripts/timing_paths.tcl from the sign-off run in $signoff_dir."

    # Read what each mode and corner found
    foreach session $sessions {
      set records($session) [split [string trim [read_file [need_file $report_dir/$session.txt "report of $session"]]] \n]
      foreach record $records($session) {
        if {[lindex $record 0] eq "failed" && [lindex $record 1]} {
          puts "timing_paths: $session failed"
          set failed 1
        }
      }
    }

    # Write the agreement with sign-off
    set file [open $report_dir/agreement.txt w]
    puts $file "Worst slack against sign-off\n\n$header\nTimes in ps. Each pair must agree to 0.1 ps.\n"
    puts $file [format "%-6s %-6s %10s %10s %10s %10s  %s" Mode Corner Setup Sign-off Hold Sign-off Agrees]
    foreach session $sessions {
      set row [split $session _]
      set agrees yes
      foreach record $records($session) {
        if {[lindex $record 0] eq "agreement"} {
          lassign $record kind check worst figure equal
          lappend row [format %.3f $worst] [format %.3f $figure]
          if {!$equal} {
            set agrees no
          }
        }
      }
      if {[llength $row] != 6} {
        check_fail "the report of $session holds [expr {([llength $row] - 2) / 2}] slack comparisons, not 2"
      }
      puts $file [format "%-6s %-6s %10s %10s %10s %10s  %s" {*}$row $agrees]
    }
    close $file

    # Write the worst paths
    set rows {}
    foreach {session set} {func_SS setup func_FF hold shift_FF hold func_SS loop} {
      set found 0
      foreach record $records($session) {
        if {[lindex $record 0] eq "path" && [lindex $record 1] eq $set} {
          lappend rows [list $set {*}[split $session _] [lindex $record 3]]
          incr found
        }
      }
      if {$found == 0} {
        check_fail "the report of $session holds no $set path"
      }
    }
    set file [open $report_dir/worst_paths.txt w]
    puts $file "Worst paths\n\n$header\n"
    puts $file [format "%2s  %-5s %-5s %-6s %6s %5s %3s %3s %6s %13s %13s %13s %6s %6s %7s" \
      # Set Mode Corner Slack Depth Buf Inv Data Wire Macro Cell Check Launch Capture]
    set rank 0
    foreach row $rows {
      lassign $row set mode corner path
      set shares {}
      foreach part {wire macro cell} {
        set value [dict get $path $part]
        lappend shares [format "%6.1f %5.1f%%" $value [expr {100.0 * $value / [dict get $path data]}]]
      }
      puts $file [format "%2d  %-5s %-5s %-6s %6.1f %5d %3d %3d %6.1f %13s %13s %13s %6.1f %6.1f %7.1f" [incr rank] $set $mode $corner \
        [dict get $path slack] [dict get $path depth] [dict get $path buffers] [dict get $path inverters] [dict get $path data] \
        {*}$shares [dict get $path check] [dict get $path launch] [dict get $path capture]]
    }
    puts $file ""
    set rank 0
    foreach row $rows {
      set path [lindex $row 3]
      puts $file [format "%2d  %s to %s" [incr rank] [dict get $path start] [dict get $path end]]
    }
    puts $file [join {
      ""
      "Times in ps. Setup paths are the five worst endpoints in the functional"
      "mode at SS, hold paths the five worst at FF in each mode, and the loop path"
      "the worst from the accumulator, valid and first registers to an"
      "accumulator's D pin at SS in the functional mode. Depth counts the cells"
      "on the data path, buffers (Buf) and inverters (Inv) among them, without the"
      "launching register or macro. Data is the delay from the launching clock"
      "pin, or from an input port once its external delay and driver are passed,"
      "to the endpoint, and for setup paths it includes the library setup time."
      "Wire is the net delay, Macro the clock-to-output arc of a launching macro"
      "and the setup time of a macro endpoint, and Cell all other cell arcs with"
      "the clock-to-output arc of a launching register. Check is the library"
      "setup or hold time. Launch and Capture are the clock latencies at the"
      "launching and capturing clock pins (at a port, at its reference pin)."
      "Full reports of each path are in paths_func_SS.rpt, paths_func_FF.rpt and"
      "paths_shift_FF.rpt."
    } \n]
    close $file

    # Write the hold slack by class
    set labels {
      core_registers "Register to register, core_clk"
      apb_registers "Register to register, apb_clk"
      input_stream_in "Input stream in (s_axis_t*)"
      output_stream_in "Output stream in (m_axis_tready)"
      input_stream_out "Input stream out (s_axis_tready)"
      output_stream_out "Output stream out (m_axis_t*)"
      apb_in "APB in"
      apb_out "APB out"
      macro_inputs "Macro input pins"
      scan_shift "Scan shift"
      synchronizers "Synchronizer stages"
      clock_gate_enables "Clock-gate enables"
      reset_inputs "Reset inputs"
      macro_outputs "Other: macro outputs to registers"
      synchronizer_outputs "Other: synchronizer outputs"
    }
    set columns {func_FF shift_FF func_SS shift_SS}
    set worst {}
    set counts {}
    set untimed {}
    foreach session $columns {
      foreach record $records($session) {
        switch [lindex $record 0] {
          class { dict set worst [lindex $record 1] $session [lrange $record 2 end] }
          count { dict set counts [lindex $record 1] $session [lindex $record 2] }
          untimed { dict set untimed $session [lindex $record 1] }
        }
      }
    }
    set file [open $report_dir/hold_classes.txt w]
    puts $file "Hold slack by class\n\n$header\n"
    puts $file [format "%-36s %10s %10s %10s %10s" Class {FF func} {FF shift} {SS func} {SS shift}]
    dict for {class label} $labels {
      set cells {}
      foreach session $columns {
        if {![dict exists $worst $class $session]} {
          check_fail "the report of $session holds no hold slack of class $class"
        }
        set result [dict get $worst $class $session]
        lappend cells [expr {[lindex $result 0] eq "timed" ? [format %.1f [lindex $result 1]] : "not timed"}]
      }
      puts $file [format "%-36s %10s %10s %10s %10s" $label {*}$cells]
    }
    puts $file "\nEndpoints by class\n"
    puts $file [format "%-36s %10s %10s %10s %10s" Class {FF func} {FF shift} {SS func} {SS shift}]
    dict for {class label} [dict merge $labels {untimed "Other: no timed hold check"}] {
      set cells {}
      foreach session $columns {
        if {$class eq "untimed"} {
          lappend cells [llength [dict get $untimed $session]]
        } elseif {[dict exists $counts $class $session]} {
          lappend cells [dict get $counts $class $session]
        } else {
          lappend cells 0
        }
      }
      puts $file [format "%-36s %10s %10s %10s %10s" $label {*}$cells]
    }
    set cells {}
    foreach session $columns {
      set total [llength [dict get $untimed $session]]
      dict for {class sessions} $counts {
        if {[dict exists $sessions $session]} {
          incr total [dict get $sessions $session]
        }
      }
      lappend cells $total
    }
    puts $file [format "%-36s %10s %10s %10s %10s" "All endpoints" {*}$cells]
    puts $file "\nWorst endpoint of each class\n"
    dict for {class label} $labels {
      puts $file $label
      foreach session $columns {
        set result [dict get $worst $class $session]
        set where [string map {_ " "} $session]
        if {[lindex $result 0] eq "timed"} {
          puts $file [format "  %-9s %7.1f  %s from %s" $where {*}[lrange $result 1 end]]
        } else {
          puts $file [format "  %-9s no timed hold path" $where]
        }
      }
    }
    puts $file "\nEndpoints with no timed hold check\n"
    foreach session $columns {
      puts $file "  [string map {_ " "} $session]: [join [lsort [dict get $untimed $session]] {, }]"
    }
    puts $file [join {
      ""
      "Slack in ps, the worst hold path of each class. Register to register"
      "paths have plain flops at both ends, neither a synchronizer stage nor a"
      "macro, on one clock. The stream and APB inputs end at the data pins of"
      "plain flops. The macro, synchronizer, clock-gate and scan classes go by"
      "their endpoints: the input pins of the memory macros, the D pins of the"
      "sync_meta and sync_q flops, the ICG cells' pins, and the SI pins and"
      "scan_out ports. The scan inputs keep their library hold check in the"
      "functional mode too, because it does not depend on scan_en. The reset"
      "inputs have set_false_path -hold in both modes, so no hold path from"
      "them is timed."
      ""
      "Each endpoint of the timer is counted once. An endpoint on a macro, a"
      "synchronizer stage, a clock gate, a scan input or an output port counts"
      "under that class, and a D pin of a plain flop under the class of the"
      "start of the path that sets its hold slack. A class's worst path may"
      "therefore end at an endpoint that is counted under another class."
    } \n]
    close $file

    # Write the setup slack by class
    write_setup_classes $report_dir $header $sessions records worst_paths.txt
    puts "timing_paths: wrote agreement.txt, worst_paths.txt, hold_classes.txt and setup_classes.txt in $report_dir"
  }

  if {$failed} {
    puts "TIMING PATHS FAIL"
    exit 1
  }
  puts "TIMING PATHS PASS"
} message]} {
  check_fail $message
}
