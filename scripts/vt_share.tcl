# Vt share of the standard cells

set check_name vt_share
set check_title "vt share"
source [file join [file dirname [file normalize [info script]]] check_procs.tcl]

# Any error of a step ends the check as a failure
if {[catch {
  set root [file dirname [file dirname [file normalize [info script]]]]
  source [need_file $root/flow/settings.tcl "flow settings"]

  # Read a database, or a netlist on the kit's LEF
  set netlist [env_or NETLIST ""]
  if {$netlist ne ""} {
    need_file $netlist netlist
    read_lef [need_file $tech_lef "technology LEF"]
    foreach vt $vt_tags {
      read_lef [need_file $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef "cell LEF"]
    }
    foreach macro $macro_masters {
      read_lef [need_file $platform_dir/lef/$macro.lef "macro LEF"]
    }
    puts "vt_share: reading $netlist"
    read_verilog $netlist
    link_design [env_or TOP bael_npu]
  } else {
    set database [need_file [env_or DATABASE $root/build/flow/6_detail_place.odb] database]
    puts "vt_share: reading $database"
    read_db $database
  }

  # Count the cells by Vt
  # Macros and the physical cells (taps, fillers, decaps) are counted apart,
  # because they carry no logic and would dilute the share.
  set counts [dict create R 0 L 0 SL 0]
  set unit_counts {}
  set unit_slvt {}
  set macros 0
  set physical 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[string match CORE_WELLTAP* [$master getType]] || [string match CORE_SPACER* [$master getType]]
        || [string match ENDCAP* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr physical
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      check_fail "instance [$inst getName] has master $name, which names no known Vt"
    }
    dict incr counts $vt

    # Count by unit, from the cell's name
    # Cells that repair or the clock tree added carry no unit prefix and are
    # counted under the top level.
    set unit top
    regexp {^(u_[a-z0-9_]+)[.]} [$inst getName] -> unit
    dict incr unit_counts $unit
    if {$vt eq "SL"} {
      dict incr unit_slvt $unit
    }
  }
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$cells == 0} {
    check_fail "the design has no standard cells"
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  set limit [expr {100.0 * $slvt_max_share}]

  puts "vt_share: $macros macros and $physical tap, filler and decap cells left out"
  foreach {vt label} {R RVT L LVT SL SLVT} {
    puts [format "vt_share_cells %s %d" $label [dict get $counts $vt]]
  }
  puts [format "vt_share_cells total %d" $cells]
  foreach unit [lsort [dict keys $unit_counts]] {
    set unit_total [dict get $unit_counts $unit]
    set unit_share [expr {[dict exists $unit_slvt $unit] ? [dict get $unit_slvt $unit] : 0}]
    puts [format "vt_share_unit %s %d cells, %d SLVT, %.2f%%" $unit $unit_total $unit_share \
      [expr {100.0 * $unit_share / $unit_total}]]
  }
  puts [format "vt_share_slvt_pct %.2f" $share]
  if {$share > $limit} {
    puts [format "vt_share: SLVT is %.2f%% of the cells, over the limit of %.0f%%" $share $limit]
    puts "VT SHARE FAIL"
    exit 1
  }
  puts [format "vt_share: SLVT is %.2f%% of the cells, within the limit of %.0f%%" $share $limit]
  puts "VT SHARE PASS"
} message]} {
  check_fail $message
}
