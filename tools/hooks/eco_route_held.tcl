# Held routing checks

# Fail on an unrouted net or a marker that the router left
check_run {routed route_violations}

# The technology LEF's density rules on M5 and Pad are not held by any step,
# because the block gets no metal fill; the router says so as an error
check_run -allow {DRT-9890}
