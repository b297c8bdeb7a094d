# Bael-NPU synthesis

# Inputs from make
set top $env(TOP)
set lanes $env(LANES)
set out $env(SYNTH_OUT)
set sdc $env(SDC)
set rtl $env(RTL_FILES)
set_thread_count $env(THREADS)
file mkdir $out
puts "synthesis: $top, LANES=$lanes, $out"

# Read slow-corner RVT and LVT cells, then the macros last, because the first file sets the units
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
foreach macro $env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# Keep out cells that the layout can't use
# Fractional drives are barred as in the platform. Scan flops and clock gates come only from the RTL and the scan swap.
# DFFHQx4 has no scan twin, and latches, falling-edge and asynchronous flops have no place in this design.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
unset_dont_use {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L}

# Keep registers as written, so that the RTL check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group cells under their unit, so that the floorplan finds them by name
set_keep_hierarchy npu_axis_in npu_tile_sched npu_fetch npu_mac_array npu_requant npu_writeback npu_axis_out npu_apb npu_regs
set_flatten_separator .

# Read the design
read_rtl -top $top -parameter LANES=$lanes {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# Lift the delay limit on the reset inputs for synthesis alone
# Under the limit they count as untimed, so the test-mode reset bypass is
# built glitch-free, and its consensus term joins core_rst_n to every core
# register, which fails the sign-off crossing check. The layout keeps it.
unset_path_exceptions -from [get_ports {core_rst_n apb_rst_n}]
unset_path_exceptions -hold -from [get_ports {core_rst_n apb_rst_n}]

# Gate the clocks of registers that load by an enable, for the low-power implementation
# Registers behind the RTL's clock gates get no second gate, and the
# accumulators keep their enable so that the loop and its stall share one
# branch. Test enables are tied low here and moved to scan_en by the scan swap.
set clock_gating [expr {[info exists env(CLOCK_GATING)] ? $env(CLOCK_GATING) : "off"}]
if {$clock_gating eq "inferred"} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -not_behind_gates -min_bits $env(CLOCK_GATE_MIN_BITS) \
        -max_bits $env(CLOCK_GATE_MAX_BITS) -except {u_mac_array/* u_apb/* u_regs/*}
} elseif {$clock_gating ne "off"} {
    error "synthesis: CLOCK_GATING is '$clock_gating', not off or inferred"
}

# Build
synthesize -stages $out/stages
if {$clock_gating eq "inferred"} {
    write_hints $out/hints
}
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
write_netlist -flat -paths $out/$top.v

# Count cells for the size table
set cells [get_cells *]
set macros [llength [get_cells -filter "is_macro == true" *]]
set registers [llength [all_registers -cells]]
set summary [open $out/summary.txt w]
puts $summary "lanes $lanes"
puts $summary "cells [expr {[llength $cells] - $macros}]"
puts $summary "registers $registers"
puts $summary "macros $macros"
puts $summary "slack_ps [worst_slack -max]"
close $summary
puts "synthesis: [expr {[llength $cells] - $macros}] cells, $registers registers, $macros macros"
