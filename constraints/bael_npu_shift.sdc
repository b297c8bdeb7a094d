# Bael-NPU scan shift mode

# Core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Test inputs
# Hold test mode on, so that the reset ports bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Hold scan enable on, so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Ports and crossings
source [file join [file dirname [info script]] bael_npu_interfaces.sdc]

# Resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]
# In test mode the reset ports drive the registers directly and the tester changes them only between shifts, so bound them to half a shift period and skip hold.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
