# Power grid

source [file join [file dirname [info script]] setup.tcl]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer settings} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
    -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] \
    -offset [dict get $settings offset]
}

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
strap core M5 $grid_m5
strap core M6 $grid_m6
strap core M7 $grid_m7
strap core M8 $grid_m8
strap core M9 $grid_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts
# The default via arrays put V6 cuts 34 nm apart and V8 cuts too close for
# the deck, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $grid_cut_pitch_m6_m7 $grid_cut_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $grid_cut_pitch_m8_m9 $grid_cut_pitch_m8_m9]

# Macro grid
# The macros' supply rails run on M4 across their full width, so straps of
# their own on M5 and M6 join them to the M7 straps above.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
strap macros M5 $grid_macro_m5
strap macros M6 $grid_macro_m6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch [list $grid_cut_pitch_m6_m7 $grid_cut_pitch_m6_m7]

pdngen

# Check every supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
}

run_hook power_grid
write_stage
