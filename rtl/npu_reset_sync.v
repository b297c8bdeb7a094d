// Reset synchronizer

module npu_reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n
);

  reg sync_meta;
  reg sync_q;

  // Sample the raw reset on both edges, because the kit's scan flops have no asynchronous reset
  always @(posedge clk) begin
    sync_meta <= rst_n_in;
    sync_q <= sync_meta;
  end

  // Bypass the chain in test mode
  assign rst_n = test_mode ? rst_n_in : sync_q;

endmodule
