# Bael-NPU flow settings, five-lane derivative for the 4K30 product
# Release 1.4's settings for release 1.5's function at five lanes. The plan
# and its budgets are in the specification's section on the five-lane
# derivative.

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
# it (92.9 mV of static drop). An offset 1.5 um larger puts both supplies'
# M7 straps over every macro, at least 1 um inside its edges.
set grid_m7 {width 0.544 spacing 0.256 pitch 10.8 offset 3.5}

# Placement
# Release 1.4's density of 0.76 left 14 gcell edges one track over the
# adjusted capacity at the MAC array's north edge, where the five lanes'
# 1,920 accumulator bits cross into the requantizer's hold registers and
# its channel select, and 0.72 still left 5, all in the middle of the
# channel. A region of the requantizer's own above the MAC array (7 left),
# more rounds of the global router (5 left) and a density of 0.70 (9 left)
# moved the edges without clearing them. Routability-driven placement,
# which spreads the cells where the router's estimate runs over, cleared
# them at 0.72.
set place_density 0.72
set global_place_options {-routability_driven}

# Clock tree
# Release 1.4 hung the spare groups' clock buffers on the input nets of the
# nearest leaves, and the stream input classes lost about 30 ps of setup to
# hold buffers. Here a spare group hangs only on an input net whose leaves
# clock no register that captures from, or launches to, these ports.
set spare_clock_clear_ports {s_axis_t* m_axis_t* apb_p*}

# Global route
# The hold buffers of the repair on the global routes then put 2 edges one
# track over again, each with free tracks, so the derivative reserves 0.05
# of every layer for the detailed router in place of the release's 0.10.
set route_layer_adjustment 0.05
