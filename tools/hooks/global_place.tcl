# Global placement stage checks

# Also fail on a macro or cell placed illegally
check_run {placement power_grid clocked timed}
