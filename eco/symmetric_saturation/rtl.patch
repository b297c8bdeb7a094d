--- a/rtl/npu_requant.v
+++ b/rtl/npu_requant.v
@@ -275,11 +275,13 @@
   end
 
   // stage 6: round half to even and saturate
+  // The range is symmetric, -127..127, so a result of exactly -128 saturates
+  // as well, and -128 never reaches the output stream or layer 2.
   wire               increment_5 = round_5 && (sticky_5 || shifted_5[0]);
   wire signed [40:0] rounded_5 = {shifted_5[39], shifted_5} + {40'd0, increment_5};
   wire               above_5 = !rounded_5[40] && (rounded_5[39:7] != 33'd0);
-  wire               below_5 = rounded_5[40] && (rounded_5[39:7] != {33{1'b1}});
-  wire        [7:0]  byte_5 = zero_5 ? 8'd0 : (above_5 ? 8'h7f : (below_5 ? 8'h80 : rounded_5[7:0]));
+  wire               below_5 = rounded_5[40] && (rounded_5[39:7] != {33{1'b1}} || rounded_5[6:0] == 7'd0);
+  wire        [7:0]  byte_5 = zero_5 ? 8'd0 : (above_5 ? 8'h7f : (below_5 ? 8'h81 : rounded_5[7:0]));
 
   reg  [55:0] bytes_q;
 
