// Single-port SRAM model, 256 words of 64 bits

module fakeram_256x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [63:0]  wd_in,
  output reg [63:0]  rd_out
);

  reg [63:0] memory [0:255];

  integer index;

  // Read and write, and spoil what an unknown control pin may reach
  always @(posedge clk) begin
    if ($isunknown({ce_in, we_in, addr_in}) && ce_in !== 1'b0) begin
      if (we_in !== 1'b0) begin
        for (index = 0; index < 256; index = index + 1)
          memory[index] <= {64{1'bx}};
      end
      rd_out <= {64{1'bx}};
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
