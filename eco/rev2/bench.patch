--- a/tb/rxe_tb_pkg.sv
+++ b/tb/rxe_tb_pkg.sv
@@ -236,6 +236,10 @@
         int          mid_burst_beat;
         bit          mid_burst_seen;
 
+        // Write order: the bank of each payload AW, or 4 for a completion
+        bit          order_recording;
+        int          order_seen[$];
+
         function new();
             cycle = 0;
             errors = 0;
@@ -288,6 +292,7 @@
             ack_offered = 0;
             mid_burst_beat = -1;
             mid_burst_seen = 0;
+            order_recording = 0;
             ring = '{base: 0, size_log: 10, producer: 0, consumer: 0, host_read: 0, acked: 0};
             next_ring = ring;
         endfunction
@@ -524,6 +529,9 @@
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
@@ -31,6 +31,8 @@
     localparam logic [7:0] OP_HOLD = 8'h11;
     localparam logic [7:0] OP_QUEUE = 8'h13;
     localparam logic [7:0] OP_PHASE = 8'h12;
+    localparam logic [7:0] OP_ORDER_MARK = 8'h14;
+    localparam logic [7:0] OP_ORDER_EXPECT = 8'h15;
     localparam logic [7:0] OP_END = 8'hFF;
 
     localparam int CLEAR_CYCLES = 128;
@@ -574,6 +576,43 @@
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
+            expected = {expected, code == 4 ? "C" : (code == 5 ? "P" : $sformatf("%0d", code))};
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
+        $display("write order %s, expected %s (C completion, P any bank)", seen, expected);
+        if (mismatch >= 0) begin
+            board.fail($sformatf("write %0d of %0d after the mark is out of the expected order", mismatch + 1, count));
+        end
+    endtask
+
     task automatic finish();
         if (finished) begin
             return;
