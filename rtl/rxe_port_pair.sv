// Output register pair of a ready/valid port

// The port shows one of two slots. A value is loaded into a free slot, and the
// port's ready only clears the slot it takes and moves the output pointer, so
// it reaches the valid flags and the pointer's copies and no data flip-flop.
// Each copy of the pointer selects one slice of the data.
//
// The slot to load is the shown one while that is empty, and the other one
// otherwise, so a value loaded into an idle port shows in the next cycle. The
// pointer moves on a take only when the other slot holds a value or takes one
// in that cycle, so an idle port keeps showing the last value taken. The port
// therefore gives in every cycle the outputs of one output register with a
// spare register behind it, where the spare takes a value only while the
// output register holds one that is not taken, except that after a reset an
// idle port shows the first slot's data.
module rxe_port_pair #(
    parameter int WIDTH = 8,
    // Pointer copies; bit i of the data follows copy i * COPIES / WIDTH
    parameter int COPIES = 1,
    // The top KNOWN_BITS bits of both slots are cleared by the reset
    parameter int KNOWN_BITS = 0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             enable,
    input  logic             load,
    input  logic [WIDTH-1:0] load_data,
    output logic             free,
    output logic             occupied,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready
);

    localparam int FREE_BITS = WIDTH - KNOWN_BITS;

    logic [WIDTH-1:0]  slot [0:1];
    logic [1:0]        slot_valid;
    logic [COPIES-1:0] pointer;
    logic              shown;
    logic              target;
    logic              taken;
    logic              advance;

    assign shown = pointer[0];
    assign target = shown ^ slot_valid[shown];
    assign free = !(&slot_valid);
    assign occupied = |slot_valid;
    assign out_valid = slot_valid[shown];
    assign taken = out_valid && out_ready;
    assign advance = taken && (slot_valid[!shown] || load);

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_select
        localparam int COPY = bit_index * COPIES / WIDTH;
        assign out_data[bit_index] = pointer[COPY] ? slot[1][bit_index] : slot[0][bit_index];
    end

    // Load the free slot
    // The known bits are kept apart, so that only they take the reset.
    for (genvar index = 0; index < 2; index++) begin : g_slot
        logic [FREE_BITS-1:0] free_bits;

        always_ff @(posedge clk) begin
            if (enable) begin
                if (load && target == 1'(index)) begin
                    free_bits <= load_data[FREE_BITS-1:0];
                end
            end
        end

        if (KNOWN_BITS > 0) begin : g_known
            logic [KNOWN_BITS-1:0] known_bits;

            always_ff @(posedge clk) begin
                if (enable) begin
                    if (!rst_n) begin
                        known_bits <= '0;
                    end else if (load && target == 1'(index)) begin
                        known_bits <= load_data[WIDTH-1:FREE_BITS];
                    end
                end
            end

            assign slot[index] = {known_bits, free_bits};
        end else begin : g_unknown
            assign slot[index] = free_bits;
        end
    end

    // Mark, take and show
    // Each pointer copy toggles by itself, so synthesis keeps them apart. The
    // reset clears every copy, so that the valid output is known after it.
    // The data shown while the port is idle after a reset is then the first
    // slot's, where one output register would hold the last value taken.
    // The copies' next value is a kept net that takes the ready only at an
    // XOR in front of each D pin, so that synthesis does not turn the ready
    // into a clock gate enable.
    (* keep *) logic [COPIES-1:0] pointer_next;

    assign pointer_next = {COPIES{rst_n}} & (pointer ^ {COPIES{advance}});

    always_ff @(posedge clk) begin
        if (enable) begin
            pointer <= pointer_next;
            if (!rst_n) begin
                slot_valid <= '0;
            end else begin
                if (load) begin
                    slot_valid[target] <= 1'b1;
                end
                if (taken) begin
                    slot_valid[shown] <= 1'b0;
                end
            end
        end
    end

    // Check only after the first reset, because a random start state breaks every invariant
    logic checking_q;

    initial checking_q = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checking_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && checking_q && enable) begin
            assert (!(load && !free)) else $error("port pair loaded while both slots hold a value");
            assert (pointer == {COPIES{shown}}) else $error("port pair pointer copies differ");
        end
    end

endmodule
