// Reset synchronizer

module npu_reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n,
  output port_rst_n,
  output crossing_rst_n
);

  reg sync_meta;
  reg sync_q;
  reg logic_q;
  reg port_q;

  // Sample the raw reset on both edges, because the kit's scan flops have no asynchronous reset
  always @(posedge clk) begin
    sync_meta <= rst_n_in;
    sync_q <= sync_meta;
  end

  // The logic and the port gating take the reset at the same edge from two
  // registers, so that the port copy keeps a short path to the pins.
  always @(posedge clk) begin
    logic_q <= sync_q;
    port_q <= sync_q;
  end

  // Bypass the chain in test mode
  assign rst_n = test_mode ? rst_n_in : logic_q;
  assign port_rst_n = test_mode ? rst_n_in : port_q;

  // The other domain sees the register itself. Behind the bypass select it
  // would need a glitch-free select, which keeps a path from the raw input.
  assign crossing_rst_n = logic_q;

endmodule