@@ -818,6 +857,13 @@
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
--- a/tb/rxe_priority_tb.sv
+++ b/tb/rxe_priority_tb.sv
@@ -0,0 +1,392 @@
+// Completion priority testbench
+
+module rxe_priority_tb;
+
+    localparam int W_BUFFER_DEPTH = 8;
+    localparam int MAX_WORDS = 128;
+    localparam int COMPLETION = 4;
+    string cases = "tests/cases";
+    localparam logic [63:0] RING_BASE = 64'h0000_0000_2000_0000;
+    localparam logic [63:0] RING_END = RING_BASE + (64'd8 << 16);
+
+    logic clk;
+    logic rst_n;
+    longint cycle;
+    int errors;
+
+    // Expected case from the model: records, then the grant order behind the fence and after it
+    logic [31:0] words [0:MAX_WORDS-1];
+    int records;
+    int fenced;
+    int eligible;
+
+    // Bank side
+    logic [3:0]          wb_req_valid;
+    logic [3:0][71:0]    wb_req;
+    logic [3:0]          wb_req_credit;
+    logic [3:0]          wb_send;
+    logic [3:0]          wb_beat_valid;
+    logic [3:0]          wb_beat_last;
+    logic [3:0][511:0]   wb_beat_data;
+    int                  credits [4];
+
+    // Internal links, as the top connects them
+    logic         beat_valid;
+    logic         beat_last;
+    logic         w_pop;
+    logic         w_pop_last;
+    logic         w_address_ready;
+    logic         tag_push;
+    logic [6:0]   tag_data;
+    logic         send_waiting;
+    logic         inject;
+    logic         marker_push;
+    logic [63:0]  marker_record;
+    logic [15:0]  marker_tag;
+    logic         marker_waiting;
+    logic         marker_ready;
+    logic         cq_request;
+    logic         cq_pending;
+    logic [57:0]  cq_address;
+    logic         cq_grant;
+    logic         cq_write_open;
+    logic [15:0]  bursts_done;
+    logic [63:0]  write_record;
+    logic [2:0]   write_lane;
+    logic [9:0]   record_count;
+    logic         base_event;
+    logic         unused_busy [5];
+    logic         unused_error;
+    logic         unused_running;
+    logic [15:0]  unused_producer;
+
+    // AXI side
+    logic [63:0]  axi_awaddr;
+    logic [7:0]   axi_awlen;
+    logic         axi_awvalid;
+    logic [511:0] axi_wdata;
+    logic [63:0]  axi_wstrb;
+    logic         axi_wlast;
+    logic         axi_wvalid;
+    logic         axi_bvalid;
+    logic         axi_bready;
+    bit           hold_b;
+    int           b_owed;
+
+    rxe_wb_arbiter #(
+        .W_BUFFER_DEPTH (W_BUFFER_DEPTH)
+    ) u_wb_arbiter (
+        .clk             (clk),
+        .rst_n           (rst_n),
+        .arbiter_enable  (1'b1),
+        .wb_req_valid    (wb_req_valid),
+        .wb_req          (wb_req),
+        .wb_req_credit   (wb_req_credit),
+        .wb_send         (wb_send),
+        .beat_valid      (beat_valid),
+        .beat_last       (beat_last),
+        .w_pop           (w_pop),
+        .w_pop_last      (w_pop_last),
+        .w_address_ready (w_address_ready),
+        .tag_push        (tag_push),
+        .tag_data        (tag_data),
+        .send_waiting    (send_waiting),
+        .inject          (inject),
+        .marker_push     (marker_push),
+        .marker_record   (marker_record),
+        .marker_tag      (marker_tag),
+        .marker_waiting  (marker_waiting),
+        .marker_ready    (marker_ready),
+        .cq_request      (cq_request),
+        .cq_records      (record_count),
+        .cq_address      (cq_address),
+        .cq_grant        (cq_grant),
+        .cq_write_open   (cq_write_open),
+        .bursts_done     (bursts_done),
+        .axi_awaddr      (axi_awaddr),
+        .axi_awlen       (axi_awlen),
+        .axi_awvalid     (axi_awvalid),
+        .axi_awready     (1'b1),
+        .axi_bresp       (2'b00),
+        .axi_bvalid      (axi_bvalid),
+        .axi_bready      (axi_bready),
+        .b_error         (unused_error),
+        .cq_pending      (cq_pending),
+        .busy            (unused_busy[0]),
+        .send_busy       (unused_busy[1]),
+        .requests_queued (unused_busy[2])
+    );
+
+    rxe_top_write_data #(
+        .W_BUFFER_DEPTH (W_BUFFER_DEPTH)
+    ) u_write_data (
+        .clk             (clk),
+        .rst_n           (rst_n),
+        .payload_enable  (1'b1),
+        .wb_beat_valid   (wb_beat_valid),
+        .wb_beat_last    (wb_beat_last),
+        .wb_beat_data    (wb_beat_data),
+        .beat_valid      (beat_valid),
+        .beat_last       (beat_last),
+        .tag_push        (tag_push),
+        .tag_data        (tag_data),
+        .send_waiting    (send_waiting),
+        .inject          (inject),
+        .inject_record   (write_record),
+        .inject_lane     (write_lane),
+        .w_pop           (w_pop),
+        .w_pop_last      (w_pop_last),
+        .w_address_ready (w_address_ready),
+        .axi_wdata       (axi_wdata),
+        .axi_wstrb       (axi_wstrb),
+        .axi_wlast       (axi_wlast),
+        .axi_wvalid      (axi_wvalid),
+        .axi_wready      (1'b1),
+        .busy            (unused_busy[3])
+    );
+
+    rxe_cpl_queue u_cpl_queue (
+        .clk               (clk),
+        .rst_n             (rst_n),
+        .completion_enable (1'b1),
+        .marker_push       (marker_push),
+        .marker_record     (marker_record),
+        .marker_tag        (marker_tag),
+        .marker_waiting    (marker_waiting),
+        .marker_ready      (marker_ready),
+        .bursts_done       (bursts_done),
+        .cfg_base          (RING_BASE[63:3]),
+        .cfg_size          (5'd16),
+        .cfg_consumer      (16'd0),
+        .base_event        (base_event),
+        .ring_reset        (1'b0),
+        .cq_write_open     (cq_write_open),
+        .cq_request        (cq_request),
+        .cq_pending        (cq_pending),
+        .cq_grant          (cq_grant),
+        .cq_address        (cq_address),
+        .write_record      (write_record),
+        .write_lane        (write_lane),
+        .writer_running    (unused_running),
+        .producer          (unused_producer),
+        .record_count      (record_count),
+        .busy              (unused_busy[4])
+    );
+
+    function automatic void fail(string text);
+        errors++;
+        $display("BENCH FAIL cycle %0d: %s", cycle, text);
+    endfunction
+
+    function automatic void finish();
+        if (errors == 0) begin
+            $display("BENCH PASS");
+        end else begin
+            $display("BENCH FAIL: %0d errors", errors);
+        end
+        $finish;
+    endfunction
+
+    initial begin
+        clk = 0;
+        forever begin
+            #0.5 clk = ~clk;
+        end
+    end
+
+    always @(posedge clk) begin
+        cycle <= cycle + 1;
+    end
+
+    // Return one beat for each send, two cycles later, as a bank does for a one-beat burst
+    logic [3:0] send_delay [2];
+
+    always @(posedge clk) begin
+        send_delay[0] <= wb_send;
+        send_delay[1] <= send_delay[0];
+        wb_beat_valid <= send_delay[1];
+        wb_beat_last <= send_delay[1];
+        for (int bank = 0; bank < 4; bank++) begin
+            if (wb_req_credit[bank]) begin
+                credits[bank]++;
+            end
+        end
+    end
+
+    // Answer each finished W burst with a B response once hold_b is low
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            b_owed <= 0;
+            axi_bvalid <= 1'b0;
+        end else begin
+            b_owed <= b_owed + int'(axi_wvalid && axi_wlast) - int'(axi_bvalid && axi_bready);
+            axi_bvalid <= !hold_b && (b_owed - int'(axi_bvalid && axi_bready) > 0);
+        end
+    end
+
+    // Record the AW order and the first B response
+    int      order [$];
+    longint  first_b;
+    longint  first_completion;
+
+    always @(posedge clk) begin
+        if (rst_n && axi_awvalid) begin
+            if (axi_awaddr >= RING_BASE && axi_awaddr < RING_END) begin
+                order.push_back(COMPLETION);
+                if (first_completion < 0) begin
+                    first_completion = cycle;
+                end
+            end else begin
+                order.push_back(int'(axi_awaddr[13:12]));
+            end
+        end
+        if (axi_bvalid && axi_bready && first_b < 0) begin
+            first_b = cycle;
+        end
+    end
+
+    // Offer one request from a bank when it holds a credit
+    task automatic request(input int bank, input logic [71:0] entry);
+        for (int waited = 0; credits[bank] == 0; waited++) begin
+            if (waited == 2000) begin
+                fail($sformatf("bank %0d got no credit for 2000 cycles", bank));
+                finish();
+            end
+            @(posedge clk);
+        end
+        credits[bank]--;
+        wb_req_valid[bank] <= 1'b1;
+        wb_req[bank] <= entry;
+        @(posedge clk);
+        wb_req_valid[bank] <= 1'b0;
+    endtask
+
+    // One-beat payload burst of a bank, its line in the bank's own 4 KB page
+    function automatic logic [71:0] payload(input int bank, input int index);
+        return {2'b00, 6'd0, 6'd0, 58'((64'h0000_0040_0000_0000 >> 6) + 64 * bank + index)};
+    endfunction
+
+    function automatic logic [71:0] marker(input int index);
+        return {2'b10, 6'd0, 64'(index)};
+    endfunction
+
+    // Offer fenced / 4 bursts from every bank at once
+    task automatic offer(input int first);
+        fork
+            for (int index = 0; index < fenced / 4; index++) request(0, payload(0, first + index));
+            for (int index = 0; index < fenced / 4; index++) request(1, payload(1, first + index));
+            for (int index = 0; index < fenced / 4; index++) request(2, payload(2, first + index));
+            for (int index = 0; index < fenced / 4; index++) request(3, payload(3, first + index));
+        join
+    endtask
+
+    // Compare count writes from position start with the model's codes from word base
+    task automatic compare(input int start, input int count, input int base, input string when);
+        string seen;
+        string expected;
+        seen = "";
+        expected = "";
+        for (int position = start; position < start + count && position < order.size(); position++) begin
+            seen = {seen, order[position] == COMPLETION ? "C" : $sformatf("%0d", order[position])};
+        end
+        for (int position = 0; position < count; position++) begin
+            expected = {expected, words[base + position] == COMPLETION ? "C" : $sformatf("%0d", words[base + position])};
+        end
+        $display("write order %s, expected %s", seen, expected);
+        if (seen != expected) begin
+            fail({"writes out of the model's order ", when});
+        end
+    endtask
+
+    initial begin
+        errors = 0;
+        cycle = 0;
+        first_completion = -1;
+        first_b = -1;
+        hold_b = 1;
+        base_event = 0;
+        wb_req_valid = '0;
+        wb_req = '0;
+        wb_beat_data = '0;
+        for (int bank = 0; bank < 4; bank++) begin
+            credits[bank] = 4;
+        end
+        for (int index = 0; index < MAX_WORDS; index++) begin
+            words[index] = '1;
+        end
+        void'($value$plusargs("cases=%s", cases));
+        $readmemh({cases, "/priority.hex"}, words);
+        records = int'(words[0]);
+        fenced = int'(words[1]);
+        eligible = int'(words[2 + fenced]);
+        if (words[0] === '1 || words[3 + fenced + eligible - 1] === '1) begin
+            fail({"no case read from ", cases, "/priority.hex"});
+        end
+        $display("%0d records behind one unmet fence, %0d and %0d grants expected", records, fenced, eligible);
+
+        rst_n = 0;
+        repeat (8) @(posedge clk);
+        rst_n <= 1;
+        repeat (4) @(posedge clk);
+
+        // Start the writer
+        base_event <= 1;
+        @(posedge clk);
+        base_event <= 0;
+        repeat (8) @(posedge clk);
+
+        // Grant one burst from bank 0 and keep its B response back
+        request(0, payload(0, 0));
+        repeat (20) @(posedge clk);
+
+        // Queue every record behind that burst's fence
+        $display("queueing %0d records at cycle %0d", records, cycle);
+        for (int index = 0; index < records; index++) begin
+            request(1, marker(index));
+        end
+        repeat (20) @(posedge clk);
+        if (int'(record_count) != records) begin
+            fail($sformatf("queue holds %0d records, expected %0d", record_count, records));
+        end
+        order.delete();
+
+        // Offer payload from every bank while the fence holds
+        $display("offering payload at cycle %0d", cycle);
+        offer(1);
+        repeat (200) @(posedge clk);
+        compare(0, fenced, 2, "while its head waited for its fence");
+
+        // Return the B responses, and offer payload again once the first record is written
+        $display("returning B responses at cycle %0d", cycle);
+        hold_b = 0;
+        for (int waited = 0; waited < 1000 && order.size() <= fenced; waited++) begin
+            @(posedge clk);
+        end
+        $display("offering payload at cycle %0d", cycle);
+        offer(1 + fenced / 4);
+        for (int waited = 0; waited < 4000 && order.size() < fenced + eligible; waited++) begin
+            @(posedge clk);
+        end
+        compare(fenced, eligible, 3 + fenced, "once its head was eligible");
+        for (int waited = 0; waited < 4000 && order.size() < 2 * fenced + records; waited++) begin
+            @(posedge clk);
+        end
+        if (order.size() != 2 * fenced + records) begin
+            fail($sformatf("%0d writes seen, expected %0d", order.size(), 2 * fenced + records));
+        end
+        if (first_completion >= 0 && (first_b < 0 || first_completion <= first_b)) begin
+            fail($sformatf("first completion write at cycle %0d, not after its fence's B response at cycle %0d", first_completion, first_b));
+        end
+        $display("fence B response at cycle %0d, first completion write at cycle %0d", first_b, first_completion);
+
+        finish();
+    end
+
+    // Stop a hung run
+    initial begin
+        #100000;
+        fail("watchdog");
+        finish();
+    end
+
+endmodule
