# Clock tree stage checks and tree options

# Fail on an illegal placement, an open supply or an untimed end
check_run {placement power_grid clocked timed}

# Bound the tree's skew and the slew at the register clock pins
lappend ::clock_tree_options -max_skew $::clock_max_skew -max_sink_slew $::clock_max_slew

# A new implementation's slew aim at the leaves, in place of the tree
# builder's own
if {[info exists ::clock_leaf_slew]} {
  lappend ::clock_tree_options -max_slew $::clock_leaf_slew
}

# A new implementation's size and span of the register clusters that one
# leaf buffer drives, in place of the tree builder's own
if {[info exists ::clock_leaf_fanout]} {
  lappend ::clock_tree_options -sink_clustering_size $::clock_leaf_fanout
}
if {[info exists ::clock_leaf_span]} {
  lappend ::clock_tree_options -sink_clustering_max_diameter $::clock_leaf_span
}
