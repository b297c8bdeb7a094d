# Bael-NPU functional mode, 1.25 GHz grade

# Core clock
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Test inputs
# Hold test mode off, as in operation, so that the reset ports reach only their synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Hold scan enable off, as in operation, so that shift paths are not timed here.
set_case_analysis 0 [get_ports scan_en]

# Ports and crossings
source [file join [file dirname [info script]] bael_npu_1250mhz_interfaces.sdc]

# Resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]
# Bound the asynchronous reset inputs to one core period and skip hold, because each reaches only the first flop of its synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
