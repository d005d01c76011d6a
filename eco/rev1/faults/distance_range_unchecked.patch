deliberate test bug: writes of 0 and of 9 to 15 to NACK_DISTANCE are taken
--- a/rtl/rxe_reg_ring.sv
+++ b/rtl/rxe_reg_ring.sv
@@ -125,7 +125,7 @@
     assign mapped = (address[15:7] == 9'd0) && (address[2:0] == 3'd0) && (index <= REG_COUNT_ERRORS);
     assign core_register = (index >= REG_STATUS);
     assign size_legal = (ring_in_data[4:0] >= 5'd3) && (ring_in_data[4:0] <= 5'd16);
-    assign distance_legal = (ring_in_data[3:0] != 4'd0) && (ring_in_data[3:0] <= 4'd8);
+    assign distance_legal = 1'b1;
 
     always_comb begin
         error = !mapped;
