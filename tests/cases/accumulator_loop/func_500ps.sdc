# Functional mode with the core clock cut to 500 ps, short of the loop

source [file join [file dirname [info script]] .. .. .. constraints bael_npu_func.sdc]

# Redefine the core clock
create_clock -name core_clk -period 500 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
