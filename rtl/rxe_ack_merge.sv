// Ack merge

module rxe_ack_merge (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                ack_enable,

    input  logic [3:0]          record_valid,
    input  logic [3:0][63:0]    record,
    output logic [3:0]          ack_credit,

    output logic [255:0]        ack_data,
    output logic                ack_valid,
    input  logic                ack_ready,

    output logic                busy
);

    localparam int QUEUE_DEPTH = 4;

    // Queue for each bank, written straight from the bank pins on the free clock
    logic [3:0]   queue_empty;
    logic [63:0]  queue_head [0:3];
    logic [3:0]   pop;
    logic         take;
    logic         stage_ready;
    logic         spare_valid_q;
    logic [255:0] spare_q;
    logic [255:0] packed_beat;
    logic         ack_valid_q;
    logic [255:0] ack_data_q;
    logic [3:0]   ack_credit_q;

    assign take = !ack_valid_q || ack_ready;
    assign stage_ready = !spare_valid_q;

    for (genvar bank = 0; bank < 4; bank++) begin : g_queue
        logic                             queue_full;
        logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;

        rxe_fifo #(
            .WIDTH (64),
            .DEPTH (QUEUE_DEPTH)
        ) u_queue (
            .clk       (clk),
            .rst_n     (rst_n),
            .push      (record_valid[bank]),
            .push_data (record[bank]),
            .pop       (pop[bank]),
            .pop_data  (queue_head[bank]),
            .empty     (queue_empty[bank]),
            .full      (queue_full),
            .count     (queue_count)
        );

        assign pop[bank] = stage_ready && !queue_empty[bank];
    end

    // Pack one beat from the queue heads
    logic         packed_valid;

    assign packed_valid = stage_ready && (queue_empty != 4'hf);

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            packed_beat[64*bank +: 64] = queue_empty[bank] ? 64'd0 : queue_head[bank];
        end
    end

    // Hold a packed beat while the port stalls
    // The queues pop only into a free spare register, because ack_ready arrives too late for their pointers and counts.
    always_ff @(posedge clk) begin
        if (ack_enable) begin
            if (!rst_n) begin
                spare_valid_q <= 1'b0;
            end else if (take) begin
                spare_valid_q <= 1'b0;
            end else if (packed_valid) begin
                spare_valid_q <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (ack_enable) begin
            if (packed_valid) begin
                spare_q <= packed_beat;
            end
        end
    end

    // Drive the ack port
    // ack_ready reaches these flip-flops through the take and one select per
    // bit, because its input budget leaves no room for the beat select behind
    // it. The taken values are kept nets, so that ABC cannot fold the take back
    // into that logic, and the select is an AND-OR, so that synthesis does not
    // turn it into a clock gate enable.
    logic         ack_next_valid;
    logic [255:0] ack_next_data;

    (* keep *) logic         ack_valid_taken;
    (* keep *) logic [255:0] ack_data_taken;

    assign ack_next_valid = spare_valid_q || packed_valid;
    assign ack_next_data = spare_valid_q ? spare_q : packed_beat;

    // Form the taken values
    assign ack_valid_taken = rst_n && ack_next_valid;
    assign ack_data_taken = ({256{ack_next_valid}} & ack_next_data) | ({256{!ack_next_valid}} & ack_data_q);

    // Take or hold
    always_ff @(posedge clk) begin
        if (ack_enable) begin
            ack_valid_q <= (take && ack_valid_taken) || (!take && rst_n && ack_valid_q);
            ack_data_q <= ({256{take}} & ack_data_taken) | ({256{!take}} & ack_data_q);
        end
    end

    // Return a credit for each record taken
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_credit_q <= '0;
        end else begin
            ack_credit_q <= pop;
        end
    end

    // Register the busy flag from the present state
    // The flag may stay up one idle cycle longer, which keeps ack_ready off it.
    logic         busy_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
        end else begin
            busy_q <= (record_valid != 4'd0) || (queue_empty != 4'hf) || spare_valid_q || ack_valid_q;
        end
    end

    assign ack_data = ack_data_q;
    assign ack_valid = ack_valid_q;
    assign ack_credit = ack_credit_q;
    assign busy = busy_q;

endmodule
