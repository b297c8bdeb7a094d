# Functional ECO stage checks

# Fail on an illegal placement, an open supply, an untimed end, an unrouted
# net or a marker that the router left
check_run {placement power_grid clocked timed routed route_violations}

# The kit has no antenna rules, which check_antennas states as an error
check_run -allow {ANT-9700}

# The technology LEF's density rules on M5 and Pad are not held by any step,
# because the block gets no metal fill; the router says so as an error
check_run -allow {DRT-9890}

# The change list joins pins to nets whose extracted parasitics lack them.
# Nothing is timed on those estimates, because the stage extracts the routed
# wires again before it times the result.
check_run -allow {STA-3192}
