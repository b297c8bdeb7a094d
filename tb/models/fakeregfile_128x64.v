// Register file model, 128 words of 64 bits, one read and one write port

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  integer index;

  // Write the masked bits, and spoil the array when a control pin is unknown
  always @(posedge wclk) begin
    if ($isunknown({wen_in, waddr_in}) && wen_in !== 1'b0) begin
      for (index = 0; index < 128; index = index + 1)
        memory[index] <= {64{1'bx}};
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read, and spoil a read of the word being written. The design asserts that
  // it never does this; the model only spoils the data, because a simulation
  // from a random start can show it in the cycles before the reset acts.
  always @(posedge rclk) begin
    if ($isunknown({ren_in, raddr_in}) && ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end else if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= {64{1'bx}};
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
