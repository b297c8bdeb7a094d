# Placed setup classes, release 1.4 against the five-lane derivative

set base [file normalize $::env(REPORT_DIR)]
set period 889.0
set margin [expr {0.05 * $period}]

proc classes {path} {
  set channel [open $path]
  set found {}
  foreach record [split [string trim [read $channel]] \n] {
    if {[lindex $record 0] eq "setup_class"} {
      dict set found [lindex $record 1] [lrange $record 2 end]
    }
  }
  close $channel
  return $found
}

# Read both layouts' class records
set release [classes $base/release_1_4/func_SS.txt]
set derivative [classes $base/five_lanes/func_SS.txt]
puts "compare: [dict size $release] classes of release 1.4, [dict size $derivative] of the five-lane derivative"

# Tabulate and flag
set file [open $base/comparison.txt w]
puts $file [format "%-22s %10s %10s %10s  %s" Class "Rel. 1.4" "Five-lane" Difference Flag]
set flagged {}
dict for {class result} $release {
  set other [dict get $derivative $class]
  if {[lindex $result 0] ne "timed" || [lindex $other 0] ne "timed"} {
    puts $file [format "%-22s %10s %10s" $class [lindex $result 0] [lindex $other 0]]
    continue
  }
  set old [dict get [lindex $result 1] slack]
  set new [dict get [lindex $other 1] slack]
  set difference [expr {$new - $old}]
  set flag ""
  if {$new < 0} {
    set flag negative
  } elseif {$difference < -$margin} {
    set flag "short by more than [format %.2f $margin] ps"
  }
  if {$flag ne ""} {
    lappend flagged $class [lindex $other 1] [lindex $result 1]
  }
  puts $file [format "%-22s %10.1f %10.1f %+10.1f  %s" $class $old $new $difference $flag]
}

# List the worst paths of the flagged classes
puts $file ""
foreach {class path old_path} $flagged {
  foreach {layout facts} [list "five-lane" $path "release 1.4" $old_path] {
    puts $file [format "%-22s %-11s slack %6.1f depth %2d buf %d inv %d data %6.1f wire %6.1f macro %5.1f cell %6.1f  %s to %s" \
      $class $layout {*}[lmap key {slack depth buffers inverters data wire macro cell start end} { dict get $facts $key }]]
  }
}
close $file
puts "compare: [expr {[llength $flagged] / 3}] classes flagged, table in $base/comparison.txt"
