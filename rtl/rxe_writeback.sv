// Writeback queue and beat reader

module rxe_writeback (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         desc_valid,
    input  logic         desc_place,
    input  logic         desc_init,
    input  logic [57:0]  desc_address,
    input  logic [12:0]  desc_length,
    input  logic         cpl_valid,
    input  logic [63:0]  cpl_record,
    output logic         cpl_ready,
    input  logic         req_credit,
    output logic         wb_req_valid,
    output logic [71:0]  wb_req,
    input  logic         send,
    output logic         wb_beat_valid,
    output logic         wb_beat_last,
    output logic [511:0] wb_beat_data,
    input  logic         read_allowed,
    input  logic         release_allowed,
    output logic         read_enable,
    output logic         read_first,
    output logic [7:0]   read_start,
    output logic         read_last,
    output logic         release_enable,
    output logic [7:0]   release_slot,
    input  logic         read_data_valid,
    input  logic         read_data_last,
    input  logic [511:0] read_data,
    output logic         read_data_take,
    output logic         descriptor_done,
    output logic         idle
);

    localparam int QUEUE_DEPTH = 32;
    localparam int MARKER_LIMIT = 16;
    localparam int REQUEST_CREDITS = 4;
    localparam int SEGMENT_DEPTH = 8;

    // Entry kinds, held above the 70 bits that leave as the request
    localparam logic [1:0] KIND_INIT = 2'd0;
    localparam logic [1:0] KIND_DROP = 2'd1;
    localparam logic [1:0] KIND_PLACE = 2'd2;
    localparam logic [1:0] KIND_MARKER = 2'd3;

    logic [71:0] entry_q [0:QUEUE_DEPTH-1];
    logic [4:0]  write_pointer_q;
    logic [4:0]  read_pointer_q;
    logic [5:0]  count_q;
    logic [4:0]  marker_count_q;
    logic [2:0]  request_credits_q;
    logic [7:0]  owed_q;
    logic [5:0]  beat_index_q;

    logic [1:0]  descriptor_kind;
    logic [5:0]  beats_less_one;
    logic [71:0] descriptor_entry;
    logic [71:0] marker_entry;
    logic [4:0]  marker_pointer;
    logic        push_descriptor;
    logic        push_marker;
    logic        queue_empty;
    logic        head_valid;
    logic [71:0] head_entry;
    logic [1:0]  head_kind;
    logic        credit_available;
    logic        head_taken;
    logic        dequeue;
    logic        send_request;

    logic        segment_push;
    logic [13:0] segment_push_data;
    logic        segment_pop;
    logic [13:0] segment_head;
    logic        segment_empty;
    logic        segment_full;
    logic [5:0]  segment_last_beat;
    logic        send_available;
    logic [7:0]  push_slot_q;
    logic        drop_parity_q;
    logic [6:0]  descriptor_beats;
    logic [2:0]  due_q;
    logic [7:0]  due_owed_q;
    logic        due_available;

    // Build entries
    assign descriptor_kind = desc_init ? KIND_INIT : (desc_place ? KIND_PLACE : KIND_DROP);
    assign beats_less_one = 6'((desc_length - 13'd1) >> 6);
    assign descriptor_entry = {descriptor_kind, desc_length[5:0], beats_less_one, desc_address};
    assign marker_entry = {KIND_MARKER, 6'd0, cpl_record};

    // Present the head, bypassing an empty queue so a descriptor can leave the cycle it arrives
    assign queue_empty = (count_q == 6'd0);
    assign head_valid = !queue_empty || desc_valid;
    assign head_entry = queue_empty ? descriptor_entry : entry_q[read_pointer_q];
    assign head_kind = head_entry[71:70];

    // Take the head when its resources are free
    assign credit_available = (request_credits_q != 3'd0) || req_credit;

    always_comb begin
        case (head_kind)
            KIND_PLACE: head_taken = head_valid && credit_available && !segment_full;
            KIND_MARKER: head_taken = head_valid && credit_available;
            default: head_taken = head_valid;
        endcase
    end

    assign dequeue = head_taken && !queue_empty;
    assign send_request = head_taken && ((head_kind == KIND_PLACE) || (head_kind == KIND_MARKER));
    assign descriptor_done = head_taken && (head_kind != KIND_MARKER);

    // Accept markers while fewer than 16 wait. A marker that arrives with a descriptor is stored behind it.
    assign cpl_ready = (marker_count_q < 5'(MARKER_LIMIT));
    assign push_marker = cpl_valid && cpl_ready;
    assign push_descriptor = desc_valid && !(queue_empty && head_taken);
    assign marker_pointer = write_pointer_q + {4'd0, push_descriptor};

    // Store entries
    always_ff @(posedge clk) begin
        for (int index = 0; index < QUEUE_DEPTH; index++) begin
            if (push_descriptor && (write_pointer_q == 5'(index))) begin
                entry_q[index] <= descriptor_entry;
            end else if (push_marker && (marker_pointer == 5'(index))) begin
                entry_q[index] <= marker_entry;
            end
        end
    end

    // Advance the queue
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer_q <= 5'd0;
            read_pointer_q <= 5'd0;
            count_q <= 6'd0;
            marker_count_q <= 5'd0;
        end else begin
            write_pointer_q <= write_pointer_q + {4'd0, push_descriptor} + {4'd0, push_marker};
            read_pointer_q <= read_pointer_q + {4'd0, dequeue};
            count_q <= count_q + {5'd0, push_descriptor} + {5'd0, push_marker} - {5'd0, dequeue};
            marker_count_q <= marker_count_q + {4'd0, push_marker} - {4'd0, dequeue && (head_kind == KIND_MARKER)};
        end
    end

    // Count request credits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_credits_q <= 3'(REQUEST_CREDITS);
        end else begin
            request_credits_q <= request_credits_q + {2'd0, req_credit} - {2'd0, send_request};
        end
    end

    // Register the request
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wb_req_valid <= 1'b0;
        end else begin
            wb_req_valid <= send_request;
        end
    end

    // Flag a placed packet whose first slot parity breaks from the packet placed before it
    // The top then leaves a cycle between the two packets' beats, because the first read
    // of this packet waits for its half of the staging RAM.
    always_ff @(posedge clk) begin
        if (send_request) begin
            wb_req <= {head_kind == KIND_MARKER, drop_parity_q && (head_kind == KIND_PLACE), head_entry[69:0]};
        end
    end

    // Place each packet's beats after those of every packet before it
    // Dropped packets take slots but no segment. The first read of the next placed
    // packet passes over their slots, so no read ever waits for a skip.
    assign descriptor_beats = {1'b0, head_entry[63:58]} + 7'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            push_slot_q <= 8'd0;
            drop_parity_q <= 1'b0;
        end else if (head_taken && (head_kind == KIND_PLACE)) begin
            push_slot_q <= push_slot_q + {1'b0, descriptor_beats};
            drop_parity_q <= 1'b0;
        end else if (head_taken && (head_kind == KIND_DROP)) begin
            push_slot_q <= push_slot_q + {1'b0, descriptor_beats};
            drop_parity_q <= drop_parity_q ^ descriptor_beats[0];
        end
    end

    // Queue the placed segments in packet order
    assign segment_push = head_taken && (head_kind == KIND_PLACE);
    assign segment_push_data = {push_slot_q, head_entry[63:58]};

    rxe_fifo #(
        .WIDTH (14),
        .DEPTH (SEGMENT_DEPTH)
    ) u_segments (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (segment_push),
        .push_data (segment_push_data),
        .pop       (segment_pop),
        .pop_data  (segment_head),
        .empty     (segment_empty),
        .full      (segment_full),
        .count     ()
    );

    assign segment_last_beat = segment_head[5:0];

    // Read a placed beat for each send
    assign send_available = (owed_q != 8'd0) || send;
    assign read_enable = !segment_empty && send_available && read_allowed;
    assign read_first = (beat_index_q == 6'd0);
    assign read_start = segment_head[13:6];
    assign read_last = (beat_index_q == segment_last_beat);
    assign segment_pop = read_enable && read_last;

    // Free the slots of dropped packets that no placed packet follows
    assign release_slot = push_slot_q;
    assign release_enable = segment_empty && release_allowed;

    // Count sends and beats
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owed_q <= 8'd0;
            beat_index_q <= 6'd0;
        end else begin
            owed_q <= owed_q + {7'd0, send} - {7'd0, read_enable};
            if (read_enable) begin
                beat_index_q <= read_last ? 6'd0 : beat_index_q + 6'd1;
            end
        end
    end

    // Return each beat four cycles after its send, or later if its read came late
    // A read waits at most one cycle for its half when its beat is staged, so the
    // top can count on the four cycles for every beat that it knows to be staged.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            due_q <= 3'd0;
            due_owed_q <= 8'd0;
        end else begin
            due_q <= {due_q[1:0], send};
            due_owed_q <= due_owed_q + {7'd0, due_q[2]} - {7'd0, read_data_take};
        end
    end

    assign due_available = due_q[2] || (due_owed_q != 8'd0);
    assign read_data_take = read_data_valid && due_available;

    // Register the return beat, driving zeros between beats for the OR bus
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wb_beat_valid <= 1'b0;
            wb_beat_last <= 1'b0;
        end else begin
            wb_beat_valid <= read_data_take;
            wb_beat_last <= read_data_take && read_data_last;
        end
    end

    always_ff @(posedge clk) begin
        wb_beat_data <= read_data_take ? read_data : 512'd0;
    end

    assign idle = queue_empty && segment_empty && (owed_q == 8'd0) && (due_q == 3'd0) && (due_owed_q == 8'd0)
                  && !wb_req_valid && !wb_beat_valid;

endmodule
