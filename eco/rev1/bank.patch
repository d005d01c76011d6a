--- a/rtl/rxe_lookup.sv
+++ b/rtl/rxe_lookup.sv
@@ -162,6 +162,7 @@
     logic [7:0]                 decide_retry_after;
     logic [7:0]                 decide_moved;
     logic                       decide_head_moved;
+    logic [7:0]                 decide_gap;
     logic                       decide_hole;
     logic                       decide_record;
     logic                       decide_nack;
@@ -510,9 +511,14 @@
     assign decide_retry_before = decide_ahead ? issue_retry : decide_retry_base;
     assign decide_retry_after = decide_ahead ? issue_retry_next : decide_retry_next;
 
-    // NACK the head once per head position
+    // NACK the head once per head position, once it lies N behind the highest
+    // N comes on cfg_reserved[3:0]. The gap runs from the head to the highest
+    // PSN plus one and is zero without a hole. It is never one, because the
+    // highest PSN is always received, so N = 1 NACKs every hole as the base
+    // revision does.
     assign decide_moved = decide_new_head[7:0] - decide_start;
-    assign decide_hole = (decide_new_head[7:0] != decide_end[7:0]);
+    assign decide_gap = decide_end[7:0] - decide_new_head[7:0];
+    assign decide_hole = (decide_gap > {4'd0, cfg_reserved[3:0]});
     assign decide_record = decide_place | decide_duplicate;
     assign decide_nack = decide_record & decide_hole & (decide_head_moved | ~decide_nacked_before);
     assign decide_nacked = decide_nack | (decide_nacked_before & ~decide_head_moved);
