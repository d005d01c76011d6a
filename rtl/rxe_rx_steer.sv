// Receive and steering

module rxe_rx_steer (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                payload_enable,
    input  logic                enable,

    input  logic                rx_tvalid,
    output logic                rx_tready,
    input  logic [511:0]        rx_tdata,
    input  logic                rx_tlast,
    input  logic [127:0]        rx_tuser,

    input  logic                init_request,
    input  logic [9:0]          init_flow,
    input  logic [23:0]         init_psn,
    output logic                init_taken,

    input  logic [3:0]          bank_ready,
    input  logic [3:0]          hdr_credit,
    input  logic [3:0][6:0]     beat_credit,
    output logic [3:0]          in_wake,
    output logic [3:0]          in_valid,
    output logic                in_first,
    output logic                in_last,
    output logic                in_init,
    output logic [127:0]        in_header,
    output logic [511:0]        in_data,

    output logic                all_ready,
    output logic                payload_busy,
    output logic                receive_idle
);

    function automatic logic [1:0] flow_bank(input logic [9:0] flow);
        flow_bank = flow[1:0] ^ flow[3:2] ^ flow[5:4] ^ flow[7:6] ^ flow[9:8];
    endfunction

    // Skid buffer
    logic [511:0] skid_data   [0:1];
    logic [127:0] skid_header [0:1];
    logic         skid_last   [0:1];
    logic [1:0]   skid_bank   [0:1];
    logic [6:0]   skid_whole  [0:1];
    logic         skid_round  [0:1];
    logic         skid_write;
    logic         skid_read;
    logic [15:0]  skid_read_data;
    logic [3:0]   skid_read_header;
    logic [1:0]   skid_count;
    logic         rx_tready_q;
    logic         rx_in_packet;

    // Steering state
    logic         steer_in_packet;
    logic [1:0]   steer_bank;
    logic [4:0]   header_credits [0:3];
    logic [7:0]   beat_credits   [0:3];
    logic [3:0]   hdr_credit_q;
    logic [3:0][6:0] beat_credit_q;
    logic [3:0]   bank_ready_q;
    logic [1:0]   wake_count [0:3];
    logic [3:0]   wake_q;
    logic [3:0]   in_valid_q;
    logic         init_pending;
    logic [1:0]   headers_ahead;
    logic [1:0]   init_bank;
    logic [9:0]   init_flow_q;
    logic [23:0]  init_psn_q;
    logic         init_taken_q;

    // Broadcast register
    logic [511:0] in_data_q;
    logic [127:0] in_header_q;
    logic         in_first_q;
    logic         in_last_q;
    logic         in_init_q;

    // Decode the header beat at the port
    logic         accept;
    logic         header_accept;
    logic [1:0]   rx_bank;
    logic [6:0]   rx_whole;
    logic         rx_round;

    assign accept = rx_tvalid && rx_tready_q;
    assign header_accept = accept && !rx_in_packet;
    assign rx_bank = flow_bank(rx_tuser[11:2]);
    // Keep the beat count as whole beats and a partial beat
    // The rounding add sat behind the rx_ inputs and their hold cells, and missed setup by
    // 210 ps after the tree of run top-19. The credit check folds the partial beat in as a
    // carry, and the credit update takes it off as the carry-in of its subtraction.
    assign rx_whole = rx_tuser[64:58];
    assign rx_round = (rx_tuser[57:52] != 6'd0);

    // Head of the skid buffer
    logic [511:0] head_data;
    logic [127:0] head_header;
    logic         head_last;
    logic [1:0]   head_bank;
    logic [6:0]   head_whole;
    logic         head_round;
    logic         head_wraps;
    logic         head_valid;

    // Select each 32-bit slice with its own copy of the read pointer
    // One pointer drove 640 select pins through 430 ps of buffers in run top-19. The copies are
    // loaded together, so they always hold the same value.
    for (genvar slice = 0; slice < 16; slice++) begin : g_head_data
        assign head_data[slice*32 +: 32] = skid_data[skid_read_data[slice]][slice*32 +: 32];
    end

    for (genvar slice = 0; slice < 4; slice++) begin : g_head_header
        assign head_header[slice*32 +: 32] = skid_header[skid_read_header[slice]][slice*32 +: 32];
    end

    assign head_last = skid_last[skid_read];
    assign head_bank = skid_bank[skid_read];
    assign head_whole = skid_whole[skid_read];
    assign head_round = skid_round[skid_read];

    // Count beats modulo 128, as the 7-bit count did, so 127 whole beats and a partial one count as none
    assign head_wraps = head_round && (&head_whole);
    assign head_valid = (skid_count != 2'd0);

    // Choose the next broadcast
    logic         init_go;
    logic         packet_go;
    logic         beat_go;
    logic         pop;
    logic [1:0]   target_bank;
    logic [127:0] init_header;

    assign init_go = !steer_in_packet && init_pending && (headers_ahead == 2'd0)
                     && (header_credits[init_bank] != 5'd0);
    assign packet_go = !steer_in_packet && !init_go && head_valid
                       && (header_credits[head_bank] != 5'd0)
                       && (head_wraps || ({beat_credits[head_bank], 1'b0} >= {1'b0, head_whole, head_round}));
    assign beat_go = steer_in_packet && head_valid;
    assign pop = packet_go || beat_go;
    assign target_bank = steer_in_packet ? steer_bank : head_bank;
    assign init_header = {92'd0, init_psn_q, init_flow_q, 2'b00};

    // Next occupancy and packet state at the port
    logic [1:0]   skid_count_next;
    logic         rx_in_packet_next;

    assign skid_count_next = skid_count + {1'b0, accept} - {1'b0, pop};
    assign rx_in_packet_next = accept ? !rx_tlast : rx_in_packet;

    // Store accepted beats
    always_ff @(posedge clk) begin
        if (accept) begin
            skid_data[skid_write] <= rx_tdata;
            skid_header[skid_write] <= rx_tuser;
            skid_last[skid_write] <= rx_tlast;
            skid_bank[skid_write] <= rx_bank;
            skid_whole[skid_write] <= rx_whole;
            skid_round[skid_write] <= rx_round;
        end
    end

    // Advance the skid buffer and the port state
    // Ready is registered and is computed from the occupancy after this cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_write <= 1'b0;
            skid_read <= 1'b0;
            skid_read_data <= '0;
            skid_read_header <= '0;
            skid_count <= 2'd0;
            rx_in_packet <= 1'b0;
            rx_tready_q <= 1'b0;
        end else begin
            if (accept) begin
                skid_write <= !skid_write;
            end
            if (pop) begin
                skid_read <= !skid_read;
                skid_read_data <= ~skid_read_data;
                skid_read_header <= ~skid_read_header;
            end
            skid_count <= skid_count_next;
            rx_in_packet <= rx_in_packet_next;
            rx_tready_q <= (&bank_ready_q) && (skid_count_next != 2'd2) && (rx_in_packet_next || enable);
        end
    end

    // Capture bank credits and readiness
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hdr_credit_q <= '0;
            beat_credit_q <= '0;
            bank_ready_q <= '0;
        end else begin
            hdr_credit_q <= hdr_credit;
            beat_credit_q <= beat_credit;
            bank_ready_q <= bank_ready;
        end
    end

    // Count credits of each bank
    // Both beat counts of a bank are formed ahead of the broadcast decision,
    // which arrives late in the cycle and only selects one. The taken count
    // subtracts the whole beats and takes the partial one off as the missing
    // carry-in of the subtraction: a - w - r = a + ~w + !r.
    logic [6:0]   taken_whole;
    logic         taken_round;
    logic [7:0]   beat_credits_kept  [0:3];
    logic [7:0]   beat_credits_taken [0:3];

    assign taken_whole = head_wraps ? 7'd0 : head_whole;
    assign taken_round = !head_wraps && head_round;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            beat_credits_kept[bank] = beat_credits[bank] + {7'd0, beat_credit_q[bank]};
            beat_credits_taken[bank] = beat_credits[bank] + {7'd0, beat_credit_q[bank]}
                                       + ~{1'b0, taken_whole} + {7'd0, !taken_round};
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (!rst_n) begin
                header_credits[bank] <= 5'd0;
                beat_credits[bank] <= 8'd0;
            end else begin
                header_credits[bank] <= header_credits[bank] + {4'd0, hdr_credit_q[bank]}
                                        - {4'd0, (packet_go && head_bank == 2'(bank)) || (init_go && init_bank == 2'(bank))};
                beat_credits[bank] <= (packet_go && head_bank == 2'(bank)) ? beat_credits_taken[bank]
                                                                           : beat_credits_kept[bank];
            end
        end
    end

    // Hold a flow-init command until it is broadcast
    // The command waits behind every header that is in the skid buffer when
    // it arrives, because those packets may belong to its flow. A header taken
    // at rx_ in the same cycle is not counted, so that no path runs from the
    // port to the count.
    logic         init_pending_next;
    logic [1:0]   init_bank_next;
    logic [1:0]   skid_headers;
    logic [1:0]   headers_ahead_next;

    assign init_pending_next = init_request || (init_pending && !init_go);
    assign init_bank_next = init_request ? flow_bank(init_flow) : init_bank;
    assign skid_headers = {1'b0, head_valid && !steer_in_packet} + {1'b0, (skid_count == 2'd2) && head_last};
    assign headers_ahead_next = init_request ? skid_headers - {1'b0, packet_go}
                                             : headers_ahead - {1'b0, packet_go && (headers_ahead != 2'd0)};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            init_pending <= 1'b0;
            headers_ahead <= 2'd0;
            init_bank <= 2'd0;
            init_taken_q <= 1'b0;
        end else begin
            init_pending <= init_pending_next;
            headers_ahead <= headers_ahead_next;
            init_bank <= init_bank_next;
            init_taken_q <= init_go;
        end
    end

    always_ff @(posedge clk) begin
        if (init_request) begin
            init_flow_q <= init_flow;
            init_psn_q <= init_psn;
        end
    end

    // Wake each bank from header capture to last beat
    // A bank stays awake while any of its packets waits in the skid buffer, so a
    // header queued behind a stalled packet still finds the bank's clock running.
    // The count takes a new header one cycle late, from a register, so that
    // the port only reaches the wake flop through the bank hash. The packet's
    // last beat leaves STEER in that cycle at the earliest, so the count never
    // drops below zero.
    logic [1:0]   wake_count_next [0:3];
    logic [3:0]   header_bank_q;
    logic [3:0]   header_bank;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            header_bank[bank] = header_accept && rx_bank == 2'(bank);
            wake_count_next[bank] = wake_count[bank]
                                    + {1'b0, header_bank_q[bank]}
                                    - {1'b0, pop && head_last && target_bank == 2'(bank)};
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (!rst_n) begin
                header_bank_q[bank] <= 1'b0;
                wake_count[bank] <= 2'd0;
                wake_q[bank] <= 1'b0;
            end else begin
                header_bank_q[bank] <= header_bank[bank];
                wake_count[bank] <= wake_count_next[bank];
                wake_q[bank] <= header_bank[bank]
                                || (wake_count_next[bank] != 2'd0)
                                || (init_pending_next && init_bank_next == 2'(bank));
            end
        end
    end

    // Track the packet being broadcast
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            steer_in_packet <= 1'b0;
            steer_bank <= 2'd0;
            in_valid_q <= '0;
        end else begin
            if (packet_go) begin
                steer_in_packet <= !head_last;
                steer_bank <= head_bank;
            end else if (beat_go && head_last) begin
                steer_in_packet <= 1'b0;
            end
            for (int bank = 0; bank < 4; bank++) begin
                in_valid_q[bank] <= (pop && target_bank == 2'(bank)) || (init_go && init_bank == 2'(bank));
            end
        end
    end

    // Register the payload busy flag from the present state
    // The flag may stay up one idle cycle longer, so that only rx_tvalid's own gate lies in front of it.
    logic         payload_busy_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            payload_busy_q <= 1'b0;
        end else begin
            payload_busy_q <= accept || (skid_count != 2'd0) || init_request || init_pending;
        end
    end

    // Load the broadcast register
    always_ff @(posedge clk) begin
        if (payload_enable) begin
            if (pop) begin
                in_data_q <= head_data;
            end
            if (packet_go || init_go) begin
                in_header_q <= init_go ? init_header : head_header;
            end
            if (pop || init_go) begin
                in_first_q <= packet_go || init_go;
                in_last_q <= init_go || head_last;
                in_init_q <= init_go;
            end
        end
    end

    assign rx_tready = rx_tready_q;
    assign init_taken = init_taken_q;
    assign in_wake = wake_q;
    assign in_valid = in_valid_q;
    assign in_first = in_first_q;
    assign in_last = in_last_q;
    assign in_init = in_init_q;
    assign in_header = in_header_q;
    assign in_data = in_data_q;
    assign all_ready = &bank_ready_q;
    assign payload_busy = payload_busy_q;
    assign receive_idle = !head_valid && !rx_in_packet && !steer_in_packet && !init_pending && (in_valid_q == 4'd0);

endmodule
