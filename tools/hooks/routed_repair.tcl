# Repair on extracted wires

# Repair setup, hold and limits on extracted parasitics, route the changes
# and extract again; rounds that make timing worse are taken back
repair_routed_timing -extract_args [list -ext_model_file $::rules] -hold_margin $::routed_hold_margin \
  {*}$::repair_setup_options
