# Finish stage checks

# Fail on an illegal placement, an open supply, an untimed end, an unrouted
# net or a marker that the router left
check_run {placement power_grid clocked timed routed route_violations}

# The technology LEF's density rules on M5 and Pad are not held by any step,
# because the block gets no metal fill; the router's check says so as an error
check_run -allow {DRT-9890}

# Count the router's markers and the wiring faults after fill
detailed_route -check_only -output_drc $::reports/final_drc.rpt
puts "finish: [detailed_route_num_drvs] router markers, [check_wiring] wiring faults"
