--- a/tb/bael_npu_tb.sv
+++ b/tb/bael_npu_tb.sv
@@ -255,6 +255,14 @@
                          m_axis_tdata, m_axis_tuser, m_axis_tlast));
         end
       end
+
+      // Symmetric result range
+      for (int c = 0; c < channels; c++) begin
+        if (m_axis_tdata[8 * c +: 8] === 8'h80) begin
+          fail($sformatf("output beat %0d is %h: channel %0d is -128, outside -127..127",
+                         output_beats, m_axis_tdata, c));
+        end
+      end
       if (output_beats == output_hold_at) begin
         output_hold = 1'b1;
       end
@@ -1402,6 +1410,10 @@
     run_frames("round1");
     configure("round2", 1'b1);
     run_frames("round2");
+    configure("saturate1", 1'b1);
+    run_frames("saturate1");
+    configure("saturate2", 1'b1);
+    run_frames("saturate2");
   endtask
 
   // Main sequence
