# Bael-NPU sign-off, five-lane derivative for the 4K30 product
# Release 1.5's function (release 1.1's and the tile hold's patches) with
# LANES = 5, laid out with release 1.4's recipe in an outline derived from
# its own netlist, with release 1.4's constraints and power workload.

include = "signoff/bael_npu_five_lanes.limits.toml"
name = "bael_npu_five_lanes"
design = "designs/bael_npu_five_lanes.json"

# The netlist of the patched sources at five lanes, the layout and its GDS
[files]
synth = "build/bael_npu_five_lanes/synth/bael_npu.v"
def = "build/bael_npu_five_lanes/flow/9_finish.def"
gds = "build/bael_npu_five_lanes/views/bael_npu.gds"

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
