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
    logic         stage_ready;
    logic         port_occupied;
    logic [255:0] packed_beat;
    logic [3:0]   ack_credit_q;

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

    // Drive the ack port from a register pair
    // The queues pop only into a free slot of the pair, because ack_ready
    // arrives too late for their pointers and counts. ack_ready reaches only
    // the pair's valid flags and its eight pointer copies, each of which
    // selects 32 bits of the port.
    rxe_port_pair #(
        .WIDTH  (256),
        .COPIES (8)
    ) u_ack_port (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (ack_enable),
        .load      (packed_valid),
        .load_data (packed_beat),
        .free      (stage_ready),
        .occupied  (port_occupied),
        .out_valid (ack_valid),
        .out_data  (ack_data),
        .out_ready (ack_ready)
    );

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
            busy_q <= (record_valid != 4'd0) || (queue_empty != 4'hf) || port_occupied;
        end
    end

    assign ack_credit = ack_credit_q;
    assign busy = busy_q;

endmodule
