# Prices of the placement and the later repairs

# A new implementation's weight of power against area. The setting is kept
# in the design, so the repairs of the later stages price power too, and
# placement lines registers up along their clock.
if {[info exists ::place_power_weight]} {
  set_opt_config -area_per_power $::place_power_weight
  puts "global place: 1% of power is worth $::place_power_weight% of area"
}

# A new implementation's use of setup slack beyond the repairs' margin for
# area and power
if {[info exists ::place_spend_slack] && $::place_spend_slack} {
  set_opt_config -spend_slack 1
  puts "global place: setup slack beyond the margin is spent on area and power"
}
