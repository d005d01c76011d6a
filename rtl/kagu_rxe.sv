// Kagu-RXE top level

module kagu_rxe #(
    parameter logic [7:0] RING_NODE = 8'h10
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    input  logic         rx_tvalid,
    output logic         rx_tready,
    input  logic [511:0] rx_tdata,
    input  logic [63:0]  rx_tkeep,
    input  logic         rx_tlast,
    input  logic [127:0] rx_tuser,

    output logic [63:0]  axi_awaddr,
    output logic [7:0]   axi_awlen,
    output logic         axi_awvalid,
    input  logic         axi_awready,
    output logic [511:0] axi_wdata,
    output logic [63:0]  axi_wstrb,
    output logic         axi_wlast,
    output logic         axi_wvalid,
    input  logic         axi_wready,
    input  logic [1:0]   axi_bresp,
    input  logic         axi_bvalid,
    output logic         axi_bready,

    output logic [255:0] ack_data,
    output logic         ack_valid,
    input  logic         ack_ready,

    input  logic         ring_in_valid,
    input  logic [63:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [63:0]  ring_out_data,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    localparam int W_BUFFER_DEPTH = 16;
    localparam int STATUS_BITS = 246;

    // Reset synchronizers
    logic         core_rst_n;
    logic         ring_reset_n;
    logic         core_reset_seen_n;
    logic         ring_reset_seen_n;
    logic         core_in_reset;
    logic         ring_in_reset;

    rxe_reset_sync u_core_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_rst_n)
    );

    rxe_reset_sync u_ring_reset_sync (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (ring_reset_n)
    );

    // Distribute the core reset
    // Each top flip-flop takes the synchronized reset through one copy register
    // in its region, so that no reset net crosses the die in a cycle. The banks
    // take one more register at their pins.
    logic         west_rst_n;
    logic [3:0]   bank_region_rst_n;
    logic         south_rst_n;
    logic         east_rst_n;
    logic [3:0]   bank_rst_n;

    always_ff @(posedge clk) begin
        west_rst_n <= core_rst_n;
        bank_region_rst_n <= {4{core_rst_n}};
        south_rst_n <= core_rst_n;
        east_rst_n <= core_rst_n;
    end

    always_ff @(posedge clk) begin
        bank_rst_n <= bank_region_rst_n;
    end

    // Tell each domain that the other is in reset
    rxe_sync u_core_reset_to_ring (
        .clk      (ring_clk),
        .async_in (core_rst_n),
        .sync_out (core_reset_seen_n)
    );

    rxe_sync u_ring_reset_to_core (
        .clk      (clk),
        .async_in (ring_reset_n),
        .sync_out (ring_reset_seen_n)
    );

    assign core_in_reset = !core_reset_seen_n;
    assign ring_in_reset = !ring_reset_seen_n;

    // Bank boundary
    logic [3:0]          in_wake;
    logic [3:0]          in_valid;
    logic                in_first;
    logic                in_last;
    logic                in_init;
    logic [127:0]        in_header;
    logic [511:0]        in_data;
    logic [3:0]          hdr_credit;
    logic [3:0][6:0]     beat_credit;
    logic [3:0]          bank_ack_valid;
    logic [3:0][63:0]    bank_ack_record;
    logic [3:0]          ack_credit;
    logic [3:0]          wb_req_valid;
    logic [3:0][71:0]    wb_req;
    logic [3:0]          wb_req_credit;
    logic [3:0]          wb_send;
    logic [3:0]          wb_beat_valid;
    logic [3:0]          wb_beat_last;
    logic [3:0][511:0]   wb_beat_data;
    logic [3:0][5:0]     stat_event;
    logic [3:0]          bank_idle;
    logic [3:0]          bank_ready;
    logic [3:0][7:0]     bank_scan_in;
    logic [3:0][7:0]     bank_scan_out;

    rxe_bank u_bank0 (
        .clk           (clk),
        .rst_n         (bank_rst_n[0]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (bank_scan_in[0]),
        .scan_out      (bank_scan_out[0]),
        .in_wake       (in_wake[0]),
        .in_valid      (in_valid[0]),
        .in_first      (in_first),
        .in_last       (in_last),
        .in_init       (in_init),
        .in_header     (in_header),
        .in_data       (in_data),
        .hdr_credit    (hdr_credit[0]),
        .beat_credit   (beat_credit[0]),
        .ack_valid     (bank_ack_valid[0]),
        .ack_record    (bank_ack_record[0]),
        .ack_credit    (ack_credit[0]),
        .wb_req_valid  (wb_req_valid[0]),
        .wb_req        (wb_req[0]),
        .wb_req_credit (wb_req_credit[0]),
        .wb_send       (wb_send[0]),
        .wb_beat_valid (wb_beat_valid[0]),
        .wb_beat_last  (wb_beat_last[0]),
        .wb_beat_data  (wb_beat_data[0]),
        .stat_event    (stat_event[0]),
        .bank_idle     (bank_idle[0]),
        .bank_ready    (bank_ready[0]),
        .cfg_reserved  (8'd0)
    );

    rxe_bank u_bank1 (
        .clk           (clk),
        .rst_n         (bank_rst_n[1]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (bank_scan_in[1]),
        .scan_out      (bank_scan_out[1]),
        .in_wake       (in_wake[1]),
        .in_valid      (in_valid[1]),
        .in_first      (in_first),
        .in_last       (in_last),
        .in_init       (in_init),
        .in_header     (in_header),
        .in_data       (in_data),
        .hdr_credit    (hdr_credit[1]),
        .beat_credit   (beat_credit[1]),
        .ack_valid     (bank_ack_valid[1]),
        .ack_record    (bank_ack_record[1]),
        .ack_credit    (ack_credit[1]),
        .wb_req_valid  (wb_req_valid[1]),
        .wb_req        (wb_req[1]),
        .wb_req_credit (wb_req_credit[1]),
        .wb_send       (wb_send[1]),
        .wb_beat_valid (wb_beat_valid[1]),
        .wb_beat_last  (wb_beat_last[1]),
        .wb_beat_data  (wb_beat_data[1]),
        .stat_event    (stat_event[1]),
        .bank_idle     (bank_idle[1]),
        .bank_ready    (bank_ready[1]),
        .cfg_reserved  (8'd0)
    );

    rxe_bank u_bank2 (
        .clk           (clk),
        .rst_n         (bank_rst_n[2]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (bank_scan_in[2]),
        .scan_out      (bank_scan_out[2]),
        .in_wake       (in_wake[2]),
        .in_valid      (in_valid[2]),
        .in_first      (in_first),
        .in_last       (in_last),
        .in_init       (in_init),
        .in_header     (in_header),
        .in_data       (in_data),
        .hdr_credit    (hdr_credit[2]),
        .beat_credit   (beat_credit[2]),
        .ack_valid     (bank_ack_valid[2]),
        .ack_record    (bank_ack_record[2]),
        .ack_credit    (ack_credit[2]),
        .wb_req_valid  (wb_req_valid[2]),
        .wb_req        (wb_req[2]),
        .wb_req_credit (wb_req_credit[2]),
        .wb_send       (wb_send[2]),
        .wb_beat_valid (wb_beat_valid[2]),
        .wb_beat_last  (wb_beat_last[2]),
        .wb_beat_data  (wb_beat_data[2]),
        .stat_event    (stat_event[2]),
        .bank_idle     (bank_idle[2]),
        .bank_ready    (bank_ready[2]),
        .cfg_reserved  (8'd0)
    );

    rxe_bank u_bank3 (
        .clk           (clk),
        .rst_n         (bank_rst_n[3]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (bank_scan_in[3]),
        .scan_out      (bank_scan_out[3]),
        .in_wake       (in_wake[3]),
        .in_valid      (in_valid[3]),
        .in_first      (in_first),
        .in_last       (in_last),
        .in_init       (in_init),
        .in_header     (in_header),
        .in_data       (in_data),
        .hdr_credit    (hdr_credit[3]),
        .beat_credit   (beat_credit[3]),
        .ack_valid     (bank_ack_valid[3]),
        .ack_record    (bank_ack_record[3]),
        .ack_credit    (ack_credit[3]),
        .wb_req_valid  (wb_req_valid[3]),
        .wb_req        (wb_req[3]),
        .wb_req_credit (wb_req_credit[3]),
        .wb_send       (wb_send[3]),
        .wb_beat_valid (wb_beat_valid[3]),
        .wb_beat_last  (wb_beat_last[3]),
        .wb_beat_data  (wb_beat_data[3]),
        .stat_event    (stat_event[3]),
        .bank_idle     (bank_idle[3]),
        .bank_ready    (bank_ready[3]),
        .cfg_reserved  (8'd0)
    );

    // Enables of the top's groups
    // Each group enable is folded into the load enable of every register that
    // it covers, so synthesis gates each register set at a leaf. A gate at the
    // root of a group sees its clock early by the whole gated subtree, and its
    // enable from across the die then misses setup after the clock tree.
    // Every busy term is a flop that its unit loads from its present state
    // and its incoming valids, so each enable is one OR of flops. A flag is up
    // in every cycle in which its unit's registers can change, and it may stay
    // up for an idle cycle after.
    // The payload group has one enable at each end of the die. The broadcast
    // registers load only while the steering flag is up, and the write data
    // path only while the send flag or its own flag is up, so neither end
    // waits for a flag from the other.
    // The ack merge has an enable of its own. Its flag stands at the north
    // edge, and as a term of the arbiter's enable it missed the gating checks
    // of the arbiter's gates in the south by 212 ps after the tree of run top-19.
    logic         receive_enable;
    logic         write_enable;
    logic         arbiter_enable;
    logic         ack_enable;
    logic         completion_enable;
    logic         steer_payload_busy;
    logic         send_busy;
    logic         write_data_busy;
    logic         arbiter_busy;
    logic         ack_busy;
    logic         completion_busy;
    logic         cq_request;
    logic         cq_pending;
    logic         requests_queued;
    logic         base_event;

    assign receive_enable = !west_rst_n || steer_payload_busy;
    assign write_enable = !east_rst_n || send_busy || write_data_busy;
    assign arbiter_enable = !east_rst_n || arbiter_busy || cq_pending;
    assign ack_enable = !east_rst_n || ack_busy;
    assign completion_enable = !east_rst_n || completion_busy || cq_pending || requests_queued || base_event || ring_in_reset;

    // Receive and steering
    logic         enabled;
    logic         init_request;
    logic [9:0]   init_flow;
    logic [23:0]  init_psn;
    logic         init_taken;
    logic         all_ready;
    logic         receive_idle;

    rxe_rx_steer u_rx_steer (
        .clk          (clk),
        .rst_n        (west_rst_n),
        .payload_enable (receive_enable),
        .enable       (enabled),
        .rx_tvalid    (rx_tvalid),
        .rx_tready    (rx_tready),
        .rx_tdata     (rx_tdata),
        .rx_tlast     (rx_tlast),
        .rx_tuser     (rx_tuser),
        .init_request (init_request),
        .init_flow    (init_flow),
        .init_psn     (init_psn),
        .init_taken   (init_taken),
        .bank_ready   (bank_ready),
        .hdr_credit   (hdr_credit),
        .beat_credit  (beat_credit),
        .in_wake      (in_wake),
        .in_valid     (in_valid),
        .in_first     (in_first),
        .in_last      (in_last),
        .in_init      (in_init),
        .in_header    (in_header),
        .in_data      (in_data),
        .all_ready    (all_ready),
        .payload_busy (steer_payload_busy),
        .receive_idle (receive_idle)
    );

    // Writeback arbiter
    logic [3:0]   beat_bank_valid;
    logic         w_pop;
    logic         w_pop_last;
    logic         w_address_ready;
    logic         tag_push;
    logic [6:0]   tag_data;
    logic         send_waiting;
    logic         inject_load;
    logic         inject;
    logic         marker_push;
    logic [63:0]  marker_record;
    logic [15:0]  marker_tag;
    logic         marker_waiting;
    logic         marker_ready;
    logic [57:0]  cq_address;
    logic         cq_grant;
    logic         cq_write_open;
    logic [15:0]  bursts_done;
    logic         b_error;

    rxe_wb_arbiter #(
        .W_BUFFER_DEPTH (W_BUFFER_DEPTH)
    ) u_wb_arbiter (
        .clk            (clk),
        .rst_n          (east_rst_n),
        .arbiter_enable (arbiter_enable),
        .wb_req_valid   (wb_req_valid),
        .wb_req         (wb_req),
        .wb_req_credit  (wb_req_credit),
        .wb_send        (wb_send),
        .in_valid       (in_valid),
        .in_first       (in_first),
        .in_last        (in_last),
        .beat_bank_valid (beat_bank_valid),
        .w_pop          (w_pop),
        .w_pop_last     (w_pop_last),
        .w_address_ready (w_address_ready),
        .tag_push       (tag_push),
        .tag_data       (tag_data),
        .send_waiting   (send_waiting),
        .inject_load    (inject_load),
        .inject         (inject),
        .marker_push    (marker_push),
        .marker_record  (marker_record),
        .marker_tag     (marker_tag),
        .marker_waiting (marker_waiting),
        .marker_ready   (marker_ready),
        .cq_request     (cq_request),
        .cq_address     (cq_address),
        .cq_grant       (cq_grant),
        .cq_write_open  (cq_write_open),
        .bursts_done    (bursts_done),
        .axi_awaddr     (axi_awaddr),
        .axi_awlen      (axi_awlen),
        .axi_awvalid    (axi_awvalid),
        .axi_awready    (axi_awready),
        .axi_bresp      (axi_bresp),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (axi_bready),
        .b_error        (b_error),
        .cq_pending     (cq_pending),
        .busy           (arbiter_busy),
        .send_busy      (send_busy),
        .requests_queued (requests_queued)
    );

    // Return bus and W channel
    logic [63:0]  write_record;
    logic [2:0]   write_lane;

    rxe_top_write_data #(
        .W_BUFFER_DEPTH (W_BUFFER_DEPTH)
    ) u_write_data (
        .clk           (clk),
        .rst_n         (east_rst_n),
        .payload_enable (write_enable),
        .wb_beat_valid (wb_beat_valid),
        .wb_beat_last  (wb_beat_last),
        .wb_beat_data  (wb_beat_data),
        .beat_bank_valid (beat_bank_valid),
        .tag_push      (tag_push),
        .tag_data      (tag_data),
        .send_waiting  (send_waiting),
        .inject_load   (inject_load),
        .inject        (inject),
        .inject_record (write_record),
        .inject_lane   (write_lane),
        .w_pop         (w_pop),
        .w_pop_last    (w_pop_last),
        .w_address_ready (w_address_ready),
        .axi_wdata     (axi_wdata),
        .axi_wstrb     (axi_wstrb),
        .axi_wlast     (axi_wlast),
        .axi_wvalid    (axi_wvalid),
        .axi_wready    (axi_wready),
        .busy          (write_data_busy)
    );

    // Completion queue
    logic [60:0]  cq_base;
    logic [4:0]   cq_size;
    logic [15:0]  cq_consumer;
    logic         writer_running;
    logic [15:0]  producer;
    logic [9:0]   record_count;

    rxe_cpl_queue u_cpl_queue (
        .clk            (clk),
        .rst_n          (east_rst_n),
        .completion_enable (completion_enable),
        .marker_push    (marker_push),
        .marker_record  (marker_record),
        .marker_tag     (marker_tag),
        .marker_waiting (marker_waiting),
        .marker_ready   (marker_ready),
        .bursts_done    (bursts_done),
        .cfg_base       (cq_base),
        .cfg_size       (cq_size),
        .cfg_consumer   (cq_consumer),
        .base_event     (base_event),
        .ring_reset     (ring_in_reset),
        .cq_write_open  (cq_write_open),
        .cq_request     (cq_request),
        .cq_pending     (cq_pending),
        .cq_grant       (cq_grant),
        .cq_address     (cq_address),
        .write_record   (write_record),
        .write_lane     (write_lane),
        .writer_running (writer_running),
        .producer       (producer),
        .record_count   (record_count),
        .busy           (completion_busy)
    );

    // Ack merge
    rxe_ack_merge u_ack_merge (
        .clk          (clk),
        .rst_n        (east_rst_n),
        .ack_enable   (ack_enable),
        .record_valid (bank_ack_valid),
        .record       (bank_ack_record),
        .ack_credit   (ack_credit),
        .ack_data     (ack_data),
        .ack_valid    (ack_valid),
        .ack_ready    (ack_ready),
        .busy         (ack_busy)
    );

    // Status and counters
    logic         idle;
    logic [31:0]  count_placed;
    logic [31:0]  count_duplicates;
    logic [31:0]  count_beyond;
    logic [31:0]  count_refused;
    logic [31:0]  count_nacks;
    logic [31:0]  count_completions;
    logic [31:0]  count_errors;
    logic [3:0][4:0] bank_events;

    // Completion queued (bit 5) is not counted, because the writer counts records written
    assign bank_events[0] = stat_event[0][4:0];
    assign bank_events[1] = stat_event[1][4:0];
    assign bank_events[2] = stat_event[2][4:0];
    assign bank_events[3] = stat_event[3][4:0];

    rxe_top_status u_status (
        .clk                (clk),
        .rst_n              (south_rst_n),
        .bank_idle          (bank_idle),
        .stat_event         (bank_events),
        .broadcast          (in_valid),
        .receive_idle       (receive_idle),
        .writeback_idle     (!arbiter_busy),
        .completion_idle    (record_count == 10'd0),
        .completion_written (inject_load),
        .b_error            (b_error),
        .idle               (idle),
        .count_placed       (count_placed),
        .count_duplicates   (count_duplicates),
        .count_beyond       (count_beyond),
        .count_refused      (count_refused),
        .count_nacks        (count_nacks),
        .count_completions  (count_completions),
        .count_errors       (count_errors)
    );

    // Configuration from the ring domain
    logic         config_changed;
    logic         ring_enable;
    logic [60:0]  ring_base;
    logic [4:0]   ring_size;
    logic [15:0]  ring_consumer;
    logic         ring_base_written;
    logic [9:0]   ring_init_flow;
    logic [23:0]  ring_init_psn;
    logic         ring_init_toggle;
    logic         ring_init_busy;
    logic         config_valid;
    logic         init_done;

    rxe_config_cdc u_config_cdc (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_reset_n),
        .core_in_reset    (core_in_reset),
        .config_changed   (config_changed),
        .ring_enable      (ring_enable),
        .ring_base        (ring_base),
        .ring_size        (ring_size),
        .ring_consumer    (ring_consumer),
        .ring_base_written (ring_base_written),
        .ring_init_flow   (ring_init_flow),
        .ring_init_psn    (ring_init_psn),
        .ring_init_toggle (ring_init_toggle),
        .ring_init_busy   (ring_init_busy),
        .clk              (clk),
        .rst_n            (south_rst_n),
        .ring_in_reset    (ring_in_reset),
        .init_taken       (init_taken),
        .config_valid     (config_valid),
        .enabled          (enabled),
        .cq_base          (cq_base),
        .cq_size          (cq_size),
        .cq_consumer      (cq_consumer),
        .base_event       (base_event),
        .init_request     (init_request),
        .init_flow        (init_flow),
        .init_psn         (init_psn),
        .init_done        (init_done)
    );

    // Status to the ring domain
    logic [STATUS_BITS-1:0] status_word;
    logic [STATUS_BITS-1:0] status_copy;
    logic                   status_valid;

    assign status_word = {init_done, config_valid,
                          count_errors, count_completions, count_nacks, count_refused,
                          count_beyond, count_duplicates, count_placed,
                          producer, enabled, writer_running, !all_ready, idle};

    rxe_status_cdc #(
        .WIDTH (STATUS_BITS)
    ) u_status_cdc (
        .clk           (clk),
        .rst_n         (south_rst_n),
        .ring_in_reset (ring_in_reset),
        .status        (status_word),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_reset_n),
        .core_in_reset (core_in_reset),
        .status_copy   (status_copy),
        .status_valid  (status_valid)
    );

    // Register ring node
    rxe_reg_ring #(
        .RING_NODE (RING_NODE)
    ) u_reg_ring (
        .ring_clk            (ring_clk),
        .rst_n               (ring_reset_n),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_out_valid),
        .ring_out_data       (ring_out_data),
        .core_in_reset       (core_in_reset),
        .status_valid        (status_valid),
        .status_idle         (status_copy[0]),
        .status_clearing     (status_copy[1]),
        .status_running      (status_copy[2]),
        .status_enabled      (status_copy[3]),
        .status_producer     (status_copy[19:4]),
        .count_placed        (status_copy[51:20]),
        .count_duplicates    (status_copy[83:52]),
        .count_beyond        (status_copy[115:84]),
        .count_refused       (status_copy[147:116]),
        .count_nacks         (status_copy[179:148]),
        .count_completions   (status_copy[211:180]),
        .count_errors        (status_copy[243:212]),
        .status_config_valid (status_copy[244]),
        .status_init_done    (status_copy[245]),
        .config_changed      (config_changed),
        .enable              (ring_enable),
        .cq_base             (ring_base),
        .cq_size             (ring_size),
        .cq_consumer         (ring_consumer),
        .base_written        (ring_base_written),
        .init_flow           (ring_init_flow),
        .init_psn            (ring_init_psn),
        .init_toggle         (ring_init_toggle),
        .init_busy           (ring_init_busy)
    );

    // Link the core chains through the banks
    // Chains 0 to 3 run east to west through the row and end at u_bank0, and
    // chains 4 to 7 run west to east and end at u_bank3, so that each chain
    // leaves the row at the end nearer the eighth of the top that the layout
    // stitches after it. The top's own flip-flops and the ring chain are
    // stitched into these paths after placement.
    for (genvar chain = 0; chain < 8; chain++) begin : g_scan_chain
        if (chain < 4) begin : g_west
            assign bank_scan_in[3][chain] = scan_in[chain];
            assign bank_scan_in[2][chain] = bank_scan_out[3][chain];
            assign bank_scan_in[1][chain] = bank_scan_out[2][chain];
            assign bank_scan_in[0][chain] = bank_scan_out[1][chain];
            assign scan_out[chain] = bank_scan_out[0][chain];
        end else begin : g_east
            assign bank_scan_in[0][chain] = scan_in[chain];
            assign bank_scan_in[1][chain] = bank_scan_out[0][chain];
            assign bank_scan_in[2][chain] = bank_scan_out[1][chain];
            assign bank_scan_in[3][chain] = bank_scan_out[2][chain];
            assign scan_out[chain] = bank_scan_out[3][chain];
        end
    end

    assign scan_out[8] = 1'b0;

endmodule
