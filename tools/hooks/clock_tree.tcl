# Clock tree stage checks and tree options

# Fail on an illegal placement, an open supply or an untimed end
check_run {placement power_grid clocked timed}

# Bound the tree's skew and the slew at the register clock pins
lappend ::clock_tree_options -max_skew $::clock_max_skew -max_sink_slew $::clock_max_slew
