// Small netlist in which three of five cells are SLVT

module bael_npu (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 INVx1_ASAP7_75t_R u1 (.A(a), .Y(n1));
 NAND2xp5_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
 INVx1_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_L u5 (.A(n4), .Y(y));
 TAPCELL_ASAP7_75t_R tap ();
endmodule
