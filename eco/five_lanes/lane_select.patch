--- a/rtl/npu_requant.v
+++ b/rtl/npu_requant.v
@@ -105,6 +105,23 @@
   wire [2:0] step_channel = step[2:0];
   wire       step_done = step_valid && (step == step_end);
 
+  // Pick the step's channel within each lane first. The picks are kept as
+  // nets, so that the eight-way select of a lane can be placed beside its
+  // hold registers and only 48 bits a lane cross to the lane select.
+  wire [8*48-1:0] lane_picks;
+
+  generate
+    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_pick
+      (* keep *) wire [47:0] channel_pick = held_sums[lane * 384 + 48 * step_channel +: 48];
+
+      assign lane_picks[lane * 48 +: 48] = channel_pick;
+    end
+
+    if (LANES < 8) begin : g_unused_pick
+      assign lane_picks[8 * 48 - 1:LANES * 48] = {(8 - LANES) * 48{1'b0}};
+    end
+  endgenerate
+
   always @(posedge clk) begin
     if (group_begin) begin
       step_layer <= queue_head[0];
@@ -171,7 +188,7 @@
               || (step_flags[FLAG_RIGHT] && pixel_column != 4'd0);
 
   always @(posedge datapath_clk) begin
-    pair_1 <= held_sums[48 * {step_lane, step_channel} +: 48];
+    pair_1 <= lane_picks[48 * step_lane +: 48];
     scale_1 <= scale[16 * setting +: 16];
     shift_1 <= shift[5 * setting +: 5];
     relu_1 <= relu_enable[step_layer];
