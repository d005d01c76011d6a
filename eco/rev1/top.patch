--- a/rtl/rxe_reg_ring.sv
+++ b/rtl/rxe_reg_ring.sv
@@ -33,6 +33,7 @@
     output logic [60:0]         cq_base,
     output logic [4:0]          cq_size,
     output logic [15:0]         cq_consumer,
+    output logic [3:0]          nack_distance,
     output logic                base_written,
     output logic [9:0]          init_flow,
     output logic [23:0]         init_psn,
@@ -99,6 +100,7 @@
     logic         mapped;
     logic         core_register;
     logic         size_legal;
+    logic         distance_legal;
     logic         error;
     logic         write;
 
@@ -107,6 +109,7 @@
     logic [60:0]  base_q;
     logic [4:0]   size_q;
     logic [15:0]  consumer_q;
+    logic [3:0]   distance_q;
     logic [39:0]  flow_init_q;
     logic         base_written_q;
     logic         init_toggle_q;
@@ -122,6 +125,7 @@
     assign mapped = (address[15:7] == 9'd0) && (address[2:0] == 3'd0) && (index <= REG_COUNT_ERRORS);
     assign core_register = (index >= REG_STATUS);
     assign size_legal = (ring_in_data[4:0] >= 5'd3) && (ring_in_data[4:0] <= 5'd16);
+    assign distance_legal = (ring_in_data[3:0] != 4'd0) && (ring_in_data[3:0] <= 4'd8);
 
     always_comb begin
         error = !mapped;
@@ -136,6 +140,9 @@
             if (index == REG_CQ_SIZE && !size_legal) begin
                 error = 1'b1;
             end
+            if (index == REG_NACK_DISTANCE && !distance_legal) begin
+                error = 1'b1;
+            end
             if (index == REG_FLOW_INIT && init_busy_q) begin
                 error = 1'b1;
             end
@@ -173,13 +180,14 @@
             base_q <= 61'd0;
             size_q <= 5'd10;
             consumer_q <= 16'd0;
+            distance_q <= 4'd1;
             flow_init_q <= 40'd0;
             base_written_q <= 1'b0;
             init_toggle_q <= 1'b0;
             init_busy_q <= 1'b0;
             config_changed_q <= 1'b0;
         end else begin
-            config_changed_q <= write && (index != REG_NACK_DISTANCE);
+            config_changed_q <= write;
             base_written_q <= write && (index == REG_CQ_BASE);
             if (init_busy_q && status_valid && status_config_valid && (status_init_done == init_toggle_q)) begin
                 init_busy_q <= 1'b0;
@@ -199,6 +207,9 @@
                     REG_CQ_CONSUMER: begin
                         consumer_q <= ring_in_data[15:0];
                     end
+                    REG_NACK_DISTANCE: begin
+                        distance_q <= ring_in_data[3:0];
+                    end
                     REG_FLOW_INIT: begin
                         flow_init_q <= ring_in_data[39:0];
                         init_toggle_q <= !init_toggle_q;
