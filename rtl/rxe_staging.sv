// Payload staging buffer

module rxe_staging (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         write_valid,
    input  logic [511:0] write_data,
    input  logic         read_enable,
    input  logic         read_first,
    input  logic [7:0]   read_start,
    input  logic         read_last,
    input  logic         release_enable,
    input  logic [7:0]   release_slot,
    input  logic         read_data_take,
    output logic         read_allowed,
    output logic         release_allowed,
    output logic [7:0]   returned_beats,
    output logic         read_data_valid,
    output logic         read_data_last,
    output logic [511:0] read_data,
    output logic         idle
);

    // Slot s lives in half s[0] at address s[6:1]. Each edge one half may write and the other
    // may read, and the roles swap every cycle with phase_q, so the two never meet on a RAM.
    logic         phase_q;
    logic         arrival_half_q;
    logic [1:0]   held_q;
    logic [7:0]   written_slot_q;
    logic [7:0]   read_slot_q;
    logic [511:0] write_buffer_q [0:1];
    logic [1:0]   ram_enable_q;
    logic [1:0]   ram_write_q;
    logic [5:0]   ram_address_q [0:1];
    logic [511:0] ram_data [0:1];
    logic         read_issued_q;
    logic         read_issued_half_q;
    logic         read_issued_last_q;
    logic         fresh_valid_q;
    logic         fresh_half_q;
    logic         fresh_last_q;
    logic         waiting_valid_q;
    logic         waiting_half_q;
    logic         waiting_last_q;
    logic [7:0]   read_slot;
    logic [7:0]   first_return;
    logic [7:0]   release_return;
    logic [1:0]   arrive;
    logic [1:0]   write_now;
    logic [1:0]   read_now;

    // Find the slot of the next read
    // The first beat of a packet starts at its own slot, past the beats of any dropped packets before it.
    assign read_slot = read_first ? read_start : read_slot_q;

    // Decide each half's operation for the next edge
    always_comb begin
        for (int half = 0; half < 2; half++) begin
            arrive[half] = write_valid && (arrival_half_q == half[0]);
            write_now[half] = (arrive[half] || held_q[half]) && (phase_q == half[0]);
            read_now[half] = read_enable && (read_slot[0] == half[0]);
        end
    end

    // Beats are written in slot order, so the oldest unwritten beat is always written_slot_q.
    // A read never waits for a slot more than 128 ahead, so inequality means staged.
    assign read_allowed = (written_slot_q != read_slot) && (read_slot[0] != phase_q);

    // Free the slots of dropped packets that no read follows once they are all written
    assign release_allowed = (release_slot != read_slot_q) && !(8'(written_slot_q - release_slot) > 8'd127);
    assign release_return = release_slot - read_slot_q;

    // Count the slots that each read or release frees
    assign first_return = read_start - read_slot_q + 8'd1;

    always_comb begin
        if (read_enable) begin
            returned_beats = read_first ? first_return : 8'd1;
        end else if (release_enable) begin
            returned_beats = release_return;
        end else begin
            returned_beats = 8'd0;
        end
    end

    // Load the write buffers
    // A beat waits at most one edge, and the next beat of its half comes two edges later at the earliest.
    always_ff @(posedge clk) begin
        for (int half = 0; half < 2; half++) begin
            if (arrive[half]) begin
                write_buffer_q[half] <= write_data;
            end
        end
    end

    // Register the RAM controls
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_enable_q <= 2'b00;
            ram_write_q <= 2'b00;
        end else begin
            ram_enable_q <= write_now | read_now;
            ram_write_q <= write_now;
        end
    end

    // Register the RAM addresses
    always_ff @(posedge clk) begin
        for (int half = 0; half < 2; half++) begin
            ram_address_q[half] <= write_now[half] ? written_slot_q[6:1] : read_slot[6:1];
        end
    end

    // Advance phase and pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase_q <= 1'b0;
            arrival_half_q <= 1'b0;
            held_q <= 2'b00;
            written_slot_q <= 8'd0;
            read_slot_q <= 8'd0;
        end else begin
            phase_q <= !phase_q;
            arrival_half_q <= arrival_half_q ^ write_valid;
            held_q <= (arrive | held_q) & ~write_now;
            written_slot_q <= written_slot_q + {7'd0, |write_now};
            if (read_enable) begin
                read_slot_q <= read_slot + 8'd1;
            end else if (release_enable) begin
                read_slot_q <= release_slot;
            end
        end
    end

    // Track reads through the RAM
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_issued_q <= 1'b0;
            fresh_valid_q <= 1'b0;
        end else begin
            read_issued_q <= read_enable;
            fresh_valid_q <= read_issued_q;
        end
    end

    always_ff @(posedge clk) begin
        read_issued_half_q <= read_slot[0];
        read_issued_last_q <= read_last;
        fresh_half_q <= read_issued_half_q;
        fresh_last_q <= read_issued_last_q;
    end

    // Hold an untaken beat for one cycle
    // The RAM keeps its output until its half is read again, which is two cycles
    // after a read at the earliest, so a beat that waits one cycle is still there.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting_valid_q <= 1'b0;
        end else begin
            waiting_valid_q <= fresh_valid_q && (waiting_valid_q || !read_data_take);
        end
    end

    always_ff @(posedge clk) begin
        if (fresh_valid_q) begin
            waiting_half_q <= fresh_half_q;
            waiting_last_q <= fresh_last_q;
        end
    end

    // Even half
    rxe_ram_64x256 u_ram_even_low (
        .clk          (clk),
        .enable       (ram_enable_q[0]),
        .write_enable (ram_write_q[0]),
        .address      (ram_address_q[0]),
        .write_data   (write_buffer_q[0][255:0]),
        .read_data    (ram_data[0][255:0])
    );

    rxe_ram_64x256 u_ram_even_high (
        .clk          (clk),
        .enable       (ram_enable_q[0]),
        .write_enable (ram_write_q[0]),
        .address      (ram_address_q[0]),
        .write_data   (write_buffer_q[0][511:256]),
        .read_data    (ram_data[0][511:256])
    );

    // Odd half
    rxe_ram_64x256 u_ram_odd_low (
        .clk          (clk),
        .enable       (ram_enable_q[1]),
        .write_enable (ram_write_q[1]),
        .address      (ram_address_q[1]),
        .write_data   (write_buffer_q[1][255:0]),
        .read_data    (ram_data[1][255:0])
    );

    rxe_ram_64x256 u_ram_odd_high (
        .clk          (clk),
        .enable       (ram_enable_q[1]),
        .write_enable (ram_write_q[1]),
        .address      (ram_address_q[1]),
        .write_data   (write_buffer_q[1][511:256]),
        .read_data    (ram_data[1][511:256])
    );

    // Offer the oldest beat read
    logic         offer_half;

    assign read_data_valid = waiting_valid_q || fresh_valid_q;
    assign offer_half = waiting_valid_q ? waiting_half_q : fresh_half_q;
    assign read_data_last = waiting_valid_q ? waiting_last_q : fresh_last_q;
    assign read_data = offer_half ? ram_data[1] : ram_data[0];

    assign idle = (held_q == 2'b00) && (written_slot_q == read_slot_q) && (ram_enable_q == 2'b00) && !read_issued_q
                  && !fresh_valid_q && !waiting_valid_q;

    // Check only after the first reset, because a random start state breaks every invariant
    logic         checking_q;

    initial checking_q = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checking_q <= 1'b1;
        end
    end

    // Keep every read within the written slots and every waiting beat for one cycle only
    always_ff @(posedge clk) begin
        if (rst_n && checking_q) begin
            assert (!read_enable || (8'(written_slot_q - read_slot) <= 8'd128))
                else $error("staging read ahead of the written slots");
            assert (!waiting_valid_q || read_data_take)
                else $error("staging beat waited more than one cycle");
        end
    end

endmodule
