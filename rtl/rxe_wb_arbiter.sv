// Writeback arbiter

module rxe_wb_arbiter #(
    parameter int W_BUFFER_DEPTH = 16
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                arbiter_enable,

    input  logic [3:0]          wb_req_valid,
    input  logic [3:0][71:0]    wb_req,
    output logic [3:0]          wb_req_credit,
    output logic [3:0]          wb_send,

    input  logic [3:0]          in_valid,
    input  logic                in_first,
    input  logic                in_last,

    input  logic [3:0]          beat_bank_valid,
    input  logic                w_pop,
    input  logic                w_pop_last,
    output logic                w_address_ready,
    output logic                tag_push,
    output logic [6:0]          tag_data,
    output logic                send_waiting,
    output logic                inject_load,
    output logic                inject,

    output logic                marker_push,
    output logic [63:0]         marker_record,
    output logic [15:0]         marker_tag,
    output logic                marker_waiting,
    input  logic                marker_ready,
    input  logic                cq_request,
    input  logic [57:0]         cq_address,
    output logic                cq_grant,
    output logic                cq_write_open,
    output logic [15:0]         bursts_done,

    output logic [63:0]         axi_awaddr,
    output logic [7:0]          axi_awlen,
    output logic                axi_awvalid,
    input  logic                axi_awready,
    input  logic [1:0]          axi_bresp,
    input  logic                axi_bvalid,
    output logic                axi_bready,
    output logic                b_error,

    output logic                cq_pending,
    output logic                busy,
    output logic                send_busy,
    output logic                requests_queued
);

    localparam int SOURCES = 5;
    localparam logic [2:0] CQ_SOURCE = 3'd4;
    localparam int QUEUE_DEPTH = 4;
    localparam int AW_DEPTH = 4;
    localparam int USED_BITS = $clog2(W_BUFFER_DEPTH + 1);
    localparam int OPEN_BITS = $clog2(W_BUFFER_DEPTH + 2);
    localparam int RETURN_CYCLES = 7;
    localparam logic [3:0] STAGED_AGE = 4'd6;

    // Request queues
    // Requests are written into the queue registers from the bank pins on the free clock. The head can then be granted in the next cycle.
    logic [3:0]         queue_empty;
    logic [3:0]         consume;
    logic [3:0]         head_valid;
    logic [71:0]        head [0:3];

    for (genvar bank = 0; bank < 4; bank++) begin : g_queue
        logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;
        logic                             queue_full;

        rxe_fifo #(
            .WIDTH (72),
            .DEPTH (QUEUE_DEPTH)
        ) u_queue (
            .clk       (clk),
            .rst_n     (rst_n),
            .push      (wb_req_valid[bank]),
            .push_data (wb_req[bank]),
            .pop       (consume[bank]),
            .pop_data  (head[bank]),
            .empty     (queue_empty[bank]),
            .full      (queue_full),
            .count     (queue_count)
        );

        assign head_valid[bank] = !queue_empty[bank];
    end

    // Classify queue heads
    logic [3:0]         payload_request;
    logic [3:0]         marker_head;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            payload_request[bank] = head_valid[bank] && !head[bank][71];
            marker_head[bank] = head_valid[bank] && head[bank][71];
        end
    end

    // Split each head at its 4 KB boundary
    logic [6:0]         head_beats       [0:3];
    logic [6:0]         head_first_beats [0:3];
    logic [3:0]         head_split;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            logic [6:0] page_room;
            page_room = 7'd64 - {1'b0, head[bank][5:0]};
            head_beats[bank] = {1'b0, head[bank][63:58]} + 7'd1;
            head_split[bank] = head_beats[bank] > page_room;
            head_first_beats[bank] = head_split[bank] ? page_room : head_beats[bank];
        end
    end

    // Arbiter state
    logic [2:0]         last_index;
    logic [1:0]         owner;
    logic [6:0]         sends_left;
    logic [6:0]         part_left;
    logic [5:0]         send_bytes;
    logic [6:0]         beats_sent;
    logic [USED_BITS-1:0] w_used;
    logic               split_pending;
    logic [51:0]        split_page;
    logic [7:0]         split_length;
    logic               inject_pending;
    logic [15:0]        bursts_granted;
    logic [15:0]        bursts_done_q;
    logic               owed_limit;
    logic               cq_open;
    logic [15:0]        cq_tag;
    logic [1:0]         marker_last;
    logic               b_valid_q;
    logic               b_error_q;
    logic               bready_q;
    logic [3:0]         wb_send_q;
    logic [3:0]         wb_req_credit_q;
    logic               cq_request_q;
    logic [RETURN_CYCLES-1:0] cq_history;
    logic               beat_valid;

    assign beat_valid = (beat_bank_valid != 4'd0);

    // Track the packet that each bank is being sent
    // The beats of a packet reach the staging RAM of its bank a few cycles after
    // broadcast. A packet still in broadcast whose header left STAGED_AGE cycles
    // ago may be the one that the bank's request names, so only its beats already
    // broadcast count as staged. A younger packet is never the requested one,
    // because a bank takes more than STAGED_AGE cycles from header to request.
    // These flip-flops run on the free clock, so that no broadcast is missed.
    logic [3:0]         open_q;
    logic [3:0][3:0]    age_q;
    logic [3:0][6:0]    broadcast_beats_q;
    logic [3:0]         unstaged_q;
    logic [3:0][6:0]    staged_beats_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open_q <= '0;
            age_q <= '0;
            broadcast_beats_q <= '0;
            unstaged_q <= '0;
            staged_beats_q <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                if (in_valid[bank]) begin
                    open_q[bank] <= !in_last;
                end
                if (in_valid[bank] && in_first) begin
                    age_q[bank] <= 4'd1;
                    broadcast_beats_q[bank] <= 7'd1;
                end else begin
                    age_q[bank] <= (age_q[bank] == 4'hf) ? 4'hf : age_q[bank] + 4'd1;
                    broadcast_beats_q[bank] <= broadcast_beats_q[bank] + {6'd0, in_valid[bank]};
                end
                unstaged_q[bank] <= open_q[bank] && (age_q[bank] >= STAGED_AGE);
                staged_beats_q[bank] <= broadcast_beats_q[bank];
            end
        end
    end

    // Take the completion request one cycle late
    // The late copy cannot grant one record twice, because a grant blocks the next one for a cycle through inject_pending.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cq_request_q <= 1'b0;
        end else begin
            cq_request_q <= cq_request;
        end
    end

    // Pick the next source, round robin from the one after the last grant
    logic [SOURCES-1:0] requests;
    logic               pick_valid;
    logic [2:0]         pick_index;

    assign requests = {cq_request_q, payload_request};

    always_comb begin
        pick_valid = 1'b0;
        pick_index = 3'd0;
        for (int step = 1; step <= SOURCES; step++) begin
            logic [2:0] candidate;
            candidate = 3'((int'(last_index) + step) % SOURCES);
            if (!pick_valid && requests[candidate]) begin
                pick_valid = 1'b1;
                pick_index = candidate;
            end
        end
    end

    // Count each bank's beats on their way back
    // A beat sent while its bank's packet may still be unstaged can come late, and
    // so can every later beat of that bank until it arrives. Every other beat
    // arrives exactly RETURN_CYCLES after its send. A bank's late beats are always
    // its newest, so an arrival retires a late one only when no other is open.
    logic [3:0][OPEN_BITS-1:0] open_beats_q;
    logic [3:0][OPEN_BITS-1:0] late_beats_q;
    logic [3:0]         bank_late;
    logic [3:0]         send_to;
    logic               send_late;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_late[bank] = (late_beats_q[bank] != '0);
        end
    end

    // Decide the grant
    // A bank's beats stay in send order on the bus, and beats that arrive on time
    // stay in send order with every other source. A source may therefore be
    // granted while no other bank owes a late beat. A completion record takes the
    // bus slot RETURN_CYCLES after its grant, so it waits until no bank owes one.
    // A packet whose first slot parity breaks from the packet before it in the
    // same bank waits one cycle after a send to that bank, because its first read
    // waits for its half of the staging RAM.
    logic               pick_cq;
    logic [1:0]         pick_bank;
    logic               w_room;
    logic               aw_room;
    logic [SOURCES-1:0] source_ready;
    logic               last_send_q;
    logic [1:0]         last_send_bank_q;
    logic               grant_allowed;
    logic               grant;
    logic               grant_payload;
    logic [57:0]        pick_address;
    logic [5:0]         pick_bytes;
    logic [6:0]         pick_beats;
    logic [6:0]         pick_first_beats;
    logic               pick_split;

    assign pick_cq = (pick_index == CQ_SOURCE);
    assign pick_bank = pick_index[1:0];
    assign w_room = (w_used < USED_BITS'(W_BUFFER_DEPTH));
    assign grant_allowed = (sends_left == 7'd0) && !split_pending && !inject_pending && aw_room && !owed_limit;
    assign grant = pick_valid && grant_allowed && source_ready[pick_index];

    // Decide for each source beside the round robin whether it may be granted
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            source_ready[bank] = ((bank_late & ~(4'd1 << bank)) == 4'd0)
                                 && !(head[bank][70] && last_send_q && (last_send_bank_q == 2'(bank)));
        end
        source_ready[CQ_SOURCE] = (bank_late == 4'd0) && w_room;
    end
    assign grant_payload = grant && !pick_cq;
    assign cq_grant = grant && pick_cq;
    assign pick_address = head[pick_bank][57:0];
    assign pick_bytes = head[pick_bank][69:64];
    assign pick_beats = head_beats[pick_bank];
    assign pick_first_beats = head_first_beats[pick_bank];
    assign pick_split = head_split[pick_bank];

    // Take a marker into the completion queue
    logic [1:0]         marker_pick;
    logic               marker_found;

    always_comb begin
        marker_found = 1'b0;
        marker_pick = 2'd0;
        for (int step = 1; step <= 4; step++) begin
            logic [1:0] candidate;
            candidate = marker_last + 2'(step);
            if (!marker_found && marker_head[candidate]) begin
                marker_found = 1'b1;
                marker_pick = candidate;
            end
        end
    end

    assign marker_push = marker_found && marker_ready;
    assign marker_record = head[marker_pick][63:0];
    assign marker_tag = bursts_granted;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            consume[bank] = (grant_payload && pick_bank == 2'(bank)) || (marker_push && marker_pick == 2'(bank));
        end
    end

    // Send beat requests
    // The first beat of a burst is asked for in its grant cycle. Back-to-back bursts of one bank then leave no gap.
    logic               continue_send;
    logic               send_now;
    logic [1:0]         send_bank;

    assign continue_send = (sends_left != 7'd0) && w_room;
    assign send_now = continue_send || (grant_payload && w_room);
    assign send_bank = grant_payload ? pick_bank : owner;

    // Mark a beat late if its bank owes one, or if it may not be staged yet
    // Both marks are formed ahead of the grant, which only selects one.
    logic [3:0]         first_late;
    logic               continue_late;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            first_late[bank] = bank_late[bank] || (unstaged_q[bank] && (staged_beats_q[bank] == 7'd0));
        end
    end

    assign continue_late = bank_late[owner] || (unstaged_q[owner] && !(beats_sent < staged_beats_q[owner]));
    assign send_late = grant_payload ? first_late[pick_bank] : continue_late;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            send_to[bank] = send_now && (send_bank == 2'(bank));
        end
    end
    assign tag_push = send_now;
    assign tag_data = grant_payload ? {pick_first_beats == 7'd1, pick_bytes}
                                    : {part_left == 7'd1, send_bytes};

    always_ff @(posedge clk) begin
        if (arbiter_enable) begin
            if (!rst_n) begin
                owner <= 2'd0;
                sends_left <= 7'd0;
                part_left <= 7'd0;
                send_bytes <= 6'd0;
                beats_sent <= 7'd0;
                last_index <= CQ_SOURCE;
                last_send_q <= 1'b0;
                last_send_bank_q <= 2'd0;
            end else begin
                last_send_q <= send_now;
                last_send_bank_q <= send_bank;
                if (grant_payload) begin
                    beats_sent <= {6'd0, w_room};
                end else if (continue_send) begin
                    beats_sent <= beats_sent + 7'd1;
                end
                if (grant) begin
                    last_index <= pick_index;
                end
                if (grant_payload) begin
                    owner <= pick_bank;
                    send_bytes <= pick_bytes;
                    if (w_room) begin
                        sends_left <= pick_beats - 7'd1;
                        part_left <= (pick_first_beats == 7'd1) ? pick_beats - 7'd1 : pick_first_beats - 7'd1;
                    end else begin
                        sends_left <= pick_beats;
                        part_left <= pick_first_beats;
                    end
                end else if (continue_send) begin
                    sends_left <= sends_left - 7'd1;
                    part_left <= (part_left == 7'd1) ? sends_left - 7'd1 : part_left - 7'd1;
                end
            end
        end
    end

    // Pulse send and credit outputs
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wb_send_q <= '0;
            wb_req_credit_q <= '0;
            bready_q <= 1'b0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                wb_send_q[bank] <= send_now && send_bank == 2'(bank);
            end
            wb_req_credit_q <= consume;
            bready_q <= 1'b1;
        end
    end

    // Count buffer space, open and late beats
    always_ff @(posedge clk) begin
        if (arbiter_enable) begin
            if (!rst_n) begin
                w_used <= '0;
                open_beats_q <= '0;
                late_beats_q <= '0;
                cq_history <= '0;
                marker_last <= 2'd3;
            end else begin
                w_used <= w_used + USED_BITS'(send_now) + USED_BITS'(cq_grant) - USED_BITS'(w_pop);
                for (int bank = 0; bank < 4; bank++) begin
                    open_beats_q[bank] <= open_beats_q[bank] + OPEN_BITS'(send_to[bank])
                                          - OPEN_BITS'(beat_bank_valid[bank]);
                    late_beats_q[bank] <= late_beats_q[bank] + OPEN_BITS'(send_to[bank] && send_late)
                                          - OPEN_BITS'(beat_bank_valid[bank] && bank_late[bank]
                                                       && (open_beats_q[bank] == late_beats_q[bank]));
                end
                cq_history <= {cq_history[RETURN_CYCLES-2:0], cq_grant};
                if (marker_push) begin
                    marker_last <= marker_pick;
                end
            end
        end
    end

    // Load the granted record in the next cycle and put it on the bus in its slot
    assign inject_pending = cq_history[0];
    assign inject_load = cq_history[0];
    assign inject = cq_history[RETURN_CYCLES-1];

    // Queue write addresses
    logic               aw_push;
    logic [65:0]        aw_push_data;
    logic               aw_fifo_empty;
    logic               aw_fifo_full;
    logic [65:0]        aw_fifo_data;
    logic [$clog2(AW_DEPTH+1)-1:0] aw_fifo_count;
    logic [65:0]        aw_q;
    logic               aw_occupied;

    always_comb begin
        aw_push = 1'b0;
        aw_push_data = {cq_address, 8'd0};
        if (grant_payload) begin
            aw_push = 1'b1;
            aw_push_data = {pick_address, 8'(pick_first_beats - 7'd1)};
        end else if (cq_grant) begin
            aw_push = 1'b1;
        end else if (split_pending && aw_room) begin
            aw_push = 1'b1;
            aw_push_data = {split_page + 52'd1, 6'd0, split_length};
        end
    end

    assign aw_room = (aw_fifo_count < ($clog2(AW_DEPTH+1))'(AW_DEPTH));

    // Pass addresses to the port only while its register pair has a free slot
    // The FIFO and its count then wait on registered state alone, because axi_awready arrives too late for them.
    logic               aw_stage_ready;
    logic               aw_offer;
    logic [65:0]        aw_offer_data;
    logic               aw_move;
    logic               aw_fifo_push;
    logic               aw_fifo_pop;

    assign aw_offer = !aw_fifo_empty || aw_push;
    assign aw_offer_data = aw_fifo_empty ? aw_push_data : aw_fifo_data;
    assign aw_move = aw_stage_ready && aw_offer;
    assign aw_fifo_push = aw_push && !(aw_fifo_empty && aw_stage_ready);
    assign aw_fifo_pop = aw_stage_ready && !aw_fifo_empty;

    // Address queue whose free row is written in every cycle
    // The row at the write pointer holds no entry unless the queue is full, so
    // it takes aw_push_data in every enabled cycle while the queue has room, and
    // a push only moves the pointer. The rows' write enables then come from
    // registered state alone, and the grant, late in the cycle, reaches these
    // flip-flops at their data inputs instead of at a clock gate's enable.
    // AW_DEPTH is a power of two, so the pointers wrap by themselves.
    localparam int AW_POINTER_BITS = $clog2(AW_DEPTH);

    logic [65:0]                   aw_storage [0:AW_DEPTH-1];
    logic [AW_POINTER_BITS-1:0]    aw_read_pointer;
    logic [AW_POINTER_BITS-1:0]    aw_write_pointer;
    logic                          aw_queue_push;
    logic                          aw_queue_pop;

    assign aw_queue_push = arbiter_enable && aw_fifo_push;
    assign aw_queue_pop = arbiter_enable && aw_fifo_pop;
    assign aw_fifo_empty = (aw_fifo_count == '0);
    assign aw_fifo_full = (aw_fifo_count == ($clog2(AW_DEPTH+1))'(AW_DEPTH));
    assign aw_fifo_data = aw_storage[aw_read_pointer];

    always_ff @(posedge clk) begin
        if (arbiter_enable && !aw_fifo_full) begin
            aw_storage[aw_write_pointer] <= aw_push_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aw_read_pointer <= '0;
            aw_write_pointer <= '0;
            aw_fifo_count <= '0;
        end else begin
            if (aw_queue_push) begin
                aw_write_pointer <= aw_write_pointer + 1'b1;
            end
            if (aw_queue_pop) begin
                aw_read_pointer <= aw_read_pointer + 1'b1;
            end
            aw_fifo_count <= aw_fifo_count + (aw_queue_push ? 1'b1 : 1'b0) - (aw_queue_pop ? 1'b1 : 1'b0);
        end
    end

    // Drive the AW port from a register pair
    // axi_awready reaches only the pair's valid flags and pointer copies, and
    // the FIFO and its count wait on the pair's free flag, which is registered
    // state.
    rxe_port_pair #(
        .WIDTH  (66),
        .COPIES (2)
    ) u_aw_port (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (arbiter_enable),
        .load      (aw_move),
        .load_data (aw_offer_data),
        .free      (aw_stage_ready),
        .occupied  (aw_occupied),
        .out_valid (axi_awvalid),
        .out_data  (aw_q),
        .out_ready (axi_awready)
    );

    // Let W beats of a burst leave only after its address
    // AXI4 allows write data ahead of its address, but many fabrics stall on it. Every burst therefore waits for its AW handshake,
    // which is counted a cycle late so that axi_awready drives a single flip-flop here.
    localparam int AHEAD_BITS = $clog2(W_BUFFER_DEPTH + AW_DEPTH + 4);

    logic               aw_accepted_q;
    logic [AHEAD_BITS-1:0] addresses_ahead;

    always_ff @(posedge clk) begin
        if (arbiter_enable) begin
            if (!rst_n) begin
                aw_accepted_q <= 1'b0;
                addresses_ahead <= '0;
            end else begin
                aw_accepted_q <= axi_awvalid && axi_awready;
                addresses_ahead <= addresses_ahead + AHEAD_BITS'(aw_accepted_q) - AHEAD_BITS'(w_pop_last);
            end
        end
    end

    // Hold the second half of a split burst
    always_ff @(posedge clk) begin
        if (arbiter_enable) begin
            if (!rst_n) begin
                split_pending <= 1'b0;
            end else if (grant_payload) begin
                split_pending <= pick_split;
            end else if (aw_room) begin
                split_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (arbiter_enable) begin
            if (grant_payload) begin
                split_page <= pick_address[57:6];
                split_length <= 8'(pick_beats - pick_first_beats - 7'd1);
            end
        end
    end

    // Count granted bursts and B responses
    // A split burst counts twice at its grant, so a marker taken in the next cycle is already tagged past both halves.
    logic [15:0]        owed;
    logic [15:0]        granted_plus_one;
    logic [15:0]        granted_plus_two;

    assign owed = bursts_granted - bursts_done_q;

    // Form both sums ahead of the grant, which arrives late in the cycle
    assign granted_plus_one = bursts_granted + 16'd1;
    assign granted_plus_two = bursts_granted + 16'd2;

    always_ff @(posedge clk) begin
        if (arbiter_enable) begin
            if (!rst_n) begin
                bursts_granted <= 16'd0;
                bursts_done_q <= 16'd0;
                b_valid_q <= 1'b0;
                b_error_q <= 1'b0;
                owed_limit <= 1'b0;
                cq_open <= 1'b0;
                cq_tag <= 16'd0;
            end else begin
                if (grant) begin
                    bursts_granted <= (grant_payload && pick_split) ? granted_plus_two : granted_plus_one;
                end
                b_valid_q <= axi_bvalid && bready_q;
                b_error_q <= axi_bvalid && bready_q && (axi_bresp != 2'b00);
                bursts_done_q <= bursts_done_q + {15'd0, b_valid_q};
                owed_limit <= (owed[15:14] != 2'b00);
                if (cq_grant) begin
                    cq_open <= 1'b1;
                    cq_tag <= granted_plus_one;
                end else if (b_valid_q && bursts_done_q + 16'd1 == cq_tag) begin
                    cq_open <= 1'b0;
                end
            end
        end
    end

    // Register the busy flags from the present state
    // Each flag covers every state that the next edge can produce, so it may stay up
    // one idle cycle longer. The grant, the pops and axi_awready stay off these
    // flip-flops, and axi_bvalid passes one gate.
    logic               requests_next;
    logic               send_next;
    logic               other_next;
    logic               send_busy_q;
    logic               busy_q;
    logic               requests_queued_q;

    assign requests_next = (wb_req_valid != 4'd0) || (queue_empty != 4'hf);
    assign send_next = requests_next || (sends_left != 7'd0) || (open_beats_q != '0) || beat_valid
                       || (cq_history != '0) || cq_request_q;
    assign other_next = split_pending || (w_used != '0) || !aw_fifo_empty || aw_occupied
                        || aw_accepted_q || (bursts_granted != bursts_done_q) || b_valid_q
                        || (axi_bvalid && bready_q) || (addresses_ahead != '0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            send_busy_q <= 1'b0;
            busy_q <= 1'b0;
            requests_queued_q <= 1'b0;
        end else begin
            send_busy_q <= send_next;
            busy_q <= send_next || other_next;
            requests_queued_q <= requests_next;
        end
    end

    assign w_address_ready = (addresses_ahead != '0);
    assign wb_send = wb_send_q;
    assign wb_req_credit = wb_req_credit_q;
    assign cq_write_open = cq_open;
    assign bursts_done = bursts_done_q;
    assign axi_awaddr = {aw_q[65:8], 6'd0};
    assign axi_awlen = aw_q[7:0];
    assign axi_bready = bready_q;
    assign b_error = b_error_q;
    assign cq_pending = cq_request_q;
    assign requests_queued = requests_queued_q;
    assign send_waiting = (sends_left != 7'd0) || (payload_request != 4'd0);
    assign marker_waiting = (marker_head != 4'd0);
    assign send_busy = send_busy_q;
    assign busy = busy_q;

    // Check only after the first reset, because a random start state breaks every invariant
    logic         checking_q;

    initial checking_q = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checking_q <= 1'b1;
        end
    end

    // Check that every beat sent on time arrives on time, and that the bus carries one source at a time
    logic [3:0][RETURN_CYCLES-1:0] on_time_history;
    logic [4:0]         bus_sources;

    assign bus_sources = {inject, beat_bank_valid};

    for (genvar bank = 0; bank < 4; bank++) begin : g_on_time
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                on_time_history[bank] <= '0;
            end else begin
                on_time_history[bank] <= {on_time_history[bank][RETURN_CYCLES-2:0], send_to[bank] && !send_late};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && checking_q) begin
            assert ((bus_sources & (bus_sources - 5'd1)) == 5'd0)
                else $error("two sources on the return bus");
        end
    end

    // One block for each bank, so that every index is a constant
    for (genvar bank = 0; bank < 4; bank++) begin : g_beat_check
        always_ff @(posedge clk) begin
            if (rst_n && checking_q) begin
                assert (!on_time_history[bank][RETURN_CYCLES-1] || beat_bank_valid[bank])
                    else $error("bank %0d beat late after an on-time send", bank);
                assert (!beat_bank_valid[bank] || on_time_history[bank][RETURN_CYCLES-1]
                        || (bank_late[bank] && open_beats_q[bank] == late_beats_q[bank]))
                    else $error("bank %0d beat early or unmatched", bank);
            end
        end
    end

endmodule
