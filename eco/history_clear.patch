--- a/rtl/brx_timing_loop.sv
+++ b/rtl/brx_timing_loop.sv
@@ -297,7 +297,12 @@
   assign past_q = earlier_valid[3] ? earlier_q[3] : '0;
 
   always_ff @(posedge clk) begin
-    if (step && shift_earlier) begin
+    if (start) begin
+      for (int j = 0; j < 4; j++) begin
+        earlier_i[j] <= '0;
+        earlier_q[j] <= '0;
+      end
+    end else if (step && shift_earlier) begin
       earlier_i[0] <= interpolated[0];
       earlier_q[0] <= interpolated[1];
       for (int j = 1; j < 4; j++) begin
