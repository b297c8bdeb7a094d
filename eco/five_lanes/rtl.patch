--- a/rtl/bael_npu.v
+++ b/rtl/bael_npu.v
@@ -1,7 +1,7 @@
 // Bael-NPU convolution tile engine
 
 module bael_npu #(
-  parameter LANES = 4
+  parameter LANES = 5
 ) (
   input         core_clk,
   input         core_rst_n,
