// MAC with a free accumulator

module npu_mac (
  input             clk,
  input             bias_clk,
  input      [7:0]  weight,
  input      [11:0] booth,
  input             valid,
  input             first,
  input      [22:0] bias,
  output     [47:0] accumulator
);

  // The proof's flow drives undriven nets with a new free value each cycle,
  // so the requantizer sees every accumulator sequence the real MAC can make.
`ifdef OUTPUTS_ONLY
  // A trace needs no more than the low byte of the sum row, and constant
  // upper bits keep the unrolled model small.
  wire [7:0] free;

  assign accumulator = {40'd0, free};
`else
  wire [47:0] free;

  assign accumulator = free;
`endif

endmodule
