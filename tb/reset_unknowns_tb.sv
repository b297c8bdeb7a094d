// Reset unknowns testbench

`timescale 1ns/1ps

module reset_unknowns_tb;

  localparam real CORE_NS = 0.889;
  localparam real APB_NS = 10.0;
  localparam real RESET_NS = 3 * APB_NS + 3 * CORE_NS;
  localparam logic [11:0] STATUS = 12'h004;
  localparam int REPORTS = 20;

  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  // A reset input stays unknown until its domain is first reset, so that a
  // domain not yet reset holds its assertions off and shows what leaks out.
  logic        core_rst_n = 1'bx;
  logic        apb_rst_n = 1'bx;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  // Hold the streams idle and the test inputs off
  bael_npu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Functional clocks, the APB clock offset from the core clock
  always #(CORE_NS / 2) core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #(APB_NS / 2) apb_clk = ~apb_clk;
  end

  bit check_core;
  bit check_apb;
  int samples;
  int unknowns [string];
  int reported;
  int failures;

  function automatic void sample(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      unknowns[name]++;
      if (reported < REPORTS) begin
        reported++;
        $display("reset: %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endfunction

  // Sample each control output half a cycle after its clock edge
  always @(negedge core_clk) begin
    if (check_core) begin
      sample("s_axis_tready", s_axis_tready);
      sample("m_axis_tvalid", m_axis_tvalid);
      sample("m_axis_tlast", m_axis_tlast);
      sample("m_axis_tuser", m_axis_tuser);
    end
  end

  always @(negedge apb_clk) begin
    if (check_apb) begin
      sample("apb_pready", apb_pready);
      sample("apb_pslverr", apb_pslverr);
    end
  end

  // Pulse one or both resets for the minimum length
  // A domain's outputs are checked from the fourth rising edge of its clock
  // after its reset falls, the edge after the one at which it enters reset.
  task automatic reset_pulse(input bit core, input bit apb);
    $display("reset: %s reset asserted at %0.3f ns for %0.3f ns", core && apb ? "core and APB" : core ? "core" : "APB",
             $realtime, RESET_NS);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (apb) begin
      apb_rst_n = 1'b0;
    end
    fork
      begin
        #(RESET_NS);
        if (core) begin
          core_rst_n = 1'b1;
        end
        if (apb) begin
          apb_rst_n = 1'b1;
        end
      end
      if (core && !check_core) begin
        repeat (4) @(posedge core_clk);
        check_core = 1'b1;
        $display("reset: core outputs checked from %0.3f ns", $realtime);
      end
      if (apb && !check_apb) begin
        repeat (4) @(posedge apb_clk);
        check_apb = 1'b1;
        $display("reset: APB outputs checked from %0.3f ns", $realtime);
      end
    join
    repeat (10) @(posedge apb_clk);
  endtask

  // Read STATUS and wait for the end of the access
  task automatic apb_read(input logic [11:0] address);
    int waited;

    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 50);
    if (apb_pready !== 1'b1) begin
      failures++;
      $display("reset: the read at %0.3f ns got no apb_pready within 50 cycles", $realtime);
    end else begin
      $display("reset: read of 0x%03h ended after %0d cycles, pslverr %b", address, waited, apb_pslverr);
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (5) @(posedge apb_clk);
  endtask

  // Run one order of resets from the all-unknown start
  initial begin
    string order;
    int total;

    if (!$value$plusargs("order=%s", order)) begin
      order = "both";
    end
    $display("reset: order %s, every register and reset input unknown at the start", order);
    repeat (5) @(posedge apb_clk);
    #0.37;

    case (order)
      "both": begin
        reset_pulse(1'b1, 1'b1);
        apb_read(STATUS);
        reset_pulse(1'b1, 1'b0);
        apb_read(STATUS);
        reset_pulse(1'b0, 1'b1);
        apb_read(STATUS);
      end
      "core_first": begin
        reset_pulse(1'b1, 1'b0);
        reset_pulse(1'b0, 1'b1);
        apb_read(STATUS);
      end
      "apb_first": begin
        reset_pulse(1'b0, 1'b1);
        reset_pulse(1'b1, 1'b0);
        apb_read(STATUS);
      end
      default: begin
        $fatal(1, "RESET UNKNOWNS FAIL: unknown order %s", order);
      end
    endcase

    total = 0;
    foreach (unknowns[name]) begin
      $display("reset: %s unknown in %0d samples", name, unknowns[name]);
      total += unknowns[name];
    end
    if (!check_core || !check_apb) begin
      failures++;
      $display("reset: a domain was never checked");
    end
    $display("reset: %0d samples, %0d unknown", samples, total);
    if (total != 0 || failures != 0) begin
      $display("RESET UNKNOWNS FAIL");
      $fatal(1, "order %s: %0d unknown samples, %0d other failures", order, total, failures);
    end
    $display("RESET UNKNOWNS PASS");
    $finish;
  end

endmodule
