--- a/rtl/bael_npu.v
+++ b/rtl/bael_npu.v
@@ -95,6 +95,8 @@
   wire         last_error;
   wire         user_error;
   wire         run;
+  wire         hold;
+  wire         held;
   wire [5:0]   width_tiles;
   wire [7:0]   height_tiles;
   wire         left_edge;
@@ -122,7 +124,9 @@
     .frame_active      (frame_active),
     .last_error        (last_error),
     .user_error        (user_error),
+    .held              (held),
     .run               (run),
+    .hold              (hold),
     .width_tiles       (width_tiles),
     .height_tiles      (height_tiles),
     .left_edge         (left_edge),
@@ -220,6 +224,7 @@
     .clk                (core_clk),
     .rst_n              (core_reset_n),
     .run                (run),
+    .hold               (hold),
     .tile_filled        (tile_filled),
     .tile_filled_buffer (tile_filled_buffer),
     .tile_filled_column (tile_filled_column),
@@ -261,7 +266,8 @@
     .job_done_buffer    (job_done_buffer),
     .output_idle        (output_idle),
     .requant_busy       (requant_busy),
-    .busy               (busy)
+    .busy               (busy),
+    .held               (held)
   );
 
   // fetch and the memory ports
--- a/rtl/npu_regs.v
+++ b/rtl/npu_regs.v
@@ -15,7 +15,9 @@
   input          frame_active,
   input          last_error,
   input          user_error,
+  input          held,
   output         run,
+  output         hold,
   output [5:0]   width_tiles,
   output [7:0]   height_tiles,
   output         left_edge,
@@ -86,6 +88,7 @@
   wire       select_status = address_q == 12'h004;
   wire       select_geometry = address_q == 12'h010;
   wire       select_relu = address_q == 12'h014;
+  wire       select_hold = address_q == 12'h018;
   wire       select_waddr = address_q == 12'h020;
   wire       select_wdata_lo = address_q == 12'h024;
   wire       select_wdata_hi = address_q == 12'h028;
@@ -93,14 +96,14 @@
   wire       select_quant = aligned & (address_q[11:6] == 6'h08);
   wire [3:0] entry = address_q[5:2];
 
-  wire mapped = select_ctrl | select_status | select_geometry | select_relu | select_waddr |
-                select_wdata_lo | select_wdata_hi | select_bias | select_quant;
+  wire mapped = select_ctrl | select_status | select_geometry | select_relu | select_hold |
+                select_waddr | select_wdata_lo | select_wdata_hi | select_bias | select_quant;
 
   // Check the write
   wire width_valid = data_q[5] ? data_q[4:0] == 5'd0 : data_q[4:0] != 5'd0;
   wire height_valid = data_q[15:8] != 8'd0;
   wire bias_valid = (&data_q[31:22]) | ~(|data_q[31:22]);
-  wire locked = busy & ~select_ctrl & ~select_status;
+  wire locked = busy & ~select_ctrl & ~select_status & ~select_hold;
   wire refused = ~mapped |
                  write_q & locked |
                  write_q & select_geometry & ~(width_valid & height_valid) |
@@ -111,6 +114,7 @@
   wire status_write = store & select_status;
   wire geometry_write = store & select_geometry;
   wire relu_write = store & select_relu;
+  wire hold_write = store & select_hold;
   wire waddr_write = store & select_waddr;
   wire wdata_lo_write = store & select_wdata_lo;
   wire wdata_hi_write = store & select_wdata_hi;
@@ -126,6 +130,15 @@
     else if (ctrl_write)
       run_q <= data_q[0];
 
+  // Tile hold, owned by the power manager
+  reg hold_q;
+
+  always @(posedge core_clk)
+    if (!rst_n)
+      hold_q <= 1'b0;
+    else if (hold_write)
+      hold_q <= data_q[0];
+
   // Set the sticky errors, and let a pulse win over a clear in the same cycle
   reg last_error_q;
   reg user_error_q;
@@ -261,9 +274,10 @@
 
   wire [31:0] read_value =
     {32{select_ctrl}} & {31'd0, run_q} |
-    {32{select_status}} & {22'd0, user_error_q, last_error_q, 6'd0, frame_active, busy} |
+    {32{select_status}} & {22'd0, user_error_q, last_error_q, 5'd0, held, frame_active, busy} |
     {32{select_geometry}} & {14'd0, right_q, left_q, height_q, 2'd0, width_q} |
     {32{select_relu}} & {30'd0, relu_q} |
+    {32{select_hold}} & {31'd0, hold_q} |
     {32{select_waddr}} & {24'd0, waddr_q} |
     {32{select_wdata_lo}} & wdata_lo_q |
     {32{select_wdata_hi}} & wdata_hi_q |
@@ -286,6 +300,7 @@
   assign acknowledge_error = error_q;
 
   assign run = run_q;
+  assign hold = hold_q;
   assign width_tiles = width_q;
   assign height_tiles = height_q;
   assign left_edge = left_q;
--- a/rtl/npu_tile_sched.v
+++ b/rtl/npu_tile_sched.v
@@ -6,6 +6,7 @@
   input            clk,
   input            rst_n,
   input            run,
+  input            hold,
   input            tile_filled,
   input            tile_filled_buffer,
   input      [4:0] tile_filled_column,
@@ -47,7 +48,8 @@
   input            job_done_buffer,
   input            output_idle,
   input            requant_busy,
-  output           busy
+  output           busy,
+  output           held
 );
 
   localparam FLAG_TOP = 0;
@@ -102,7 +104,7 @@
   reg        layer2_pending;
   reg        trigger_pending;
 
-  wire tile_ready = run && buffer_full[compute_buffer] && !layer1_pending;
+  wire tile_ready = run && !hold && buffer_full[compute_buffer] && !layer1_pending;
   wire layer2_ready = !layer2_pending
                    && results_written[8:4] >= rows_needed
                    && credits >= {2'd0, next_lanes};
@@ -280,6 +282,10 @@
     end
   end
 
+  // A write-back is due or running only while its layer's pending flag is
+  // set, so the two flags stand for the whole write-back in HELD.
+  assign held = hold && !tile_valid && !layer1_pending && !layer2_pending;
+
   assign busy = run || tile_valid || trigger_pending || job_start || job_busy
              || layer1_pending || layer2_pending || !output_idle || requant_busy;
 
@@ -291,6 +297,10 @@
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(layer_end && trigger_pending));
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(job_start && job_busy));
 
+  // check that each write-back is covered by its pending flag
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    (trigger_pending || job_start || job_busy) |-> (layer1_pending || layer2_pending));
+
   // check that the input stream fills only a free buffer
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(tile_filled && !buffer_free[tile_filled_buffer]));
 
