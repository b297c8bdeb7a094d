// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int APB_CHAIN = 0;

  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // Hold shift mode, resets off, functional inputs quiet
  bael_npu dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .apb_clk       (apb_clk),
    .apb_rst_n     (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at 10 ns, APB edges 3 ns after the core edges
  always #5 core_clk = ~core_clk;
  initial begin
    #3;
    forever #5 apb_clk = ~apb_clk;
  end

  int length [CHAINS];
  bit inverting [CHAINS];
  bit stream [CHAINS][];
  int cycles;
  int flush_bits;
  int random_bits;
  int edges [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int reported;
  bit [31:0] table_words [0:2*CHAINS-1];

  // Read the chain table and make each chain's stream
  initial begin
    string chain_file;
    bit [31:0] lfsr;
    int longest;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE");
    end
    if (!$value$plusargs("flush_bits=%d", flush_bits) || !$value$plusargs("random_bits=%d", random_bits)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +flush_bits or +random_bits");
    end
    $readmemh(chain_file, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = table_words[chain];
      inverting[chain] = table_words[CHAINS + chain][0];
      if (length[chain] <= 0 || length[chain] > 100000) begin
        $fatal(1, "SCAN SHIFT FAIL: chain %0d has length %0d in %s", chain, length[chain], chain_file);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (flush_bits <= longest) begin
      $fatal(1, "SCAN SHIFT FAIL: the 0011 flush of %0d bits is not longer than chain length %0d", flush_bits, longest);
    end
    cycles = longest + flush_bits + random_bits;

    // Flush 0011 first, then pseudo-random bits that differ between chains
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[cycles];
      lfsr = 32'hACE1_0001 + chain * 32'h9E37;
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        if (bit_index < flush_bits) begin
          stream[chain][bit_index] = bit_index % 4 >= 2;
        end else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          stream[chain][bit_index] = lfsr[0];
        end
      end
      scan_in[chain] = stream[chain][0];
    end
    $display("scan: %0d shift cycles, 0011 flush of %0d bits, %0d random bits", cycles, flush_bits, random_bits);
  end

  // Check one chain's output and drive its next input bit
  // This runs at the falling edge of the chain's clock, half a period after
  // the output last changed and half a period before the next capture.
  task automatic step(input int chain);
    logic expected;
    int count;

    count = edges[chain];
    if (count >= length[chain] && count < cycles) begin
      expected = stream[chain][count - length[chain]] ^ inverting[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (reported < 20) begin
          reported++;
          $display("scan: chain %0d, shift %0d: scan_out is %b, expected %b", chain, count, scan_out[chain], expected);
        end
      end
    end
    if (count < cycles) begin
      scan_in[chain] = stream[chain][count];
    end
  endtask

  always @(posedge core_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain != APB_CHAIN) begin
        edges[chain]++;
      end
    end
    if (edges[1] % 1000 == 0) begin
      $display("scan: %0d of %0d shift cycles", edges[1], cycles);
    end
  end

  always @(posedge apb_clk) begin
    edges[APB_CHAIN]++;
  end

  always @(negedge core_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain != APB_CHAIN) begin
        step(chain);
      end
    end
  end

  always @(negedge apb_clk) begin
    step(APB_CHAIN);
  end

  // Report each chain once both clocks have run the whole stream
  initial begin
    int failed;

    wait (cycles > 0);
    wait (edges[1] >= cycles && edges[APB_CHAIN] >= cycles);
    #6;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %s, %0d bits checked, %0d mismatches", chain, length[chain],
               inverting[chain] ? "inverting" : "not inverting", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != cycles - length[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "%0d chains failed", failed);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
