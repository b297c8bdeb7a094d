# Placed timing and layout report

source [file join [file dirname [info script]] setup.tcl]

set reports [flow_env REPORT_DIR [file join [file dirname [flow_env FLOW_IN]] reports]]
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary {}

proc summary_line {format args} {
  set line [format $format {*}$args]
  lappend ::summary $line
  puts "report: $line"
}

estimate_parasitics -placement

# Hold, for information before the tree
puts "report: hold at $corner"
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/hold_paths_$corner.rpt
summary_line "hold worst slack at %s         %8.1f ps (ideal clocks, before the tree)" $corner [sta::worst_slack -min]

# Setup, limits, cells and routing at the slow corner
if {$corner eq "ss"} {
  puts "report: setup at ss"
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths.rpt
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 > $reports/setup_endpoints.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
  summary_line "core clock period          %8.1f ps" [get_property [get_clocks core_clk] period]
  summary_line "setup worst slack at ss    %8.1f ps" [sta::worst_slack -max]
  summary_line "setup total negative slack %8.1f ps" [sta::total_negative_slack -max]

  # Count cells by kind
  set counts [dict create cells 0 flops 0 scan 0 buffers 0 slvt 0 taps 0 macros 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    if {[$master isSequential]} {
      dict incr counts flops
    }
    foreach {kind pattern} {scan SDFH* buffers BUF* slvt *_SL} {
      if {[string match $pattern $name]} {
        dict incr counts $kind
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  summary_line "standard cells             %8d" [dict get $counts cells]
  summary_line "  flops                    %8d" [dict get $counts flops]
  summary_line "  scan flops               %8d" [dict get $counts scan]
  summary_line "  buffers                  %8d" [dict get $counts buffers]
  summary_line "  SLVT                     %8d (%.1f%%, at most %.0f%%)" [dict get $counts slvt] \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] [expr {100 * $slvt_max_share}]
  summary_line "tap cells                  %8d" [dict get $counts taps]
  summary_line "macros                     %8d" [dict get $counts macros]
  summary_line "cell area                  %8.1f um2" $cell_area
  summary_line "macro area                 %8.1f um2" $macro_area
  summary_line "core area                  %8.1f um2" $core_area
  summary_line "utilization                %8.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  # Place of each unit
  set units {}
  foreach inst [$block getInsts] {
    if {![regexp {^(u_[A-Za-z0-9_]+)[./]} [$inst getName] -> unit] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 0.0 0.0 $y $y]
    }
    lassign [dict get $units $unit] n sum_x sum_y south north
    dict set units $unit [list [incr n] [expr {$sum_x + $x}] [expr {$sum_y + $y}] \
      [expr {min($south, $y)}] [expr {max($north, $y)}]]
  }
  set file [open $reports/units.rpt w]
  puts $file [format "%-16s %6s %8s %8s %8s %8s" unit cells x y south north]
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] n sum_x sum_y south north
    puts $file [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f" $unit $n [expr {$sum_x / $n}] [expr {$sum_y / $n}] $south $north]
  }
  close $file

  # Route once for an overflow estimate
  puts "report: global route for overflow"
  file delete -force $reports/congestion.rpt
  global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
  set overflow 0
  if {[file exists $reports/congestion.rpt]} {
    set file [open $reports/congestion.rpt]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr overflow
      }
    }
    close $file
  }
  summary_line "global route overflow      %8d gcell edges" $overflow
}

set file [open $reports/summary_$corner.rpt w]
puts $file [join $summary "\n"]
close $file

run_hook report
