# Spare-cell stage checks

# Fail on an illegal placement, an open supply or an untimed end
check_run {placement power_grid clocked timed}
