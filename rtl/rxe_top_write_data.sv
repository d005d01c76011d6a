// Write data path

module rxe_top_write_data #(
    parameter int W_BUFFER_DEPTH = 16
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                payload_enable,

    input  logic [3:0]          wb_beat_valid,
    input  logic [3:0]          wb_beat_last,
    input  logic [3:0][511:0]   wb_beat_data,

    output logic [3:0]          beat_bank_valid,
    input  logic                tag_push,
    input  logic [6:0]          tag_data,
    input  logic                send_waiting,
    input  logic                inject_load,
    input  logic                inject,
    input  logic [63:0]         inject_record,
    input  logic [2:0]          inject_lane,
    output logic                w_pop,
    output logic                w_pop_last,
    input  logic                w_address_ready,

    output logic [511:0]        axi_wdata,
    output logic [63:0]         axi_wstrb,
    output logic                axi_wlast,
    output logic                axi_wvalid,
    input  logic                axi_wready,

    output logic                busy
);

    // Strobe codes kept in the buffer instead of 64 strobe bits
    localparam logic [1:0] STROBE_FULL = 2'd0;
    localparam logic [1:0] STROBE_LENGTH = 2'd1;
    localparam logic [1:0] STROBE_LANE = 2'd2;

    function automatic logic [63:0] strobe_of(input logic [7:0] code);
        case (code[7:6])
            STROBE_LENGTH: strobe_of = ~(64'hffff_ffff_ffff_ffff << code[5:0]);
            STROBE_LANE:   strobe_of = 64'hff << {code[2:0], 3'b000};
            default:       strobe_of = '1;
        endcase
    endfunction

    // Capture the return bus
    // At most one bank drives the bus in a cycle and the others hold zero. The four are ORed in front of one register.
    logic [3:0]   bank_valid_q;
    logic [3:0]   bank_last_q;
    logic [511:0] bus_data_q;

    always_ff @(posedge clk) begin
        if (payload_enable) begin
            if (!rst_n) begin
                bank_valid_q <= '0;
                bank_last_q <= '0;
            end else begin
                bank_valid_q <= wb_beat_valid;
                bank_last_q <= wb_beat_last;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (payload_enable) begin
            bus_data_q <= wb_beat_data[0] | wb_beat_data[1] | wb_beat_data[2] | wb_beat_data[3];
        end
    end

    logic         beat_valid;
    logic         beat_last;

    assign beat_valid = |bank_valid_q;
    assign beat_last = |(bank_valid_q & bank_last_q);
    assign beat_bank_valid = bank_valid_q;

    // Hold granted completion records until their bus slot
    // A record is loaded the cycle after its grant and leaves RETURN_CYCLES after
    // it, and grants come at most every other cycle, so four entries suffice.
    logic         record_empty;
    logic         record_full;
    logic [66:0]  record_head;

    rxe_fifo #(
        .WIDTH (67),
        .DEPTH (4)
    ) u_record_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (inject_load && payload_enable),
        .push_data ({inject_lane, inject_record}),
        .pop       (inject && payload_enable),
        .pop_data  (record_head),
        .empty     (record_empty),
        .full      (record_full),
        .count     ()
    );

    // Beat tags in send order
    logic         tag_empty;
    logic         tag_full;
    logic [6:0]   tag_head;
    logic [$clog2(W_BUFFER_DEPTH+1)-1:0] tag_count;

    rxe_fifo #(
        .WIDTH (7),
        .DEPTH (W_BUFFER_DEPTH)
    ) u_tag_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (tag_push && payload_enable),
        .push_data (tag_data),
        .pop       (beat_valid && payload_enable),
        .pop_data  (tag_head),
        .empty     (tag_empty),
        .full      (tag_full),
        .count     (tag_count)
    );

    // East register
    logic         east_valid_q;
    logic [511:0] east_data_q;
    logic         east_wlast_q;
    logic [7:0]   east_code_q;

    always_ff @(posedge clk) begin
        if (payload_enable) begin
            if (!rst_n) begin
                east_valid_q <= 1'b0;
            end else begin
                east_valid_q <= beat_valid || inject;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (payload_enable) begin
            if (beat_valid) begin
                east_data_q <= bus_data_q;
                east_wlast_q <= tag_head[6];
                east_code_q <= (beat_last && tag_head[5:0] != 6'd0) ? {STROBE_LENGTH, tag_head[5:0]} : {STROBE_FULL, 6'd0};
            end else if (inject) begin
                east_data_q <= {8{record_head[63:0]}};
                east_wlast_q <= 1'b1;
                east_code_q <= {STROBE_LANE, 3'd0, record_head[66:64]};
            end
        end
    end

    // W buffer
    logic         buffer_empty;
    logic         buffer_full;
    logic [520:0] buffer_head;
    logic [$clog2(W_BUFFER_DEPTH+1)-1:0] buffer_count;
    logic         w_free;
    logic         w_occupied;

    // Pop only into a free slot of the port's register pair
    // The pop, and the counters that follow it, then wait on registered state alone, because axi_wready arrives too late for them.
    assign w_pop = w_free && !buffer_empty && w_address_ready;
    assign w_pop_last = w_pop && buffer_head[512];

    rxe_fifo #(
        .WIDTH (521),
        .DEPTH (W_BUFFER_DEPTH)
    ) u_w_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (east_valid_q && payload_enable),
        .push_data ({east_code_q, east_wlast_q, east_data_q}),
        .pop       (w_pop && payload_enable),
        .pop_data  (buffer_head),
        .empty     (buffer_empty),
        .full      (buffer_full),
        .count     (buffer_count)
    );

    // Drive the W port from a register pair
    // axi_wready reaches only the pair's valid flags and its 18 pointer copies,
    // each of which selects 32 bits of the port, and no data flip-flop. The
    // strobe is decoded before the pair and the last flag is cleared by the
    // reset.
    logic [576:0] w_out;

    rxe_port_pair #(
        .WIDTH      (577),
        .COPIES     (18),
        .KNOWN_BITS (1)
    ) u_w_port (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (payload_enable),
        .load      (w_pop),
        .load_data ({buffer_head[512], strobe_of(buffer_head[520:513]), buffer_head[511:0]}),
        .free      (w_free),
        .occupied  (w_occupied),
        .out_valid (axi_wvalid),
        .out_data  (w_out),
        .out_ready (axi_wready)
    );

    // Register the busy flag from the present state
    // The flag covers every state that the next edge can produce, so it may stay up
    // one idle cycle longer. No handshake, pop or count sum reaches it, to keep
    // axi_wready and the buffer pointers off this flip-flop.
    logic         busy_next;
    logic         busy_q;

    assign busy_next = (wb_beat_valid != 4'd0) || beat_valid || inject || send_waiting || east_valid_q
                       || !buffer_empty || w_occupied || !tag_empty || !record_empty || inject_load;

    always_ff @(posedge clk) begin
        if (payload_enable) begin
            if (!rst_n) begin
                busy_q <= 1'b0;
            end else begin
                busy_q <= busy_next;
            end
        end
    end

    // Check only after the first reset, because a random start state breaks every invariant
    logic         checking_q;

    initial checking_q = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checking_q <= 1'b1;
        end
    end

    // Check the record slots
    always_ff @(posedge clk) begin
        if (rst_n && checking_q && payload_enable) begin
            assert (!(inject_load && record_full && !inject)) else $error("completion record queue overflow");
            assert (!(inject && record_empty)) else $error("completion record slot with no record");
            assert (!(inject && beat_valid)) else $error("completion record slot taken by a beat");
        end
    end

    assign axi_wdata = w_out[511:0];
    assign axi_wstrb = w_out[575:512];
    assign axi_wlast = w_out[576];
    assign busy = busy_q;

endmodule
