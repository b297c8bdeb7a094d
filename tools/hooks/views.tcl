# Views stage checks

# Fail on an unclocked register or an untimed end under the view's constraints
check_run {clocked timed}

# The exceptions that the model leaves out are the clock crossings inside the
# block, from one clock to the other, which no port path passes
check_run -allow {LPN-0006}
