// Discard decision probe

module rxe_tb_drop_probe #(
    parameter int BANK = 0
) (
    input  logic       clk,
    input  longint     cycle,
    input  bit         started,
    input  logic       rst_n,
    input  logic       valid,
    input  logic       init,
    input  logic       place,
    input  logic       duplicate,
    input  logic       beyond,
    input  logic       refused,
    input  logic [9:0] flow,
    input  logic [23:0] psn
);

    import rxe_tb_pkg::*;

    // Forget the packets that a bank reset cut, and judge decisions from the first reset on
    always @(posedge clk) begin
        if (started && rst_n !== 1'b1) begin
            board.decide_queue[BANK].delete();
        end else if (started && valid === 1'b1 && init !== 1'b1) begin
            board.on_decide(BANK, cycle, place, duplicate, beyond, refused, flow, psn);
        end
    end

endmodule
