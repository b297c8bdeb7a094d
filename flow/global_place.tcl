# Global placement and scan stitching

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Prices of the placement and the later repairs
run_hook place_prices

# Place for scan order
global_placement -density $place_density -random_seed $place_seed

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Order flops north to south in bands, alternating in x
proc band_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr {int(floor(-$y / $::scan_band))}]
    set sweep [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $sweep $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Order the chains by location
# The core flops are cut into stripes of equal count from west to east, and
# each chain runs its stripe from the north edge to the south edge.
set domains [scan_domains]
set core_by_x {}
foreach inst [dict get $domains core] {
  lappend core_by_x [list [lindex [location $inst] 0] $inst]
}
set core_sorted {}
foreach entry [lsort -real -index 0 $core_by_x] {
  lappend core_sorted [lindex $entry 1]
}
set core_chains {}
foreach stripe [split_equal $core_sorted [expr {$scan_chains - 1}]] {
  lappend core_chains [band_order $stripe]
}
set apb_chain [band_order [dict get $domains apb]]
stitch_all $apb_chain $core_chains

# Log each chain
set wire 0.0
set index 0
foreach flops [concat [list $apb_chain] $core_chains] {
  set previous ""
  foreach inst $flops {
    if {$previous ne ""} {
      lassign [location $previous] x0 y0
      lassign [location $inst] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }
  lassign [location [lindex $flops 0]] x0 y0
  lassign [location [lindex $flops end]] x1 y1
  puts [format "scan: chain %d, %5d flops, from %.1f %.1f to %.1f %.1f" $index [llength $flops] $x0 $y0 $x1 $y1]
  incr index
}
puts [format "scan: %.0f um between chained flops" $wire]

# Place again for timing
run_hook global_place
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# Legalize, so that the stage leaves a legal layout
global_connect
adopt_region_cells
detailed_placement
check_placement

write_stage
