deliberate test bug: DECIDE compares the gap with N one step early, so N = 8 NACKs a hole that lies 7 PSNs behind the highest
--- a/rtl/rxe_lookup.sv
+++ b/rtl/rxe_lookup.sv
@@ -518,7 +518,7 @@
     // revision does.
     assign decide_moved = decide_new_head[7:0] - decide_start;
     assign decide_gap = decide_end[7:0] - decide_new_head[7:0];
-    assign decide_hole = (decide_gap > {4'd0, cfg_reserved[3:0]});
+    assign decide_hole = (decide_gap >= {4'd0, cfg_reserved[3:0]});
     assign decide_record = decide_place | decide_duplicate;
     assign decide_nack = decide_record & decide_hole & (decide_head_moved | ~decide_nacked_before);
     assign decide_nacked = decide_nack | (decide_nacked_before & ~decide_head_moved);
