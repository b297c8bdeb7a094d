# Scan chain stitching

# Trace a clock pin back to its port
# Buffers, inverters and the clock gates' CLK inputs are passed through.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set iterm $next
  }
  return ""
}

# Sort the scan flops by clock into the APB and the core domain
proc scan_domains {} {
  set domains [dict create apb {} core {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq $::scan_apb_clock} {
      dict lappend domains apb $inst
    } elseif {$source eq $::scan_core_clock} {
      dict lappend domains core $inst
    } else {
      error "scan: [$inst getName] is clocked from '$source'"
    }
  }
  return $domains
}

# Drive a scan output from the last flop
# A port buffer that serves the port alone is kept and moved to the chain,
# and any other driver is cut off.
proc connect_scan_out {term net} {
  set old [$term getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver ne "" && $loads == 0} {
      set inst [$driver getInst]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] == 1} {
        [lindex $inputs 0] disconnect
        [lindex $inputs 0] connect $net
        return
      }
    }
    $term disconnect
    if {$driver ne "" && $loads == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old
    }
  }
  $term connect $net
}

# Stitch one chain from its scan input to its scan output
# SDFH has only QN, so every flop passes the inverse of its scan input on.
proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  if {[llength $flops] == 0} {
    error "scan: chain $index is empty"
  }
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan: no scan port for chain $index"
  }
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $in_term connect $net
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
  }
  connect_scan_out $out_term $net
}

# Cut a list into parts of equal length, in order
proc split_equal {items parts} {
  set count [llength $items]
  set result {}
  for {set index 0} {$index < $parts} {incr index} {
    set first [expr {$index * $count / $parts}]
    set last [expr {($index + 1) * $count / $parts - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

# Stitch the APB chain and the core chains
proc stitch_all {apb core_chains} {
  stitch_chain 0 $apb
  set index 1
  foreach flops $core_chains {
    stitch_chain $index $flops
    incr index
  }
}

# Centre of an instance in microns
proc location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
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

# Keep spare flops off the ends of a chain
# A flop at a chain's end is a port register of scan_in or scan_out, and a
# spare flop's clock, hung on the tree after it is built, stands up to 80 ps
# from the registers' mean.
proc spares_inside {flops} {
  foreach end {first last} {
    set index [expr {$end eq "first" ? 0 : [llength $flops] - 1}]
    set step [expr {$end eq "first" ? 1 : -1}]
    set swap $index
    while {$swap >= 0 && $swap < [llength $flops] && [string match spare_* [[lindex $flops $swap] getName]]} {
      incr swap $step
    }
    if {$swap != $index && $swap >= 0 && $swap < [llength $flops]} {
      set flop [lindex $flops $swap]
      set flops [lreplace $flops $swap $swap]
      set flops [linsert $flops $index $flop]
    }
  }
  return $flops
}

# Stitch the chains by location
# The core flops are cut into stripes of equal count from west to east, and
# each chain runs its stripe from the north edge to the south edge.
proc stitch_by_location {} {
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
  foreach stripe [split_equal $core_sorted [expr {$::scan_chains - 1}]] {
    lappend core_chains [spares_inside [band_order $stripe]]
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
}
