# Repair of the functional ECO's cells

# Repair setup and limits on extracted parasitics with a margin, route the
# changes and extract again. Wires of other nets are not moved to faster
# layers, so that only the new cells' nets are routed again.
repair_routed_timing -extract_args [list -ext_model_file $::rules] -setup_margin $::eco_setup_margin \
  -skip_hold -skip_layers
