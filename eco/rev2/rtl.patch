--- a/rtl/rxe_wb_arbiter.sv
+++ b/rtl/rxe_wb_arbiter.sv
@@ -32,6 +32,7 @@
     output logic                marker_waiting,
     input  logic                marker_ready,
     input  logic                cq_request,
+    input  logic [9:0]          cq_records,
     input  logic [57:0]         cq_address,
     output logic                cq_grant,
     output logic                cq_write_open,
@@ -54,6 +55,7 @@
 
     localparam int SOURCES = 5;
     localparam logic [2:0] CQ_SOURCE = 3'd4;
+    localparam logic [9:0] PRIORITY_RECORDS = 10'd192;
     localparam int QUEUE_DEPTH = 4;
     localparam int AW_DEPTH = 4;
     localparam int USED_BITS = $clog2(W_BUFFER_DEPTH + 1);
@@ -140,6 +142,7 @@
     logic [3:0]         wb_send_q;
     logic [3:0]         wb_req_credit_q;
     logic               cq_request_q;
+    logic               cq_priority_q;
     logic [RETURN_CYCLES-1:0] cq_history;
     logic               beat_valid;
 
@@ -185,20 +188,24 @@
 
     // Take the completion request one cycle late
     // The late copy cannot grant one record twice, because a grant blocks the next one for a cycle through inject_pending.
+    // The priority flag is sampled in the same cycle, so it never stands without the request.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             cq_request_q <= 1'b0;
+            cq_priority_q <= 1'b0;
         end else begin
             cq_request_q <= cq_request;
+            cq_priority_q <= cq_request && (cq_records > PRIORITY_RECORDS);
         end
     end
 
     // Pick the next source, round robin from the one after the last grant
+    // A completion backlog holds the banks' requests back, so the round robin can only pick the queue.
     logic [SOURCES-1:0] requests;
     logic               pick_valid;
     logic [2:0]         pick_index;
 
-    assign requests = {cq_request_q, payload_request};
+    assign requests = {cq_request_q, payload_request & {4{!cq_priority_q}}};
 
     always_comb begin
         pick_valid = 1'b0;
@@ -355,7 +362,8 @@
                 end else if (continue_send) begin
                     beats_sent <= beats_sent + 7'd1;
                 end
-                if (grant) begin
+                // Leave the round robin where it was on a priority grant, so the banks keep their turns
+                if (grant && !cq_priority_q) begin
                     last_index <= pick_index;
                 end
                 if (grant_payload) begin
--- a/rtl/kagu_rxe.sv
+++ b/rtl/kagu_rxe.sv
@@ -355,6 +355,7 @@
     logic         cq_write_open;
     logic [15:0]  bursts_done;
     logic         b_error;
+    logic [9:0]   record_count;
 
     rxe_wb_arbiter #(
         .W_BUFFER_DEPTH (W_BUFFER_DEPTH)
@@ -384,6 +385,7 @@
         .marker_waiting (marker_waiting),
         .marker_ready   (marker_ready),
         .cq_request     (cq_request),
+        .cq_records     (record_count),
         .cq_address     (cq_address),
         .cq_grant       (cq_grant),
         .cq_write_open  (cq_write_open),
@@ -440,7 +442,6 @@
     logic [15:0]  cq_consumer;
     logic         writer_running;
     logic [15:0]  producer;
-    logic [9:0]   record_count;
 
     rxe_cpl_queue u_cpl_queue (
         .clk            (clk),
