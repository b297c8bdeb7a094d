# Placed report checks and path causes

# The report states the slack, so fail only on an illegal placement, an open supply or an untimed end
check_run {placement power_grid clocked timed}

# List each failing register with its time split into logic, wire and skew
report_failing_paths -format tsv -slack_max 0 -file $reports/failing_paths_$corner.tsv
