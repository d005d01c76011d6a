deliberate test bug: NACK_DISTANCE resets to 2, so a hole right behind the highest PSN is no longer NACKed
--- a/rtl/rxe_reg_ring.sv
+++ b/rtl/rxe_reg_ring.sv
@@ -180,7 +180,7 @@
             base_q <= 61'd0;
             size_q <= 5'd10;
             consumer_q <= 16'd0;
-            distance_q <= 4'd1;
+            distance_q <= 4'd2;
             flow_init_q <= 40'd0;
             base_toggle_q <= 1'b0;
             init_toggle_q <= 1'b0;
