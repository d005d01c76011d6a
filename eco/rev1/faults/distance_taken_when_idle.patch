deliberate test bug: each bank takes a new NACK_DISTANCE only while it is idle, so a change waits for a pause in its traffic
--- a/rtl/rxe_bank.sv
+++ b/rtl/rxe_bank.sv
@@ -120,7 +120,9 @@
 
     // Configuration
     always_ff @(posedge gated_clk) begin
-        cfg_q <= cfg_reserved;
+        if (bank_idle) begin
+            cfg_q <= cfg_reserved;
+        end
     end
 
     // Lookup pipeline
