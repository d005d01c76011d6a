// Header and beat credit return

module rxe_bank_credits (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       ready,
    input  logic       descriptor_done,
    input  logic       ack_push,
    input  logic       ack_pop,
    input  logic [7:0] beat_return,
    output logic       hdr_credit,
    output logic [6:0] beat_credit,
    output logic       idle
);

    localparam int HEADER_CREDITS = 16;
    localparam int BEAT_CREDITS = 128;
    localparam int BEATS_PER_CYCLE = 64;

    // A packet holds its header credit through its descriptor and then its ack record. A record
    // that arrives before its descriptor leaves is counted twice, so the balance can go below zero
    // and a credit only comes back late.
    logic [6:0] header_balance_q;
    logic [7:0] beat_pending_q;
    logic       header_release;
    logic [6:0] beat_release;

    // Release once the files are clear
    assign header_release = ready && !header_balance_q[6] && (header_balance_q != 7'd0);

    always_comb begin
        if (!ready) begin
            beat_release = 7'd0;
        end else if (beat_pending_q > 8'(BEATS_PER_CYCLE)) begin
            beat_release = 7'(BEATS_PER_CYCLE);
        end else begin
            beat_release = beat_pending_q[6:0];
        end
    end

    // Track the balances
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            header_balance_q <= 7'(HEADER_CREDITS);
            beat_pending_q <= 8'(BEAT_CREDITS);
        end else begin
            header_balance_q <= header_balance_q + {6'd0, descriptor_done} + {6'd0, ack_pop} - {6'd0, ack_push} - {6'd0, header_release};
            beat_pending_q <= beat_pending_q + beat_return - {1'b0, beat_release};
        end
    end

    // Register the returns at the pins
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hdr_credit <= 1'b0;
            beat_credit <= 7'd0;
        end else begin
            hdr_credit <= header_release;
            beat_credit <= beat_release;
        end
    end

    assign idle = (header_balance_q == 7'd0) && (beat_pending_q == 8'd0) && !hdr_credit && (beat_credit == 7'd0);

endmodule
