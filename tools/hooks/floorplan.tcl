# Floorplan stage checks

# End the stage with a failure on an unclocked register or an untimed port or endpoint
check_run {clocked timed}
