{
  "top": "bael_npu",
  "files": [
    "rtl/npu_sync.v",
    "rtl/npu_reset_sync.v",
    "rtl/npu_clock_gate.v",
    "rtl/npu_sram_256x128.v",
    "rtl/npu_sram_256x64.v",
    "rtl/npu_rf_128x64.v",
    "rtl/npu_apb.v",
    "rtl/npu_regs.v",
    "rtl/npu_axis_in.v",
    "rtl/npu_tile_sched.v",
    "rtl/npu_fetch.v",
    "rtl/npu_mac.v",
    "rtl/npu_mac_array.v",
    "rtl/npu_requant.v",
    "rtl/npu_writeback.v",
    "rtl/npu_axis_out.v",
    "rtl/bael_npu.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bael_npu_tb", "files": ["tb/bael_npu_tb.sv"], "inc": ["tb"], "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3 +case=small",
      "+test=registers +seed=4",
      "+test=malformed +seed=5",
      "+test=borders +seed=6",
      "+test=wide +seed=7",
      "+test=stop +seed=8",
      "+test=core_reset +seed=9",
      "+test=apb_reset +seed=10",
      "+test=reset_handshake +seed=11",
      "+test=extremes +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bael_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/bael_npu_flow.sdc"]},
  "goal": {"figure": "bench_tile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A. Marganitz, Untersuchungen zur Implementierung digitaler Filter auf FPGAs, section 3"]}
}
