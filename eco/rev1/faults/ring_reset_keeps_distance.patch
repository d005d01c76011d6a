deliberate test bug: a ring-only reset leaves NACK_DISTANCE as it was, once it has been written
--- a/rtl/rxe_reg_ring.sv
+++ b/rtl/rxe_reg_ring.sv
@@ -180,7 +180,7 @@
             base_q <= 61'd0;
             size_q <= 5'd10;
             consumer_q <= 16'd0;
-            distance_q <= 4'd1;
+            distance_q <= (distance_q == 4'd0) ? 4'd1 : distance_q;
             flow_init_q <= 40'd0;
             base_toggle_q <= 1'b0;
             init_toggle_q <= 1'b0;
