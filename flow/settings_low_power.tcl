# Bael-NPU flow settings, low-power implementation of release 1.1
# Release 1.1's sources and constraints at the release's clock, laid out
# again with less standard-cell power. The plan and its budget are in the
# specification's section on the low-power implementation.

# Floorplan outline
# Release 1.0's core, 95.472 x 345.060 um inside the same 2.16 um margin
# (die 99.792 x 349.380 um), and its pins.
set core_outline {95.472 345.060}

# Placement
# Cells stand closer, so that data and clock wires are shorter, and 1% of
# power is worth 1% of area in placement and in every later repair, which
# lines registers up along their clock. With the clock gates of synthesis
# the cells shrink, and at 0.80 global routing overflowed by a track on four
# gcell edges of the fetch unit beside the macro spine, so the density is 0.76.
set place_density 0.76
set place_power_weight 1

# Clock tree
# Sign-off allows 60 ps of clock slew at typical, and the release's tree,
# whose leaves aimed at 37.5 ps at ss, read 28 ps there. The register tree
# is built of RVT buffers whose leaves aim at 100 ps at ss, within a bound of
# 125 ps, so that fewer and smaller buffers drive the register clusters. A
# trial layout read 51.3 ps at typical with these aims, and 59.0 ps with
# leaves aimed at 120 ps.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
                   BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_max_slew 125
set clock_leaf_slew 100

# A leaf buffer drives up to 64 registers within 60 um.
set clock_leaf_fanout 64
set clock_leaf_span 60

# Setup repair
# Every setup repair aims 15 ps beyond zero slack.
set repair_setup_options {-setup_margin 15}

# Repair of slew and capacitance
# Power pricing leaves small drivers on long nets, and sign-off's extraction
# read one such net 5% over the slew limit where the flow's read it under,
# so every repair of limits keeps 10% in hand.
set repair_design_options {-slew_margin 10}

# Routed repair
# The input stream and m_axis_tready get the 25 ps hold margin of the APB
# and scan inputs.
set repair_port_inputs {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in*
                        s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}
