--- a/rtl/bael_npu.v
+++ b/rtl/bael_npu.v
@@ -469,6 +469,7 @@
   ) u_mac_array (
     .clk          (core_clk),
     .rst_n        (core_reset_n),
+    .scan_en      (scan_en),
     .sample       (sample),
     .sample_valid (sample_valid),
     .sample_lane  (sample_lane),
--- a/rtl/npu_mac_array.v
+++ b/rtl/npu_mac_array.v
@@ -5,6 +5,7 @@
 ) (
   input                     clk,
   input                     rst_n,
+  input                     scan_en,
   input      [63:0]         sample,
   input                     sample_valid,
   input      [2:0]          sample_lane,
@@ -136,12 +137,24 @@
 
       assign lane_done[lane] = done_q;
 
+      // The first product of a group reads the bias registers in the cycle
+      // after first_5, so their clock opens only then, and in reset.
+      wire bias_clk;
+
+      npu_clock_gate u_bias_gate (
+        .clk         (clk),
+        .enable      (first_5 | ~rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (bias_clk)
+      );
+
       // eight output channels
       for (channel = 0; channel < 8; channel = channel + 1) begin : g_channel
         wire [22:0] channel_bias = layer_5 ? bias[(8 + channel) * 23 +: 23] : bias[channel * 23 +: 23];
 
         npu_mac u_mac (
           .clk         (clk),
+          .bias_clk    (bias_clk),
           .weight      (weight_q[8 * channel +: 8]),
           .booth       (booth),
           .valid       (valid_6[channel]),
--- a/rtl/npu_mac.v
+++ b/rtl/npu_mac.v
@@ -2,6 +2,7 @@
 
 module npu_mac (
   input             clk,
+  input             bias_clk,
   input      [7:0]  weight,
   input      [11:0] booth,
   input             valid,
@@ -52,9 +53,13 @@
     carry_q <= carry_c;
   end
 
-  // resolve the product, and take the bias of the group's layer
+  // resolve the product
   always @(posedge clk) begin
     product_q <= sum_q + carry_q;
+  end
+
+  // take the bias of the group's layer beside the first product
+  always @(posedge bias_clk) begin
     bias_q <= bias;
   end
 
