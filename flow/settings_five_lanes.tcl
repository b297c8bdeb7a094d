# Bael-NPU flow settings, five-lane derivative for the 4K30 product
# Release 1.4's settings for release 1.5's function at five lanes, with the
# derivative's own outline, grid offset, MAC array region and spare clock
# rule. The plan and its budgets are in the specification's section on the
# five-lane derivative.

source [file join [file dirname [info script]] settings_spare_cells.tcl]

# Floorplan outline
# The derivative is a macro of its own, so its outline is derived from its
# own netlist at the release's starting utilization and aspect ratio, not
# taken from release 1.0.
unset core_outline

# Power grid
# The regfile in the east column is 8.36 um wide, under the M7 pitch of
# 10.8 um, and at the release's offset no M7 VSS strap crossed it in the
# derived outline, so its ground reached the grid through the rows beside
# it (92.9 mV of static drop). An offset 1.5 um larger puts a strap of
# each supply over every macro with its full width, 0.79 um inside the
# regfile's edge at the least.
set grid_m7 {width 0.544 spacing 0.256 pitch 10.8 offset 3.5}

# Placement regions in the channel
# Each lane's hold registers and its channel pick join the MAC array's
# region, so that the carry-save sums, which change in nearly every cycle,
# stay short beside their accumulators, and only the 48 bits of each lane's
# pick cross the region's north edge to the lane select. With the 1,920 sums
# crossing there, release 1.4's density overflowed the global routes, and
# the routability-driven placement that cleared them spread the MAC array's
# logic over its whole region.
set placement_regions {
  mac_array {u_mac_array.* u_requant.g_hold* driver:u_requant.g_pick*channel_pick*} 0.45 middle
}

# Clock tree
# Release 1.4 hung the spare groups' clock buffers on the input nets of the
# nearest leaves, and the stream input classes lost about 30 ps of setup to
# hold buffers. Here a spare group hangs only on an input net whose leaves
# clock no register that captures from, or launches to, these ports.
set spare_clock_clear_ports {s_axis_t* m_axis_t* apb_p*}

# Global route
# The first pass reserved 0.05 of every layer for the detailed router, where
# the release reserves 0.10. With the picks in the MAC array's region both
# reserves closed the global routes with no edge over, and the router with
# no marker. At 0.10 the register ending scan chain 1, behind a clock gate,
# read 45.1 ps of port skew at sign-off (limit 44.45), against 41.8 ps at
# 0.05, so the derivative keeps 0.05.
set route_layer_adjustment 0.05
