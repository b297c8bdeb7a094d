# Hand-off constraints of one mode and corner

# Port delay from a budget at the mean clock arrival
set handoff_delay_pattern {^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)((?:\s+-\w+)*)\s+(-?[0-9.]+)\s+(\[.*\])\s*$}

# Read a constraint file with the files it sources from its own folder
proc handoff_sdc_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set expanded {}
  foreach line $lines {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      lappend expanded {*}[handoff_sdc_lines [file join [file dirname $path] $name]]
    } else {
      lappend expanded $line
    }
  }
  return $expanded
}

# Names of the ports that an object expression of a constraint gives
proc handoff_ports {expression} {
  lsort -dictionary [lmap port [uplevel #0 [list subst $expression]] {get_full_name $port}]
}

# Find the arrivals that the timer gives the port budgets of a clock
# An input delay at a reference pin starts from the pin's late arrival for
# setup and its early arrival for hold. An output delay there ends at the
# early arrival for setup and the late one for hold, and the worst path to
# the output earns the clock reconvergence pessimism that its launching
# register shares with the reference register, which is kept for each port.
# Paths under a bound without clock latency earn none and are passed by.
proc handoff_arrivals {clock reference} {
  set pin [get_full_name $reference]
  with_output_to_variable report {report_arrival $reference -digits 6}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "handoff: no rising $clock arrival at $pin"
  }
  set arrivals [dict create clock $clock pin $pin early $early late $late mean [mean_clock_arrival $clock] \
    setup {} hold {}]
  set outputs [llength [all_outputs]]
  foreach {delay check} {max setup min hold} {
    foreach crpr {1 0} {
      set ::sta_crpr_enabled $crpr
      with_output_to_variable report {
        report_checks -to [all_outputs] -path_delay $delay -group_path_count $outputs -endpoint_path_count 1 \
          -format full_clock_expanded -digits 6
      }
      set slacks($crpr) {}
      foreach path [lrange [split [string map [list "Startpoint:" \x01] $report] \x01] 1 end] {
        if {![regexp "Endpoint: (\\S+)\\s+\\(output port clocked by $clock\\)" $path -> port]
            || [regexp {\n\s*-?[0-9.]+\s+-?[0-9.]+\s+(max|min)_delay\n} $path]} {
          continue
        }
        if {$crpr && ![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $path]} {
          error "handoff: no clock reconvergence pessimism on the $check path to $port"
        }
        if {![regexp {\n\s*(-?[0-9.]+)\s+slack} $path -> slack]} {
          error "handoff: no slack on the $check path to $port"
        }
        dict set slacks($crpr) $port $slack
      }
    }
    set ::sta_crpr_enabled 1

    # Take each port's credit from its worst slack with and without it
    # Two launching registers of one port can share different lengths of
    # tree with the reference register, so the credit of the worst path is
    # not the credit at the worst arrival, which sets the hand-off's slack.
    dict for {port slack} $slacks(1) {
      if {![dict exists $slacks(0) $port]} {
        error "handoff: no $check path to $port without the pessimism credit"
      }
      dict set arrivals $check $port [expr {max(0.0, $slack - [dict get $slacks(0) $port])}]
    }
  }
  return $arrivals
}

# Arrival at which an output budget ends, for setup or hold
# A port without a clocked path takes the smallest credit of its clock.
proc handoff_output_arrival {arrival check port} {
  set credits [dict get $arrival $check]
  if {[dict exists $credits $port]} {
    set credit [dict get $credits $port]
  } elseif {[dict size $credits]} {
    set credit [tcl::mathfunc::min {*}[dict values $credits]]
  } else {
    error "handoff: no $check path to an output of [dict get $arrival clock], so its pessimism credit is unknown"
  }
  if {$check eq "setup"} {
    return [list [expr {[dict get $arrival early] + $credit}] \
      [format "early %.3f plus %.3f shared" [dict get $arrival early] $credit]]
  }
  return [list [expr {[dict get $arrival late] - $credit}] \
    [format "late %.3f less %.3f shared" [dict get $arrival late] $credit]]
}

# Ports of a list by the arrival that their budget takes, as {arrival note ports}
proc handoff_output_classes {arrival check ports} {
  set classes {}
  foreach port $ports {
    lassign [handoff_output_arrival $arrival $check $port] at note
    dict lappend classes [format %.3f $at] $port
    dict set notes [format %.3f $at] $note
  }
  if {![llength $ports]} {
    error "handoff: an output budget of [dict get $arrival clock] names no port"
  }
  set found {}
  foreach at [lsort -real [dict keys $classes]] {
    lappend found [list $at [dict get $notes $at] [dict get $classes $at]]
  }
  return $found
}

# Bound again the outputs that a bound without clock latency reaches
# Such a bound ignores the reference arrival of an output delay, but not the
# clock arrival that the hand-off delay has taken off, so the paths from the
# bound's start to those outputs get a bound shorter by that arrival.
proc handoff_bound_outputs {bound rest output_clock references corner} {
  set arguments {-path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint}
  if {[regexp {(?:^|\s)-from\s+(\[[^\]]*\])} $rest -> from]} {
    lappend arguments -from [uplevel #0 [list subst $from]]
  }
  if {[regexp {(?:^|\s)-to\s+(\[[^\]]*\])} $rest -> to]} {
    lappend arguments -to [uplevel #0 [list subst $to]]
  } else {
    lappend arguments -to [all_outputs]
  }
  set reached {}
  foreach end [find_timing_paths {*}$arguments] {
    set port [get_full_name [get_property $end endpoint]]
    if {[dict exists $output_clock $port]} {
      dict lappend reached [dict get $output_clock $port] $port
    }
  }
  set options [string trim [regsub {(?:^|\s)-to\s+\[[^\]]*\]} $rest ""]]
  set lines {}
  dict for {name ports} $reached {
    set arrival [dict get $references $name]
    foreach class [handoff_output_classes $arrival setup [lsort -dictionary -unique $ports]] {
      lassign $class at note ports
      lappend lines [format "# The bound ignores the %s arrival of %s ps at %s (%s) that the output delays take off" \
        [dict get $arrival clock] $at $corner $note]
      lappend lines [format "set_max_delay %.3f %s -to \[get_ports {%s}\]" [expr {$bound - $at}] $options [join $ports]]
    }
  }
  return $lines
}

