// Small scan netlist whose APB chain holds a flop on the core clock

module bael_npu (core_clk, core_rst_n, apb_clk, apb_rst_n, s_axis_tdata, s_axis_tvalid, s_axis_tready,
    s_axis_tlast, s_axis_tuser, m_axis_tdata, m_axis_tvalid, m_axis_tready, m_axis_tlast, m_axis_tuser,
    apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr,
    test_mode, scan_en, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input apb_clk;
 input apb_rst_n;
 input [63:0] s_axis_tdata;
 input s_axis_tvalid;
 output s_axis_tready;
 input s_axis_tlast;
 input s_axis_tuser;
 output [63:0] m_axis_tdata;
 output m_axis_tvalid;
 input m_axis_tready;
 output m_axis_tlast;
 output m_axis_tuser;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [11:0] apb_paddr;
 input [31:0] apb_pwdata;
 output [31:0] apb_prdata;
 output apb_pready;
 output apb_pslverr;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire low;
 wire gated_clk;
 wire scan_enable;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(scan_enable));
 ICGx1_ASAP7_75t_R \u_regs.u_gate.u_icg  (.CLK(core_clk), .ENA(low), .SE(scan_enable), .GCLK(gated_clk));

 // chain 0, APB domain
 SDFHx1_ASAP7_75t_R \u_apb.a[0]  (.CLK(apb_clk), .D(low), .SE(scan_enable), .SI(scan_in[0]), .QN(c0_1));
 SDFHx1_ASAP7_75t_L \u_apb.a[1]  (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(c0_1), .QN(c0_2));
 BUFx2_ASAP7_75t_R out0 (.A(c0_2), .Y(scan_out[0]));

 // chain 1, one flop
 SDFHx1_ASAP7_75t_R \u_fetch.b[0]  (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[1]), .QN(scan_out[1]));

 // chain 2, with an inverter
 SDFHx2_ASAP7_75t_R \u_fetch.c[0]  (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[2]), .QN(c2_1));
 INVx1_ASAP7_75t_R inverter2 (.A(c2_1), .Y(c2_1n));
 SDFHx1_ASAP7_75t_R \u_fetch.c[1]  (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(c2_1n), .QN(c2_2));
 SDFHx1_ASAP7_75t_R \u_fetch.c[2]  (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(c2_2), .QN(scan_out[2]));

 // chain 3, behind the clock gate
 SDFHx1_ASAP7_75t_R \u_regs.d[0]  (.CLK(gated_clk), .D(low), .SE(scan_enable), .SI(scan_in[3]), .QN(c3_1));
 SDFHx1_ASAP7_75t_R \u_regs.d[1]  (.CLK(gated_clk), .D(low), .SE(scan_enable), .SI(c3_1), .QN(c3_2));
 SDFHx1_ASAP7_75t_R \u_regs.d[2]  (.CLK(gated_clk), .D(low), .SE(scan_enable), .SI(c3_2), .QN(c3_3));
 SDFHx1_ASAP7_75t_R \u_regs.d[3]  (.CLK(gated_clk), .D(low), .SE(scan_enable), .SI(c3_3), .QN(scan_out[3]));

 // chain 4, SLVT flops and a buffer
 SDFHx1_ASAP7_75t_SL \u_mac.e[0]  (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[4]), .QN(c4_1));
 BUFx3_ASAP7_75t_SL buffer4 (.A(c4_1), .Y(c4_1b));
 SDFHx1_ASAP7_75t_SL \u_mac.e[1]  (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(c4_1b), .QN(scan_out[4]));

 // chains 5 to 7
 SDFHx1_ASAP7_75t_R \u_sched.f[0]  (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[5]), .QN(c5_1));
 SDFHx1_ASAP7_75t_R \u_sched.f[1]  (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(c5_1), .QN(c5_2));
 SDFHx1_ASAP7_75t_R \u_sched.f[2]  (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(c5_2), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R \u_sched.g[0]  (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[6]), .QN(c6_1));
 SDFHx1_ASAP7_75t_R \u_sched.g[1]  (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(c6_1), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R \u_sched.h[0]  (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[7]), .QN(c7_1));
 SDFHx1_ASAP7_75t_R \u_sched.h[1]  (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(c7_1), .QN(c7_2));
 SDFHx1_ASAP7_75t_R \u_sched.h[2]  (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(c7_2), .QN(c7_3));
 INVx2_ASAP7_75t_R inverter7 (.A(c7_3), .Y(scan_out[7]));
endmodule