@@ -221,6 +232,7 @@
             REG_CQ_BASE:       read_value = {base_q, 3'd0};
             REG_CQ_SIZE:       read_value = {59'd0, size_q};
             REG_CQ_CONSUMER:   read_value = {48'd0, consumer_q};
+            REG_NACK_DISTANCE: read_value = {60'd0, distance_q};
             REG_FLOW_INIT:     read_value = {init_busy_q, 23'd0, flow_init_q};
             REG_STATUS:        read_value = {16'd0, status_producer, 28'd0, status_enabled, status_running, status_clearing, status_idle};
             REG_COUNT_PLACED:  read_value = {count_duplicates, count_placed};
@@ -266,6 +278,7 @@
     assign cq_base = base_q;
     assign cq_size = size_q;
     assign cq_consumer = consumer_q;
+    assign nack_distance = distance_q;
     assign base_written = base_written_q;
     assign init_flow = flow_init_q[9:0];
     assign init_psn = flow_init_q[39:16];
--- a/rtl/rxe_config_cdc.sv
+++ b/rtl/rxe_config_cdc.sv
@@ -9,6 +9,7 @@
     input  logic [60:0]         ring_base,
     input  logic [4:0]          ring_size,
     input  logic [15:0]         ring_consumer,
+    input  logic [3:0]          ring_distance,
     input  logic                ring_base_written,
     input  logic [9:0]          ring_init_flow,
     input  logic [23:0]         ring_init_psn,
@@ -24,6 +25,7 @@
     output logic [60:0]         cq_base,
     output logic [4:0]          cq_size,
     output logic [15:0]         cq_consumer,
+    output logic [3:0]          nack_distance,
     output logic                base_event,
     output logic                init_request,
     output logic [9:0]          init_flow,
@@ -31,7 +33,7 @@
     output logic                init_done
 );
 
-    localparam int WORD_BITS = 120;
+    localparam int WORD_BITS = 124;
 
     // Ring side: hold a full copy until the acknowledge returns
     logic [WORD_BITS-1:0] holding;
@@ -69,7 +71,7 @@
 
     always_ff @(posedge ring_clk) begin
         if (load) begin
-            holding <= {ring_init_busy, ring_init_toggle, ring_init_psn, ring_init_flow, base_pending,
+            holding <= {ring_distance, ring_init_busy, ring_init_toggle, ring_init_psn, ring_init_flow, base_pending,
                         ring_consumer, ring_size, ring_base, ring_enable};
         end
     end
@@ -81,6 +83,7 @@
     logic [60:0]          word_base;
     logic [4:0]           word_size;
     logic [15:0]          word_consumer;
+    logic [3:0]           word_distance;
     logic                 word_base_event;
     logic [9:0]           word_init_flow;
     logic [23:0]          word_init_psn;
@@ -95,6 +98,7 @@
     logic [60:0]          base_q;
     logic [4:0]           size_q;
     logic [15:0]          consumer_q;
+    logic [3:0]           distance_q;
     logic [9:0]           init_flow_q;
     logic [23:0]          init_psn_q;
 
@@ -104,7 +108,7 @@
         .sync_out (request_sync)
     );
 
-    assign {word_init_busy, word_init_toggle, word_init_psn, word_init_flow, word_base_event,
+    assign {word_distance, word_init_busy, word_init_toggle, word_init_psn, word_init_flow, word_base_event,
             word_consumer, word_size, word_base, word_enable} = holding;
     assign capture = request_sync && !acknowledge && !ring_in_reset;
 
@@ -128,6 +132,15 @@
         end
     end
 
+    // Hold the NACK distance at 1 until the first copy, so the bank pins are never unknown
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            distance_q <= 4'd1;
+        end else if (capture) begin
+            distance_q <= word_distance;
+        end
+    end
+
     // A copy that carries a write of CQ_BASE raises the base event, also as the first copy after a reset.
     // A ring reset clears the init toggles on both sides, and the first copy after it is compared against zero.
     // The first copy after a core reset only sets the init toggle, except that a flow init still marked busy is carried out, because the reset lost it.
@@ -168,6 +181,7 @@
     assign cq_base = base_q;
     assign cq_size = size_q;
     assign cq_consumer = consumer_q;
+    assign nack_distance = distance_q;
     assign base_event = base_event_q;
     assign init_request = init_request_q;
     assign init_flow = init_flow_q;
--- a/rtl/kagu_rxe.sv
+++ b/rtl/kagu_rxe.sv
@@ -106,6 +106,7 @@
     assign ring_in_reset = !ring_reset_seen_n;
 
     // Bank boundary
+    logic [3:0]          nack_distance;
     logic [3:0]          in_wake;
     logic [3:0]          in_valid;
     logic                in_first;
@@ -160,7 +161,7 @@
         .stat_event    (stat_event[0]),
         .bank_idle     (bank_idle[0]),
         .bank_ready    (bank_ready[0]),
-        .cfg_reserved  (8'd0)
+        .cfg_reserved  ({4'd0, nack_distance})
     );
 
     rxe_bank u_bank1 (
@@ -192,7 +193,7 @@
         .stat_event    (stat_event[1]),
         .bank_idle     (bank_idle[1]),
         .bank_ready    (bank_ready[1]),
-        .cfg_reserved  (8'd0)
+        .cfg_reserved  ({4'd0, nack_distance})
     );
 
     rxe_bank u_bank2 (
@@ -224,7 +225,7 @@
         .stat_event    (stat_event[2]),
         .bank_idle     (bank_idle[2]),
         .bank_ready    (bank_ready[2]),
-        .cfg_reserved  (8'd0)
+        .cfg_reserved  ({4'd0, nack_distance})
     );
 
     rxe_bank u_bank3 (
@@ -256,7 +257,7 @@
         .stat_event    (stat_event[3]),
         .bank_idle     (bank_idle[3]),
         .bank_ready    (bank_ready[3]),
-        .cfg_reserved  (8'd0)
+        .cfg_reserved  ({4'd0, nack_distance})
     );
 
     // Enables of the top's groups
@@ -528,6 +529,7 @@
     logic [60:0]  ring_base;
     logic [4:0]   ring_size;
     logic [15:0]  ring_consumer;
+    logic [3:0]   ring_distance;
     logic         ring_base_written;
     logic [9:0]   ring_init_flow;
     logic [23:0]  ring_init_psn;
@@ -545,6 +547,7 @@
         .ring_base        (ring_base),
         .ring_size        (ring_size),
         .ring_consumer    (ring_consumer),
+        .ring_distance    (ring_distance),
         .ring_base_written (ring_base_written),
         .ring_init_flow   (ring_init_flow),
         .ring_init_psn    (ring_init_psn),
@@ -559,6 +562,7 @@
         .cq_base          (cq_base),
         .cq_size          (cq_size),
         .cq_consumer      (cq_consumer),
+        .nack_distance    (nack_distance),
         .base_event       (base_event),
         .init_request     (init_request),
         .init_flow        (init_flow),
@@ -621,6 +625,7 @@
         .cq_base             (ring_base),
         .cq_size             (ring_size),
         .cq_consumer         (ring_consumer),
+        .nack_distance       (ring_distance),
         .base_written        (ring_base_written),
         .init_flow           (ring_init_flow),
         .init_psn            (ring_init_psn),