# Write the mode's constraints with the port budgets as delays at the clock port
# The project's constraints count each budget from the register nearest the
# mean clock arrival (-reference_pin), which needs the sign-off helper. Here
# each delay is stated against the clock itself, with the reference arrival
# that the timer applies added to inputs and taken from outputs.
proc write_handoff_sdc {constraints out mode corner} {
  set lines [handoff_sdc_lines $constraints]

  # Measure each clock's reference arrival
  set references {}
  foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
      set words [set ::$name]
      set at [lsearch -exact $words -reference_pin]
      if {$at < 0} {
        error "handoff: $name has no reference pin, so the tree is not built: $words"
      }
      dict set references $name [handoff_arrivals $clock [lindex $words $at+1]]
    }
  }
  if {![dict size $references]} {
    error "handoff: $constraints sets no budget from the mean clock arrival"
  }

  # Find the budget of each output
  set output_clock {}
  foreach line $lines {
    if {[regexp $::handoff_delay_pattern $line -> command name options budget ports] && $command eq "set_output_delay"} {
      foreach port [handoff_ports $ports] {
        dict set output_clock $port $name
      }
    }
  }

  # Explain the numbers in place of the helper
  set explanation [list \
    "# The project's constraints count each budget from the register nearest" \
    "# the mean arrival of its clock (-reference_pin). An input delay there" \
    "# starts from that register's late arrival for setup and from its early" \
    "# arrival for hold. An output delay ends at the early arrival for setup and" \
    "# the late one for hold, and the worst path to the output earns the clock" \
    "# reconvergence pessimism that its launching register shares with that" \
    "# register." \
    "# Each delay below is stated against the clock port instead, with these" \
    "# arrivals at $corner, in ps:"]
  dict for {name arrival} $references {
    set shared {}
    foreach check {setup hold} {
      set credits [lsort -real -unique [lmap credit [dict values [dict get $arrival $check]] {format %.3f $credit}]]
      lappend shared [format "%s at %s" [expr {[llength $credits] ? [join $credits " or "] : "none"}] $check]
    }
    lappend explanation [format "#   %s: mean %.3f, early %.3f, late %.3f, shared pessimism %s," \
      [dict get $arrival clock] [dict get $arrival mean] [dict get $arrival early] [dict get $arrival late] \
      [join $shared " and "]]
    lappend explanation "#   at [dict get $arrival pin]"
  }

  # Rewrite the lines
  set title [string trimright [lindex $lines 0]]
  if {![regexp {^#\s*\S} $title]} {
    error "handoff: $constraints has no title"
  }
  set written [list "$title at $corner, hand-off constraints" \
    "# Written by the views step from the project's constraints, with every" \
    "# port budget stated against its clock port. Do not edit."]
  foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
      lappend written {*}$explanation
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s} $line]} {
      continue
    }
    if {[regexp {^\s*set_max_delay\s+(-?[0-9.]+)\s+(.*-ignore_clock_latency.*)$} $line -> bound rest]} {
      lappend written $line {*}[handoff_bound_outputs $bound $rest $output_clock $references $corner]
      continue
    }
    if {![regexp $::handoff_delay_pattern $line -> command name options budget ports]} {
      if {[regexp {\{\*\}\$|source\s|at_mean_arrival|info script} $line] && ![regexp {^\s*#} $line]} {
        error "handoff: cannot state this line without the helper: $line"
      }
      lappend written $line
      continue
    }
    if {![dict exists $references $name]} {
      error "handoff: $name is not a budget from the mean clock arrival: $line"
    }
    set arrival [dict get $references $name]
    set clock [dict get $arrival clock]
    set sides [lsearch -all -inline -regexp $options {^-(max|min)$}]
    set others [lsearch -all -inline -not -regexp $options {^-(max|min)$}]
    if {![llength $sides]} {
      set sides {-max -min}
    }
    foreach side $sides {
      set check [expr {$side eq "-max" ? "setup" : "hold"}]
      if {$command eq "set_input_delay"} {
        set note [expr {$side eq "-max" ? "late" : "early"}]
        set classes [list [list [dict get $arrival $note] $note {}]]
      } else {
        set classes [handoff_output_classes $arrival $check [handoff_ports $ports]]
      }
      foreach class $classes {
        lassign $class at note names
        set delay [expr {$command eq "set_input_delay" ? $budget + $at : $budget - $at}]
        set objects [expr {[llength $classes] == 1 ? $ports : "\[get_ports {[join $names]}\]"}]
        lappend written [format "# Budget %s ps, %s arrival %.3f ps at %s (%s)" $budget $clock $at $corner $note]
        lappend written "[join [concat $command -clock $clock $others $side [format %.3f $delay]]] $objects"
      }
    }
  }

  # Propagate the clocks for the delays above
  lappend written "" "# Clock trees" \
    "# Propagate the clocks, because every port delay above counts the arrival" \
    "# at a register of the block's own tree." \
    {set_propagated_clock [all_clocks]}

  # Refuse a command that still needs the project's files
  foreach line $written {
    if {![regexp {^\s*#} $line] && [regexp {\$|source\s|at_mean_arrival|info script|/opt/} $line]} {
      error "handoff: written line needs a file outside the views: $line"
    }
  }

  set file [open $out w]
  puts $file [join $written "\n"]
  close $file
  dict for {name arrival} $references {
    puts [format "handoff: %s at %s, mean %.3f, reference early %.3f late %.3f, shared pessimism at %d and %d outputs" \
      [dict get $arrival clock] $corner [dict get $arrival mean] [dict get $arrival early] [dict get $arrival late] \
      [dict size [dict get $arrival setup]] [dict size [dict get $arrival hold]]]
  }
}
