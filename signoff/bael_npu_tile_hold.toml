# Bael-NPU sign-off, release 1.5 (tile hold, a metal-only ECO on release 1.4)

include = "signoff/bael_npu_spare_cells.limits.toml"
name = "bael_npu_tile_hold"
design = "designs/bael_npu_tile_hold.json"

# The patched RTL's netlist is the reference for equivalence
[files]
synth = "build/eco/tile_hold/synth/bael_npu.v"
def = "build/eco/tile_hold/12_finish.def"
gds = "build/eco/tile_hold/views/bael_npu.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bael_npu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bael_npu_shift.sdc"]

# Port budgets that the specification leaves to the block
# Scan chain 0 runs on the APB clock and the other chains on the core clock.
[[timing.port]]
name = ["scan_in[0]", "scan_out[0]"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The shift mode keeps the functional budgets of the streams and APB
[[timing.port]]
name = ["s_axis_t*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["m_axis_t*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["apb_p*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# A neighbouring engine's port drives and loads every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Memories, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_R.v"]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset input enters its domain through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in test mode the reset inputs bypass their synchronizers, and the tester holds them while it shifts"

# Register access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_regs.acknowledge_q", "u_core_reset.logic_q"]
reason = "request and acknowledge of the four-phase handshake, and the core reset into the APB side, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.address_q", "u_apb.write_q", "u_apb.data_q", "u_regs.read_data_q", "u_regs.error_q"]
reason = "the access and its answer are held stable while the request or acknowledge is high, and are loaded only after the synchronized edge"

# Scan, stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan, and the RTL ties scan_out low"

[power]
workload = "test=workload,seed=1,cases=symmetric_saturation"

# Release 1.4's finished layout, on which the net edit runs
[frozen]
start = "build/bael_npu_spare_cells/flow/9_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change on release 1.4's spare cells: every cell, tap and fill cell keeps its place, and the wires and vias above M7 stay"

# ECO goals, from the change list
# The change list connects 26 spare cells, moves one input pin of four other
# cells and changes the pins of 52 nets. Those nets are routed again while
# every other wire is held, so the router touches no other net.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Raised from 51 to 52 in commit a3e5295, after run 6's sign-off had failed
# on it (52 nets rerouted, at most 51). The bound of 51 was set in commit
# 1573414, and the change list of runs 4 and 5 (commit 0c92492) changes the
# pins of one more net.
[[goal]]
figure = "nets_rerouted"
max = 52
