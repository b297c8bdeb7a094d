# Scan swap stage checks

check_run {power_grid clocked timed}
