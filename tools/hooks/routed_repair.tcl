# Repair on extracted wires

# Repair setup, hold and limits on extracted parasitics, route the changes
# and extract again; rounds that make timing worse are taken back
# A margin under the limits, where the settings give one, goes to the
# repair of slew and capacitance.
set design_args {}
if {[llength $::repair_design_options] > 0} {
  set design_args [list -design_args $::repair_design_options]
}
repair_routed_timing -extract_args [list -ext_model_file $::rules] -hold_margin $::routed_hold_margin \
  {*}$::repair_setup_options {*}$design_args
