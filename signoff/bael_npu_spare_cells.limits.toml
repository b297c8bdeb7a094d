# Bael-NPU limits from the specification, low-power implementation with spare cells

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Estimated SRAM power for static drop
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.2

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift mode
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Stream and control budgets, functional mode
[[timing.port]]
name = "s_axis_t*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "m_axis_t*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sustained throughput, cycles a tile
[[goal]]
figure = "bench_tile_cycles"
max = 9216

# Outline at the starting utilization of 53%: 99.792 x 349.380 um die
[[goal]]
figure = "die_area_um2"
max = 34866

# Standard-cell power on the sustained workload at TT: release 1.1's
# 21.9 mW less a tenth
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 19.7
