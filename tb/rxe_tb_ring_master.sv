// Register ring master

module rxe_tb_ring_master (
    input  logic        ring_clk,
    input  bit          armed,
    input  logic        ring_rst_n,
    output logic        ring_in_valid,
    output logic [63:0] ring_in_data,
    input  logic        ring_out_valid,
    input  logic [63:0] ring_out_data
);

    import rxe_tb_pkg::*;

    localparam int EXPECT_PASS = 0;
    localparam int EXPECT_HEAD = 1;
    localparam int EXPECT_DATA = 2;

    typedef struct {
        int          kind;
        logic [63:0] word;
        logic [63:0] mask;
        int          tag;
        int          error_mode;
    } expect_t;

    longint      ring_cycle;
    logic [63:0] transmit[$];
    longint      transmit_due[$];
    longint      pending_start;
    expect_t     expected[longint];
    bit          done[int];
    bit          error[int];
    logic [63:0] data[int];
    bit          lost[int];
    int          next_tag;
    bit          lock;
    int          since_fall;
    int          since_rise;
    int          first_edge;
    bit          frame_open;
    int          early_words;
    bit          lone_pending;
    int          first_word_edge;
    bit          first_due;
    bit          verbose;
    longint      next_at;

    initial begin
        ring_cycle = 0;
        pending_start = 0;
        next_tag = 1;
        lock = 0;
        since_fall = 0;
        since_rise = 0;
        first_edge = 3;
        frame_open = 0;
        early_words = 0;
        lone_pending = 0;
        first_word_edge = 0;
        first_due = 0;
        next_at = 0;
        verbose = $test$plusargs("verbose");
        ring_in_valid = 0;
        ring_in_data = '0;
    end

    // Serialize ring users
    task automatic acquire();
        while (lock) begin
            @(posedge ring_clk);
        end
        lock = 1;
    endtask

    task automatic release_lock();
        lock = 0;
    endtask

    function automatic void expect_word(longint when, int kind, logic [63:0] word, logic [63:0] mask, int tag, int error_mode);
        expect_t item;
        item.kind = kind;
        item.word = word;
        item.mask = mask;
        item.tag = tag;
        item.error_mode = error_mode;
        if (expected.exists(when)) begin
            board.fail($sformatf("ring bench scheduled two words for cycle %0d", when));
        end
        expected[when] = item;
    endfunction

    // Check and drive the ring
    // The node leaves reset at the fourth edge after ring_rst_n rises, so a word is driven after edge 3 at the earliest and taken
    // at edge 4. Words that the node sends before its reset takes effect are still judged as expected.
    always @(posedge ring_clk) begin
        ring_cycle++;
        if (verbose && (ring_in_valid || ring_out_valid !== 1'b0 || !ring_rst_n)) begin
            $display("ring cycle %0d rst_n %b in %b %h out %b %h", ring_cycle, ring_rst_n, ring_in_valid, ring_in_data,
                     ring_out_valid, ring_out_data);
        end
        if (!ring_rst_n) begin
            since_rise = 0;
            since_fall++;
            first_word_edge = 0;
        end else begin
            since_fall = 0;
            since_rise++;
        end

        if (!ring_rst_n && since_fall > 4) begin
            if (armed && ring_out_valid !== 1'b0) begin
                board.fail($sformatf("ring_out_valid not low %0d edges into the ring reset", since_fall));
            end
            foreach (expected[when]) begin
                if (expected[when].kind == EXPECT_DATA) begin
                    lost[expected[when].tag] = 1;
                    done[expected[when].tag] = 1;
                end
            end
            expected.delete();
        end else if (expected.exists(ring_cycle)) begin

            // Check what left the node in the last cycle
            expect_t item;
            item = expected[ring_cycle];
            expected.delete(ring_cycle);
            if (ring_out_valid !== 1'b1) begin
                board.fail($sformatf("ring word missing at ring cycle %0d (tag %0d)", ring_cycle, item.tag));
                if (item.kind == EXPECT_DATA) begin
                    lost[item.tag] = 1;
                    done[item.tag] = 1;
                end
            end else if (item.kind == EXPECT_PASS) begin
                if (ring_out_data !== item.word) begin
                    board.fail($sformatf("passed ring word %h, expected %h", ring_out_data, item.word));
                end
            end else if (item.kind == EXPECT_HEAD) begin
                if (ring_out_data[63:62] !== 2'd3 || ring_out_data[47:32] !== 16'(item.tag)) begin
                    board.fail($sformatf("ring response word %h, expected kind 3 and tag %h", ring_out_data, 16'(item.tag)));
                end
                error[item.tag] = ring_out_data[61];
                if (item.error_mode == 0 && ring_out_data[61]) begin
                    board.fail($sformatf("ring request tag %h got an error response", 16'(item.tag)));
                end
                if (item.error_mode == 1 && !ring_out_data[61]) begin
                    board.fail($sformatf("ring request tag %h got no error response", 16'(item.tag)));
                end
            end else begin
                data[item.tag] = ring_out_data;
                if (!error[item.tag] && ((ring_out_data ^ item.word) & item.mask) != 0) begin
                    board.fail($sformatf("ring response data %h, expected %h under mask %h (tag %h)",
                                         ring_out_data, item.word, item.mask, 16'(item.tag)));
                end
                done[item.tag] = 1;
            end
        end else if (armed && ring_out_valid !== 1'b0) begin
            board.fail($sformatf("unexpected ring word %h at ring cycle %0d", ring_out_data, ring_cycle));
        end

        // Finish a frame that the reset caught after its command word, and drop one not yet started with its responses
        if (!ring_rst_n && !frame_open && transmit.size() > 0) begin
            for (longint when = pending_start + 3; when <= pending_start + 4; when++) begin
                if (expected.exists(when)) begin
                    if (expected[when].kind == EXPECT_DATA) begin
                        lost[expected[when].tag] = 1;
                        done[expected[when].tag] = 1;
                    end
                    expected.delete(when);
                end
            end
            transmit.delete();
            transmit_due.delete();
        end
        if (transmit.size() > 0 && (frame_open || since_rise >= first_edge) && transmit_due[0] <= ring_cycle) begin
            if (armed && !frame_open && early_words == 0 && first_word_edge == 0) begin
                first_word_edge = since_rise + 1;
                $display("first ring command after ring_rst_n rose taken at edge %0d", first_word_edge);
                if (first_due && first_word_edge != 4) begin
                    board.fail($sformatf("first ring command after the ring reset taken at edge %0d, not at edge 4", first_word_edge));
                end
                first_due = 0;
            end
            ring_in_valid <= 1'b1;
            ring_in_data <= transmit.pop_front();
            void'(transmit_due.pop_front());
            frame_open = !frame_open && !lone_pending;
            lone_pending = 0;
            if (early_words > 0) begin
                early_words--;
                if (early_words == 0) begin
                    first_edge = 3;
                end
            end
        end else begin
            ring_in_valid <= 1'b0;
            ring_in_data <= '0;
        end
    end

    // Send a frame before the node leaves reset, with its command word taken at edge taken_edge after ring_rst_n rises
    task automatic early_frame(input logic [63:0] word0, input logic [63:0] word1, input int taken_edge);
        transmit.push_back(word0);
        transmit.push_back(word1);
        transmit_due.push_back(0);
        transmit_due.push_back(0);
        early_words = 2;
        first_edge = taken_edge - 1;
    endtask

    // Send one word with no data word behind it, and expect nothing back
    task automatic lone_word(input logic [63:0] word);
        while (!ring_rst_n || transmit.size() > 0) begin
            @(posedge ring_clk);
        end
        transmit.push_back(word);
        transmit_due.push_back(0);
        lone_pending = 1;
        repeat (8) @(posedge ring_clk);
    endtask

    // Send a frame and return its first cycle
    // With next_at set, the frame is queued at once behind any frame still waiting and leaves in exactly that cycle.
    task automatic send(input logic [63:0] word0, input logic [63:0] word1, output longint start);
        if (next_at > 0) begin
            start = next_at;
            next_at = 0;
            if (start <= ring_cycle || !ring_rst_n) begin
                board.fail($sformatf("ring frame placed at ring cycle %0d, which has passed or falls in a ring reset", start));
            end
            transmit.push_back(word0);
            transmit.push_back(word1);
            transmit_due.push_back(start);
            transmit_due.push_back(start + 1);
            pending_start = start;
            return;
        end
        while (!ring_rst_n || transmit.size() > 0) begin
            @(posedge ring_clk);
        end
        transmit.push_back(word0);
        transmit.push_back(word1);
        transmit_due.push_back(0);
        transmit_due.push_back(0);
        start = ring_cycle + ((since_rise + 1 >= first_edge) ? 1 : first_edge - since_rise);
        pending_start = start;
    endtask

    // Make a request and wait for its response
    task automatic access(input bit write, input logic [15:0] address, input logic [63:0] write_data,
                          input int error_mode, input logic [63:0] expect_data, input logic [63:0] expect_mask,
                          input bit nowait, output bit response_error, output logic [63:0] read_data, output bit response_lost);
        longint start;
        int tag;
        logic [63:0] command;
        tag = next_tag;
        next_tag = (next_tag == 16'hFFFF) ? 1 : next_tag + 1;
        command = {write ? 2'd2 : 2'd1, 6'd0, RING_NODE, 16'(tag), 16'd0, address};
        done[tag] = 0;
        lost[tag] = 0;
        error[tag] = 0;
        data[tag] = '0;
        send(command, write ? write_data : 64'd0, start);
        expect_word(start + 3, EXPECT_HEAD, '0, '0, tag, error_mode);
        expect_word(start + 4, EXPECT_DATA, write ? 64'd0 : expect_data, write ? '1 : expect_mask, tag, error_mode);
        response_error = 0;
        read_data = '0;
        response_lost = 0;
        if (nowait) begin
            return;
        end
        while (!done[tag]) begin
            @(posedge ring_clk);
        end
        response_error = error[tag];
        read_data = data[tag];
        response_lost = lost[tag];
        done.delete(tag);
        error.delete(tag);
        data.delete(tag);
        lost.delete(tag);
    endtask

    // Pass a frame for another node
    task automatic pass(input logic [63:0] word0, input logic [63:0] word1);
        longint start;
        send(word0, word1, start);
        expect_word(start + 3, EXPECT_PASS, word0, '1, 0, 0);
        expect_word(start + 4, EXPECT_PASS, word1, '1, 0, 0);
        while (ring_cycle < start + 4) begin
            @(posedge ring_clk);
        end
    endtask

endmodule
