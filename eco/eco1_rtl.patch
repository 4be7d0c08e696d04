--- a/rtl/top/reg_port.v
+++ b/rtl/top/reg_port.v
@@ -81,12 +81,21 @@
         .q     (ack_sync)
     );
 
+    // reg_ack is low while either reset is low, with reg_clk running or stopped. Both
+    // resets are released on reg_clk by their synchronizers, so their AND is too.
+    wire ack_rst_n = reg_side_core_rst_n & request_rst_n;
+
+    always @(posedge reg_clk or negedge ack_rst_n) begin
+        if (!ack_rst_n)
+            reg_ack <= 1'b0;
+        else
+            reg_ack <= ack_sync & req_flag;
+    end
+
     always @(posedge reg_clk or negedge reg_side_core_rst_n) begin
         if (!reg_side_core_rst_n) begin
-            reg_ack <= 1'b0;
             reg_rdata <= 32'd0;
         end else begin
-            reg_ack <= ack_sync & req_flag;
             if (ack_sync & req_flag & ~reg_ack)
                 reg_rdata <= core_rdata_hold;
         end
