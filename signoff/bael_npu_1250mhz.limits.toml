# Bael-NPU limits from the specification, 1.25 GHz grade

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Estimated SRAM power for static drop, scaled by 889/800 and rounded up
[power]
macro_mw.fakeram_256x128 = 2.78
macro_mw.fakeram_256x64 = 1.67
macro_mw.fakeregfile_128x64 = 1.34

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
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

# The outline of the 1.125 GHz grade: 99.792 x 349.380 um die
[[goal]]
figure = "die_area_um2"
max = 34866
