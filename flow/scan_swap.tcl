# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL"} {
  error "scan: the design has no scan_en port"
}
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

array set scan_master {}
foreach {plain scan} $scan_swap {
  set scan_master($plain) $scan
}

proc is_synchronizer {name} {
  foreach stage $::scan_exclude {
    if {[regexp "(^|\[./\])${stage}(\\\$|\\\[|\$)" $name]} {
      return 1
    }
  }
  return 0
}

# Swap every flop but the synchronizers
# No scan flop has the plain flop's pins, so each is made anew under the same
# name and takes over D, CLK and QN.
set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*)(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> kind size flavour]} {
    continue
  }
  set name [$inst getName]
  if {[is_synchronizer $name]} {
    lappend kept $name
    continue
  }
  if {![info exists scan_master($kind$size)]} {
    lappend refused "$name ($master_name)"
    continue
  }
  set new_master [$db findMaster $scan_master($kind$size)_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  $inst rename "${name}__plain"
  set new [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm SE] connect $scan_en_net
  if {$group ne "NULL"} {
    $group addInst $new
  }
  odb::dbInst_destroy $inst
  incr swapped
}

# Move the test enables of synthesized clock gates to scan_en
# Synthesis ties them low, which would hold their registers still in shift.
set test_enables 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $scan_en_net} {
    continue
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq ""} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_en_net
  incr test_enables
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
global_connect

puts "scan: $test_enables clock gate test enables moved to scan_en"
puts "scan: $swapped flops swapped to scan flops"
puts "scan: [llength $kept] synchronizer stages kept"
foreach name $kept {
  puts "scan:   $name"
}
if {[llength $refused] > 0} {
  foreach name $refused {
    puts "scan: no scan twin for $name"
  }
  error "scan: [llength $refused] flops have no scan twin"
}

# Stitch the chains in netlist order
# This keeps every scan input driven until the chains are stitched again by
# location after the first placement.
source [file join [file dirname [info script]] scan_chains.tcl]
set domains [scan_domains]
stitch_all [dict get $domains apb] [split_equal [dict get $domains core] [expr {$scan_chains - 1}]]
puts "scan: [llength [dict get $domains core]] core flops, [llength [dict get $domains apb]] APB flops in $scan_chains chains"

run_hook scan_swap
write_stage
