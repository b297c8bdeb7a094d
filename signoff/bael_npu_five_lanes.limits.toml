# Bael-NPU limits from the specification, five-lane derivative for the 4K30 product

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

# Sustained throughput, cycles a tile: 2 x ceil(256 / 5) x 72
[[goal]]
figure = "bench_tile_cycles"
max = 7488

# Outline derived from the five-lane netlist at the starting utilization
# of 53%: 101.520 x 355.320 um die
[[goal]]
figure = "die_area_um2"
max = 36073

# Standard-cell power on the sustained workload at TT: release 1.5's
# energy over the same workload, 18.737 mW x 188,516 / 157,412 cycles,
# where 18 tiles each take 1,728 cycles fewer at five lanes
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 22.4

# Standard-cell energy of the workload, recorded
[[goal]]
figure = "cell_energy_nj"
value = "(power_mw - macro_power_mw) * workload_ns / 1000"
