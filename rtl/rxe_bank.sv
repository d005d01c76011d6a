// Flow bank

module rxe_bank #(
    parameter int TRACKER_ENTRIES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,
    input  logic         in_wake,
    input  logic         in_valid,
    input  logic         in_first,
    input  logic         in_last,
    input  logic         in_init,
    input  logic [127:0] in_header,
    input  logic [511:0] in_data,
    output logic         hdr_credit,
    output logic [6:0]   beat_credit,
    output logic         ack_valid,
    output logic [63:0]  ack_record,
    input  logic         ack_credit,
    output logic         wb_req_valid,
    output logic [71:0]  wb_req,
    input  logic         wb_req_credit,
    input  logic         wb_send,
    output logic         wb_beat_valid,
    output logic         wb_beat_last,
    output logic [511:0] wb_beat_data,
    output logic [5:0]   stat_event,
    output logic         bank_idle,
    output logic         bank_ready,
    input  logic [7:0]   cfg_reserved
);

    logic         gated_clk;
    logic         bank_rst_n;
    logic         wake_q;
    logic         valid_q;
    logic         send_q;
    logic         ack_credit_q;
    logic         req_credit_q;

    logic         first_q;
    logic         init_q;
    logic [127:0] header_q;
    logic [511:0] data_q;
    logic [7:0]   cfg_q;
    logic         hdr_valid;
    logic         write_valid;

    logic         desc_valid;
    logic         desc_place;
    logic         desc_init;
    logic [57:0]  desc_address;
    logic [12:0]  desc_length;
    logic         lookup_ack_valid;
    logic [63:0]  lookup_ack_record;
    logic         cpl_valid;
    logic [63:0]  cpl_record;
    logic         cpl_ready;
    logic [5:0]   lookup_event;
    logic         lookup_idle;
    logic         lookup_ready;

    logic         read_allowed;
    logic         release_allowed;
    logic         read_enable;
    logic         read_first;
    logic [7:0]   read_start;
    logic         read_last;
    logic         release_enable;
    logic [7:0]   release_slot;
    logic         read_data_take;
    logic         read_data_valid;
    logic         read_data_last;
    logic [511:0] read_data;
    logic         staging_idle;

    logic         descriptor_done;
    logic [7:0]   beat_return;
    logic         writeback_idle;
    logic         ack_sent;
    logic         ack_idle;
    logic         credits_idle;
    logic         busy;

    // Always-on set and root gate
    rxe_bank_input u_input (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .in_wake       (in_wake),
        .in_valid      (in_valid),
        .wb_send       (wb_send),
        .ack_credit    (ack_credit),
        .wb_req_credit (wb_req_credit),
        .bank_idle     (bank_idle),
        .wake_q        (wake_q),
        .valid_q       (valid_q),
        .send_q        (send_q),
        .ack_credit_q  (ack_credit_q),
        .req_credit_q  (req_credit_q),
        .bank_rst_n    (bank_rst_n),
        .gated_clk     (gated_clk)
    );

    // IN stage
    // The wake covers every beat of a packet, so it serves as the load enable and keeps the
    // broadcast traffic of other banks out of these registers.
    always_ff @(posedge gated_clk) begin
        if (wake_q) begin
            first_q <= in_first;
            init_q <= in_init;
            header_q <= in_header;
            data_q <= in_data;
        end
    end

    assign hdr_valid = valid_q && first_q;
    assign write_valid = valid_q && !init_q;

    // Configuration
    always_ff @(posedge gated_clk) begin
        cfg_q <= cfg_reserved;
    end

    // Lookup pipeline
    rxe_lookup #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_lookup (
        .clk          (gated_clk),
        .rst_n        (bank_rst_n),
        .hdr_valid    (hdr_valid),
        .hdr_init     (init_q),
        .hdr          (header_q),
        .desc_valid   (desc_valid),
        .desc_place   (desc_place),
        .desc_init    (desc_init),
        .desc_address (desc_address),
        .desc_length  (desc_length),
        .ack_valid    (lookup_ack_valid),
        .ack_record   (lookup_ack_record),
        .cpl_valid    (cpl_valid),
        .cpl_record   (cpl_record),
        .cpl_ready    (cpl_ready),
        .stat_event   (lookup_event),
        .lookup_idle  (lookup_idle),
        .lookup_ready (lookup_ready),
        .cfg_reserved (cfg_q)
    );

    // Payload staging
    rxe_staging u_staging (
        .clk             (gated_clk),
        .rst_n           (bank_rst_n),
        .write_valid     (write_valid),
        .write_data      (data_q),
        .read_enable     (read_enable),
        .read_first      (read_first),
        .read_start      (read_start),
        .read_last       (read_last),
        .release_enable  (release_enable),
        .release_slot    (release_slot),
        .read_data_take  (read_data_take),
        .read_allowed    (read_allowed),
        .release_allowed (release_allowed),
        .returned_beats  (beat_return),
        .read_data_valid (read_data_valid),
        .read_data_last  (read_data_last),
        .read_data       (read_data),
        .idle            (staging_idle)
    );

    // Writeback queue and reader
    rxe_writeback u_writeback (
        .clk             (gated_clk),
        .rst_n           (bank_rst_n),
        .desc_valid      (desc_valid),
        .desc_place      (desc_place),
        .desc_init       (desc_init),
        .desc_address    (desc_address),
        .desc_length     (desc_length),
        .cpl_valid       (cpl_valid),
        .cpl_record      (cpl_record),
        .cpl_ready       (cpl_ready),
        .req_credit      (req_credit_q),
        .wb_req_valid    (wb_req_valid),
        .wb_req          (wb_req),
        .send            (send_q),
        .wb_beat_valid   (wb_beat_valid),
        .wb_beat_last    (wb_beat_last),
        .wb_beat_data    (wb_beat_data),
        .read_allowed    (read_allowed),
        .release_allowed (release_allowed),
        .read_enable     (read_enable),
        .read_first      (read_first),
        .read_start      (read_start),
        .read_last       (read_last),
        .release_enable  (release_enable),
        .release_slot    (release_slot),
        .read_data_valid (read_data_valid),
        .read_data_last  (read_data_last),
        .read_data       (read_data),
        .read_data_take  (read_data_take),
        .descriptor_done (descriptor_done),
        .idle            (writeback_idle)
    );

    // Ack queue
    rxe_ack_queue u_ack_queue (
        .clk          (gated_clk),
        .rst_n        (bank_rst_n),
        .record_valid (lookup_ack_valid),
        .record       (lookup_ack_record),
        .credit       (ack_credit_q),
        .ack_valid    (ack_valid),
        .ack_record   (ack_record),
        .record_sent  (ack_sent),
        .idle         (ack_idle)
    );

    // Credit return
    rxe_bank_credits u_credits (
        .clk             (gated_clk),
        .rst_n           (bank_rst_n),
        .ready           (bank_ready),
        .descriptor_done (descriptor_done),
        .ack_push        (lookup_ack_valid),
        .ack_pop         (ack_sent),
        .beat_return     (beat_return),
        .hdr_credit      (hdr_credit),
        .beat_credit     (beat_credit),
        .idle            (credits_idle)
    );

    // Status
    assign busy = valid_q || !lookup_idle || !staging_idle || !writeback_idle || !ack_idle || !credits_idle || !bank_ready || (lookup_event != 6'd0) || (stat_event != 6'd0);

    always_ff @(posedge gated_clk) begin
        if (!bank_rst_n) begin
            stat_event <= 6'd0;
            bank_ready <= 1'b0;
            bank_idle <= 1'b0;
        end else begin
            stat_event <= lookup_event;
            bank_ready <= lookup_ready;
            bank_idle <= !busy;
        end
    end

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

endmodule
