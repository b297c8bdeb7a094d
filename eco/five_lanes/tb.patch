--- a/tb/bael_npu_tb.sv
+++ b/tb/bael_npu_tb.sv
@@ -29,7 +29,8 @@
   localparam int MAX_OUTPUT = 64 * PIXELS;
   localparam int APB_TIMEOUT = 400;
   localparam int OUTPUT_TIMEOUT = 40000;
-  localparam int TILE_CYCLES = 9216;
+  // The five-lane derivative's tile: 2 x ceil(256 / 5) x 72 cycles
+  localparam int TILE_CYCLES = 7488;
   localparam int HOLD_WATCH = 2 * TILE_CYCLES;
 
   // Ports
@@ -834,7 +835,7 @@
     real mean;
     int figure;
     bit matched;
-    int allowed[$] = '{9216, 7488, 6192};
+    int allowed[$] = '{TILE_CYCLES};
     configure("mixed", 1'b1);
     start_run();
     build_frame("mixed");
@@ -863,8 +864,8 @@
           matched = 1'b1;
         end
       end
-      if (!matched || mean > 9216.0) begin
-        fail($sformatf("tile period %.2f is not 2 x ceil(256/LANES) x 72 for LANES 4, 5 or 6", mean));
+      if (!matched || mean > real'(TILE_CYCLES)) begin
+        fail($sformatf("tile period %.2f is not the five-lane tile of 2 x ceil(256/5) x 72 = %0d cycles", mean, TILE_CYCLES));
       end
     end
     reg_expect(STATUS, 32'd0, LAST_ERROR | USER_ERROR);
