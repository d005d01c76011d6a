// Receive stream source

module rxe_tb_rx_source (
    input  logic         clk,
    input  logic         rst_n,
    input  longint       cycle,
    output logic         rx_tvalid,
    input  logic         rx_tready,
    output logic [511:0] rx_tdata,
    output logic [63:0]  rx_tkeep,
    output logic         rx_tlast,
    output logic [127:0] rx_tuser
);

    import rxe_tb_pkg::*;

    bit      active;
    int      index;
    int      beat;
    int      beats;
    int      idle_left;
    packet_t packet;

    initial begin
        active = 0;
        index = -1;
        beat = 0;
        beats = 0;
        idle_left = 0;
        rx_tvalid = 0;
        rx_tdata = '0;
        rx_tkeep = '0;
        rx_tlast = 0;
        rx_tuser = '0;
    end

    function automatic logic [511:0] noise();
        logic [511:0] value;
        for (int word = 0; word < 16; word++) begin
            value[word * 32 +: 32] = $urandom;
        end
        return value;
    endfunction

    // Present one beat
    task automatic present();
        rx_tvalid <= 1'b1;
        rx_tdata <= beat_data(flow_of(packet.header), psn_of(packet.header), packet.copy, beat);
        rx_tkeep <= {$urandom, $urandom};
        rx_tlast <= (beat == beats - 1);
        rx_tuser <= (beat == 0) ? packet.header : noise()[127:0];
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            active = 0;
            idle_left = 0;
            rx_tvalid <= 1'b0;
            board.rx_current = -1;
        end else begin
            bit handshake;
            handshake = rx_tvalid && rx_tready;

            // Count idle cycles in a rate window
            if (board.rate_open && rx_tvalid !== 1'b1) begin
                board.rate_idle++;
            end

            // Record the beat taken in the last cycle
            if (handshake) begin
                if (beat == 0) begin
                    if ($test$plusargs("verbose")) begin
                        $display("cycle %0d rx flow %0d PSN %h length %0d address %h", cycle, flow_of(packet.header),
                                 psn_of(packet.header), length_of(packet.header), {line_of(packet.header), 6'd0});
                    end
                    board.on_accept(index, cycle);
                end
                if (beat == beats - 1) begin
                    active = 0;
                    board.rx_current = -1;
                    board.rx_current_accepted = 0;
                end else begin
                    beat++;
                end
            end

            // Start the next packet after its gap
            if (!active && board.rx_queue.size() > 0) begin
                index = board.rx_queue.pop_front();
                packet = board.packets[index];
                beats = beats_of(packet.header);
                beat = 0;
                idle_left = int'(packet.gap);
                active = 1;
                board.rx_current = index;
                board.rx_current_accepted = 0;
            end

            // Drive the beat, or a bubble
            if (rx_tvalid && !handshake) begin
                rx_tvalid <= 1'b1;
            end else if (!active) begin
                rx_tvalid <= 1'b0;
                rx_tuser <= noise()[127:0];
            end else if (idle_left > 0) begin
                idle_left--;
                rx_tvalid <= 1'b0;
            end else if (beat > 0 && ($urandom % 100) < 32'(board.bubble_percent)) begin
                rx_tvalid <= 1'b0;
            end else begin
                present();
            end
        end
    end

endmodule
