# Net lengths and connections

foreach name {DATABASE NET_TABLE} {
  if {![info exists ::env($name)]} {
    puts "net dump: $name is not given"
    exit 1
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write one line a net: routed length, box of its pins, driver and loads
set table [open $::env(NET_TABLE) w]
puts $table "net\ttype\trouted_um\tbox_um\tdriver\tdriver_master\tload_pins"
set count 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set length 0.0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / double($dbu)}]
  }
  set xs {}
  set ys {}
  set driver "-"
  set driver_master "-"
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver [$inst getName]
      set driver_master [[$inst getMaster] getName]
    } else {
      lappend loads [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port:[$bterm getName]"
    } else {
      lappend loads "port:[$bterm getName]"
    }
  }
  set box 0.0
  if {[llength $xs] > 1} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set box [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  }
  puts $table [join [list [$net getName] $type [format %.3f $length] [format %.3f $box] $driver $driver_master [join $loads " "]] \t]
  incr count
}
close $table
puts "net dump: $count nets to $::env(NET_TABLE)"
