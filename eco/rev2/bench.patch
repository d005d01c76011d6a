--- a/tb/rxe_tb_pkg.sv
+++ b/tb/rxe_tb_pkg.sv
@@ -187,6 +187,10 @@
         int          mid_burst_beat;
         bit          mid_burst_seen;
 
+        // Write order: the bank of each payload AW, or 4 for a completion
+        bit          order_recording;
+        int          order_seen[$];
+
         function new();
             cycle = 0;
             errors = 0;
@@ -223,6 +227,7 @@
             ack_offered = 0;
             mid_burst_beat = -1;
             mid_burst_seen = 0;
+            order_recording = 0;
             ring = '{base: 0, size_log: 10, producer: 0, consumer: 0, host_read: 0, acked: 0};
             next_ring = ring;
         endfunction
@@ -380,6 +385,9 @@
                     error_next = 0;
                 end
             end
+            if (order_recording) begin
+                order_seen.push_back(burst.completion ? 4 : (burst.packet >= 0 ? bank_of(flow_of(packets[burst.packet].header)) : -1));
+            end
             bursts.push_back(burst);
             return burst.error;
         endfunction
--- a/tb/kagu_rxe_tb.sv
+++ b/tb/kagu_rxe_tb.sv
@@ -29,6 +29,8 @@
     localparam logic [7:0] OP_HOLD = 8'h11;
     localparam logic [7:0] OP_QUEUE = 8'h13;
     localparam logic [7:0] OP_PHASE = 8'h12;
+    localparam logic [7:0] OP_ORDER_MARK = 8'h14;
+    localparam logic [7:0] OP_ORDER_EXPECT = 8'h15;
     localparam logic [7:0] OP_END = 8'hFF;
 
     localparam int CLEAR_CYCLES = 128;
@@ -482,6 +484,43 @@
         end
     endtask
 
+    // Wait for the recorded AW sources and compare them, code 5 matching any bank
+    task automatic order_expect(input logic [255:0] word);
+        int count;
+        longint limit;
+        string seen;
+        string expected;
+        int mismatch;
+        count = int'(word[15:0]);
+        limit = longint'(word[47:16]);
+        for (longint waited = 0; waited < limit && board.order_seen.size() < count; waited++) begin
+            @(posedge clk);
+        end
+        seen = "";
+        expected = "";
+        mismatch = -1;
+        for (int position = 0; position < count; position++) begin
+            int code;
+            code = int'(word[48 + 4 * position +: 4]);
+            expected = {expected, code == 4 ? "C" : (code == 5 ? "B" : $sformatf("%0d", code))};
+            if (position < board.order_seen.size()) begin
+                int source;
+                source = board.order_seen[position];
+                seen = {seen, source == 4 ? "C" : $sformatf("%0d", source)};
+                if (mismatch < 0 && !(source == code || (code == 5 && source >= 0 && source < 4))) begin
+                    mismatch = position;
+                end
+            end else if (mismatch < 0) begin
+                mismatch = position;
+            end
+        end
+        board.order_recording = 0;
+        $display("write order %s, expected %s (C completion, B any bank)", seen, expected);
+        if (mismatch >= 0) begin
+            board.fail($sformatf("write %0d of %0d after the mark is out of the expected order", mismatch + 1, count));
+        end
+    endtask
+
     task automatic finish();
         if (finished) begin
             return;
@@ -653,6 +692,13 @@
                 OP_QUEUE: begin
                     queue_depth = int'(word[15:0]);
                 end
+                OP_ORDER_MARK: begin
+                    board.order_seen.delete();
+                    board.order_recording = 1;
+                end
+                OP_ORDER_EXPECT: begin
+                    order_expect(word);
+                end
                 OP_PHASE: begin
                     $display("phase %s at cycle %0d", word[63:0], cycle);
                 end
