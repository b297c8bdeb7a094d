// Small engine whose input ready also depends on an APB register, so that a core reset alone leaves it unknown

module bael_npu (
  input         core_clk,
  input         core_rst_n,
  input         apb_clk,
  input         apb_rst_n,
  input  [63:0] s_axis_tdata,
  input         s_axis_tvalid,
  output        s_axis_tready,
  input         s_axis_tlast,
  input         s_axis_tuser,
  output [63:0] m_axis_tdata,
  output        m_axis_tvalid,
  input         m_axis_tready,
  output        m_axis_tlast,
  output        m_axis_tuser,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  input         test_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  reg [2:0]  core_reset_q;
  reg [2:0]  apb_reset_q;
  reg        ready_q;
  reg        valid_q;
  reg        last_q;
  reg        user_q;
  reg [63:0] data_q;
  reg        apb_ready_q;
  reg        apb_error_q;
  reg        apb_enable_q;

  // Synchronize the resets
  always @(posedge core_clk)
    core_reset_q <= {core_reset_q[1:0], core_rst_n};
  always @(posedge apb_clk)
    apb_reset_q <= {apb_reset_q[1:0], apb_rst_n};

  // Stream registers
  always @(posedge core_clk)
    if (!core_reset_q[2]) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
      last_q <= 1'b0;
      user_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      valid_q <= s_axis_tvalid & ready_q;
      last_q <= s_axis_tlast;
      user_q <= s_axis_tuser;
    end
  always @(posedge core_clk)
    data_q <= s_axis_tdata;

  // Answer every access in its access phase
  always @(posedge apb_clk)
    if (!apb_reset_q[2]) begin
      apb_ready_q <= 1'b0;
      apb_error_q <= 1'b0;
    end else begin
      apb_ready_q <= apb_psel & apb_penable & ~apb_ready_q;
      apb_error_q <= 1'b0;
    end
  always @(posedge apb_clk)
    if (!apb_reset_q[2])
      apb_enable_q <= 1'b1;

  assign s_axis_tready = ready_q & apb_enable_q;
  assign m_axis_tvalid = valid_q;
  assign m_axis_tlast = last_q;
  assign m_axis_tuser = user_q;
  assign m_axis_tdata = data_q;
  assign apb_pready = apb_ready_q;
  assign apb_pslverr = apb_error_q;
  assign apb_prdata = 32'd0;
  assign scan_out = 8'd0;

endmodule
