# Bael-NPU flow settings

# Platform
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set site asap7sc7p5t
set row_height 0.270

# Corners
# The layout is closed at ss and ff. The views add a tt model, because the
# sign-off power and static drop are computed at tt.
set corners {ss ff}
set corner_tag(ss) SS
set corner_tag(ff) FF
set corner_tag(tt) TT

# Kit Liberty of one corner, every threshold flavour
proc corner_libraries {corner} {
  set files {}
  foreach vt $::vt_tags {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                   SEQ_%sVT_%s_nldm_220123.lib} {
      lappend files $::lib_dir/asap7sc7p5t_[format $group $vt $::corner_tag($corner)]
    }
  }
  return $files
}

# Technology, cell and macro LEFs of the kit
proc read_kit_lefs {} {
  read_lef $::tech_lef
  foreach vt $::vt_tags {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform_dir/lef/$macro.lef
  }
}

# Cells kept out of every step
# DFFHQx4 has no scan twin, the design has no falling-edge flop, and the
# fractional drives are barred as in the platform to ease routing.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL*}

# SLVT stays barred until timing repair after the clock tree
set slvt_cells {*_ASAP7_75t_SL}
set slvt_max_share 0.25

# Wire estimates
set clock_wire_layer M5
set top_supply_rc {M8 8.4e-3 M9 8.9e-3}

# Floorplan outline
# The margin and the width step are whole multiples of the site (0.054 um),
# the rows (0.27 um) and the M4 and M5 track pitch (0.048 um). Macros stand
# on the M4 pitch, so that their pins lie on tracks.
set core_utilization 0.53
set aspect_ratio 3.5
set core_margin 2.16
set core_width_step 0.432
set macro_y_step 0.048

# Macro columns from north to south
# Each column is split into a north, a middle and a south group. The middle
# group is centred on the core's mid-height.
set macro_column(west) {north {u_rc1_0} middle {u_tb0 u_tb1} south {u_rc2_0}}
set macro_column(east) {north {u_rc1_1} middle {u_wgt u_cc u_l1r} south {u_rc2_1}}
set macro_min_gap 14.0

# Stacked macros stand 0.48 um (ten M4 tracks) apart, because the lowest pin
# of an upper macro lies 0.048 um above its edge and cannot be reached within
# the M4 spacing to the obstruction of an abutted macro below. The halo keeps
# cells out of the gap, so no short row is left without taps.
set macro_stack_gap 0.48
set macro_halo_x 2.16
set macro_halo_y 1.08

# Placement regions in the channel
# Each region spans the channel and holds its unit at the given density. Its
# side is the middle of the core, the north or south end, or directly above
# or below the region before it.
set placement_regions {
  mac_array {u_mac_array.*} 0.45 middle
}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
# The north edge over the channel is divided from west to east among the
# input stream, which feeds the tile buffers in the west column, the clocks,
# resets and test ports, and APB.
set pin_north_split {0.42 0.58}
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_corner_keepout 2.16
set pins_north_west {s_axis_tdata* s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser}
set pins_north_middle {core_clk core_rst_n apb_clk apb_rst_n test_mode scan_en scan_in*}
set pins_north_east {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}
set pins_south {m_axis_tdata* m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser scan_out*}

# Clock tree
# LVT buffers keep the register tree's insertion delay near 300 ps at ss.
# Skew is bounded so that port registers stay near the mean, and the slew at
# register clock pins is held to 60 ps at ss, because sign-off allows 60 ps
# at typical. The leaves of the tree aim at the tree builder's own slew
# unless a new implementation sets clock_leaf_slew.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                   BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 60

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set grid_rail_width 0.018
set grid_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set grid_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set grid_m7 {width 0.544 spacing 0.256 pitch 10.8 offset 2.0}
set grid_m8 {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
set grid_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
# The macro straps keep about 2 um clear of both macro edges, so that none
# lies over the pin edge of a mirrored macro.
set grid_macro_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 1.0}
set grid_macro_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set grid_cut_pitch_m6_m7 0.078
set grid_cut_pitch_m8_m9 0.114
set supply_pin_layer M9

# Routed repair
# Chip-level flat timing moves the port paths: hold inside a block reads up
# to 6 ps worse there than alone, and the registers' clock arrival, which sets
# the port budgets, moves by up to 11 ps with the drive that the chip's tree
# gives the clock pins. The routed repair therefore holds the registers that
# capture the APB and scan inputs, the thinnest port classes, 17 ps beyond
# the mode files' hold uncertainty of 8 ps.
set repair_hold_margin 5
set repair_port_inputs {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in*}
set repair_port_hold_uncertainty 25

# Setup repair options
# The release repairs setup to zero slack. A new implementation may ask
# every setup repair for a margin.
set repair_setup_options {}

# Repair of slew and capacitance
# The release repairs to the Liberty limits. A new implementation may keep
# a margin under them in every repair of limits.
set repair_design_options {}

# Scan
set scan_chains 8
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {sync_meta sync_q}
set scan_apb_clock apb_clk
set scan_core_clock core_clk
set scan_band 1.08

# Placement
# Placement and the later repairs price area and delay alone, unless a new
# implementation sets place_power_weight, the area that 1% of power is worth
# in percent.
set place_density 0.60
set place_seed 1
