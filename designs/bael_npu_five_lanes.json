{
  "top": "bael_npu",
  "files": [
    "build/bael_npu_five_lanes/src/rtl/npu_sync.v",
    "build/bael_npu_five_lanes/src/rtl/npu_reset_sync.v",
    "build/bael_npu_five_lanes/src/rtl/npu_clock_gate.v",
    "build/bael_npu_five_lanes/src/rtl/npu_sram_256x128.v",
    "build/bael_npu_five_lanes/src/rtl/npu_sram_256x64.v",
    "build/bael_npu_five_lanes/src/rtl/npu_rf_128x64.v",
    "build/bael_npu_five_lanes/src/rtl/npu_apb.v",
    "build/bael_npu_five_lanes/src/rtl/npu_regs.v",
    "build/bael_npu_five_lanes/src/rtl/npu_axis_in.v",
    "build/bael_npu_five_lanes/src/rtl/npu_tile_sched.v",
    "build/bael_npu_five_lanes/src/rtl/npu_fetch.v",
    "build/bael_npu_five_lanes/src/rtl/npu_mac.v",
    "build/bael_npu_five_lanes/src/rtl/npu_mac_array.v",
    "build/bael_npu_five_lanes/src/rtl/npu_requant.v",
    "build/bael_npu_five_lanes/src/rtl/npu_writeback.v",
    "build/bael_npu_five_lanes/src/rtl/npu_axis_out.v",
    "build/bael_npu_five_lanes/src/rtl/bael_npu.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bael_npu_tb", "files": ["build/bael_npu_five_lanes/src/tb/bael_npu_tb.sv"], "inc": ["build/bael_npu_five_lanes/src/tb"], "data": ["tests/cases/symmetric_saturation"],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1 +cases=tests/cases/symmetric_saturation",
      "+test=stalls +seed=2 +cases=tests/cases/symmetric_saturation",
      "+test=stalls +seed=3 +case=small +cases=tests/cases/symmetric_saturation",
      "+test=registers,hold_registers +seed=4,13 +cases=tests/cases/symmetric_saturation",
      "+test=malformed,hold_frame +seed=5,16 +cases=tests/cases/symmetric_saturation",
      "+test=borders +seed=6 +cases=tests/cases/symmetric_saturation",
      "+test=wide +seed=7 +cases=tests/cases/symmetric_saturation",
      "+test=stop,hold_stop +seed=8,14 +cases=tests/cases/symmetric_saturation",
      "+test=core_reset,hold_reset +seed=9,15 +cases=tests/cases/symmetric_saturation",
      "+test=apb_reset +seed=10 +cases=tests/cases/symmetric_saturation",
      "+test=reset_handshake,hold_sweep +seed=11,17 +cases=tests/cases/symmetric_saturation",
      "+test=extremes +seed=12 +cases=tests/cases/symmetric_saturation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/bael_npu_five_lanes/src/model/bael_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/bael_npu_flow.sdc"]},
  "goal": {"figure": "bench_tile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A. Marganitz, Untersuchungen zur Implementierung digitaler Filter auf FPGAs, section 3"]}
}
