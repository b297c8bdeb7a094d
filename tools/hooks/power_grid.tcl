# Power grid stage checks

# Also fail on a supply pin that the grid does not reach
check_run {power_grid clocked timed}
