# Stage setup

source [file join [file dirname [info script]] settings.tcl]

# Settings of a new implementation, over the release's
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
  puts "flow: layout settings from $::env(LAYOUT_SETTINGS)"
}

proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "environment variable $name is not set"
  }
  return $default
}

# Run a tool hook if the make include gives one
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} {
    return
  }
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    puts "flow: hook $name"
    uplevel #0 [list source $hook]
  }
}

# Write the stage database and its DEF
proc write_stage {} {
  set out [flow_env FLOW_OUT]
  file mkdir [file dirname $out]
  write_db $out
  write_def [file rootname $out].def
  puts "flow: wrote $out"
}

# Let cells placed inside a region join its group
# The legalizer treats a region as a fence, so buffers and logic that global
# placement or repair left inside it would otherwise be pushed out.
proc adopt_region_cells {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    set group [lindex $groups 0]
    set adopted 0
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
          continue
        }
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr adopted
        }
      }
    }
    puts "flow: $adopted cells join region [$region getName]"
  }
}

# Extract the routed wires into a SPEF and read it into each corner's scene
# The kit has one set of extraction rules, so one SPEF serves both corners.
proc extract_to_spef {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Worst and total negative slack of one scene, setup and hold, in ps
proc slack_text {scene} {
  return [format "setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

# Report folder of a stage
# REPORT_DIR, or reports/ beside the stage's output, made if missing.
proc stage_reports {} {
  set reports [flow_env REPORT_DIR [file join [file dirname [flow_env FLOW_OUT]] reports]]
  file mkdir $reports
  return $reports
}

# Time both corners in one session
# The fast libraries are read behind the slow ones that setup.tcl has read,
# and each corner becomes a scene with the macros' single view, so that hold
# repair at ff sees the setup slack at ss.
proc read_corner_scenes {} {
  foreach corner $::corners {
    set corner_libs($corner) [corner_libraries $corner]
  }
  run_hook scenes
  foreach lib $corner_libs(ff) {
    read_liberty $lib
  }
  foreach corner $::corners {
    define_scene $corner -liberty [concat $corner_libs($corner) [lmap macro $::macro_masters {string cat $::lib_dir/$macro.lib}]]
  }
}

set threads [flow_env THREADS 8]
set_thread_count $threads
puts "flow: [file tail [flow_env FLOW_OUT report]], $threads threads, corner [flow_env CORNER [lindex $corners 0]]"

# Liberty of one corner
# Each session times one corner. With two loaded, every report that names no
# corner stops the run, and the fast RVT XOR cells have arcs that the slow ones
# lack. Setup is repaired at ss, and hold at ff is reported on its own.
set corner [flow_env CORNER [lindex $corners 0]]
if {[lsearch -exact $corners $corner] < 0} {
  error "flow: unknown corner $corner"
}
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
run_hook corner_$corner

# Netlist or stage database
if {[info exists ::env(FLOW_IN)] && $::env(FLOW_IN) ne ""} {
  read_db $::env(FLOW_IN)
} else {
  read_kit_lefs
  read_verilog [flow_env NETLIST]
  link_design bael_npu
}

read_sdc [flow_env SDC]
run_hook constraints
puts [format "flow: timed at a core_clk period of %.0f ps from %s" [get_property [get_clocks core_clk] period] [flow_env SDC]]

# Wire parasitics
# The platform gives M8 and M9 no resistance, which stops any drop analysis,
# so they take the values of the extraction rules.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
foreach {layer resistance} $top_supply_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

# Routing layers need tracks, which the floorplan makes first
if {[info exists ::env(FLOW_IN)] && $::env(FLOW_IN) ne ""} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
set_dont_use $dont_use
set_dont_use $slvt_cells

# Keep SLVT off the flops that drive a direct scan link
# An SLVT flop's faster clock-to-output shortens the hold path to the next
# flop's scan input by a few ps, where hold is thinnest. A grade that sets
# scan_link_flavour swaps such flops back to that flavour after each setup
# repair, before hold is repaired.
proc restore_scan_link_flops {} {
  if {![info exists ::scan_link_flavour]} {
    return
  }
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(SDFH[A-Za-z0-9]*)_ASAP7_75t_SL$} $master_name -> kind]} {
      continue
    }
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        $inst swapMaster [$db findMaster ${kind}_ASAP7_75t_$::scan_link_flavour]
        incr swapped
        break
      }
    }
  }
  puts "flow: $swapped SLVT flops on direct scan links swapped to $::scan_link_flavour"
}
