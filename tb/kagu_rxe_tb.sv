// Kagu-RXE top-level testbench

module kagu_rxe_tb;

    import rxe_tb_pkg::*;

    localparam logic [15:0] REG_CONTROL = 16'h08;
    localparam logic [15:0] REG_CQ_BASE = 16'h10;
    localparam logic [15:0] REG_CQ_SIZE = 16'h18;
    localparam logic [15:0] REG_CQ_CONSUMER = 16'h20;
    localparam logic [15:0] REG_STATUS = 16'h38;

    localparam logic [7:0] OP_PACKET = 8'h01;
    localparam logic [7:0] OP_WAIT = 8'h02;
    localparam logic [7:0] OP_DRAIN = 8'h03;
    localparam logic [7:0] OP_RING_WRITE = 8'h04;
    localparam logic [7:0] OP_RING_READ = 8'h05;
    localparam logic [7:0] OP_RING_POLL = 8'h06;
    localparam logic [7:0] OP_CORE_RESET = 8'h07;
    localparam logic [7:0] OP_RING_RESET = 8'h08;
    localparam logic [7:0] OP_BOTH_RESET = 8'h09;
    localparam logic [7:0] OP_HOST = 8'h0A;
    localparam logic [7:0] OP_AXI = 8'h0B;
    localparam logic [7:0] OP_SET_RING = 8'h0C;
    localparam logic [7:0] OP_MEASURE = 8'h0D;
    localparam logic [7:0] OP_LATENCY = 8'h0E;
    localparam logic [7:0] OP_EXPECT_WAIT = 8'h0F;
    localparam logic [7:0] OP_RING_FRAME = 8'h10;
    localparam logic [7:0] OP_RATE = 8'h16;
    localparam logic [7:0] OP_ACCEPTED = 8'h17;
    localparam logic [7:0] OP_HOLD = 8'h11;
    localparam logic [7:0] OP_QUEUE = 8'h13;
    localparam logic [7:0] OP_PHASE = 8'h12;
    localparam logic [7:0] OP_END = 8'hFF;

    localparam int CLEAR_CYCLES = 128;
    localparam int SYNC_EDGES = 5;
    localparam int RING_SYNC_EDGES = 4;
    localparam int RING_TO_CORE_EDGES = 2;
    localparam int CORE_RESET_CYCLES = 33;
    localparam int RING_RESET_CYCLES = 8;

    // Clocks and resets
    logic   clk;
    logic   ring_clk;
    logic   rst_n;
    logic   ring_rst_n;
    real    period_ns;
    longint cycle;
    longint timeout_cycles;
    bit     started;
    int     since_release;
    int     since_fall;
    longint release_cycle;
    bit     first_accept_due;
    longint first_offer;
    bit     finished;

    // Engine ports
    logic         rx_tvalid;
    logic         rx_tready;
    logic [511:0] rx_tdata;
    logic [63:0]  rx_tkeep;
    logic         rx_tlast;
    logic [127:0] rx_tuser;
    logic [63:0]  axi_awaddr;
    logic [7:0]   axi_awlen;
    logic         axi_awvalid;
    logic         axi_awready;
    logic [511:0] axi_wdata;
    logic [63:0]  axi_wstrb;
    logic         axi_wlast;
    logic         axi_wvalid;
    logic         axi_wready;
    logic [1:0]   axi_bresp;
    logic         axi_bvalid;
    logic         axi_bready;
    logic [255:0] ack_data;
    logic         ack_valid;
    logic         ack_ready;
    logic         ring_in_valid;
    logic [63:0]  ring_in_data;
    logic         ring_out_valid;
    logic [63:0]  ring_out_data;
    logic [8:0]   scan_out;

    logic [255:0] commands [0:MAX_COMMANDS-1];
    logic [95:0]  completions [0:MAX_COMPLETIONS-1];
    string        test;
    string        cases;
    int           seed;
    int           queue_depth;

    // Ring write taken at a given ring_clk edge after rst_n falls
    typedef struct {
        int          taken_edge;
        int          fall_delay;
        logic [15:0] address;
        logic [63:0] data;
        bit          ring;
        int          size_log;
    } timed_write_t;

    kagu_rxe dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .rx_tvalid      (rx_tvalid),
        .rx_tready      (rx_tready),
        .rx_tdata       (rx_tdata),
        .rx_tkeep       (rx_tkeep),
        .rx_tlast       (rx_tlast),
        .rx_tuser       (rx_tuser),
        .axi_awaddr     (axi_awaddr),
        .axi_awlen      (axi_awlen),
        .axi_awvalid    (axi_awvalid),
        .axi_awready    (axi_awready),
        .axi_wdata      (axi_wdata),
        .axi_wstrb      (axi_wstrb),
        .axi_wlast      (axi_wlast),
        .axi_wvalid     (axi_wvalid),
        .axi_wready     (axi_wready),
        .axi_bresp      (axi_bresp),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (axi_bready),
        .ack_data       (ack_data),
        .ack_valid      (ack_valid),
        .ack_ready      (ack_ready),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (9'd0),
        .scan_out       (scan_out)
    );

    rxe_tb_rx_source u_rx (
        .clk       (clk),
        .rst_n     (rst_n),
        .cycle     (cycle),
        .rx_tvalid (rx_tvalid),
        .rx_tready (rx_tready),
        .rx_tdata  (rx_tdata),
        .rx_tkeep  (rx_tkeep),
        .rx_tlast  (rx_tlast),
        .rx_tuser  (rx_tuser)
    );

    rxe_tb_axi_slave u_axi (
        .clk         (clk),
        .rst_n       (rst_n),
        .cycle       (cycle),
        .axi_awaddr  (axi_awaddr),
        .axi_awlen   (axi_awlen),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_wlast   (axi_wlast),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_bresp   (axi_bresp),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready)
    );

    rxe_tb_ack_sink u_ack (
        .clk       (clk),
        .rst_n     (rst_n),
        .cycle     (cycle),
        .ack_valid (ack_valid),
        .ack_ready (ack_ready),
        .ack_data  (ack_data)
    );

    rxe_tb_ring_master u_ring (
        .ring_clk       (ring_clk),
        .armed          (started),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // Load arguments and cases
    initial begin
        board = new();
        clk = 0;
        ring_clk = 0;
        rst_n = 0;
        ring_rst_n = 0;
        cycle = 0;
        started = 0;
        since_release = 0;
        since_fall = 0;
        release_cycle = 0;
        first_accept_due = 0;
        first_offer = 0;
        finished = 0;
        period_ns = 0.94118;
        timeout_cycles = 400000;
        seed = 1;
        queue_depth = 16;
        test = "workload";
        cases = "tests/cases";
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("cases=%s", cases));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("timeout=%d", timeout_cycles));
        void'($urandom(seed));
        for (int index = 0; index < MAX_COMMANDS; index++) begin
            commands[index] = '1;
        end
        for (int index = 0; index < MAX_COMPLETIONS; index++) begin
            completions[index] = '1;
        end
        // Read the cases from +cases, which a revision's copy points at its own
        $readmemh({cases, "/", test, ".hex"}, commands);
        $readmemh({cases, "/", test, ".cpl.hex"}, completions);

        // Refuse a run whose case file is missing or empty
        if (commands[0] === '1) begin
            board.fail({"no commands read from ", cases, "/", test, ".hex"});
        end
        for (int index = 0; index < MAX_COMPLETIONS && completions[index] !== '1; index++) begin
            board.load_completion(int'(completions[index][95:64]), completions[index][63:0]);
        end
        $display("test %s seed %0d clk period %.5f ns", test, seed, period_ns);
        if (cases != "tests/cases") begin
            $display("cases read from %s", cases);
        end
    end

    // Run the core clock from +period_ns
    initial begin
        #1;
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    // Run the ring clock at 250 MHz
    initial begin
        #1.3;
        forever begin
            #2.0 ring_clk = ~ring_clk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        board.cycle = cycle + 1;
    end

    // Stop a hung run
    always @(posedge clk) begin
        if (cycle > timeout_cycles) begin
            board.fail($sformatf("watchdog: no end after %0d cycles", timeout_cycles));
            finish();
        end
    end

    // Check ports during and after reset
    // Each check reads the value that the last edge left, so edge N after a reset edge judges the outputs of edge N - 1.
    always @(posedge clk) begin
        if (!rst_n) begin
            since_release <= 0;
            since_fall <= since_fall + 1;
            if (started && since_fall >= SYNC_EDGES && (rx_tready !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || ack_valid !== 1'b0)) begin
                board.fail($sformatf("rx_tready %b awvalid %b wvalid %b ack_valid %b %0d edges into the core reset",
                                     rx_tready, axi_awvalid, axi_wvalid, ack_valid, since_fall));
            end
        end else begin
            since_fall <= 0;
            since_release <= since_release + 1;
            if (since_release < SYNC_EDGES + CLEAR_CYCLES && (rx_tready !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || ack_valid !== 1'b0)) begin
                board.fail($sformatf("rx_tready %b awvalid %b wvalid %b ack_valid %b %0d edges after the core reset, before the files are cleared",
                                     rx_tready, axi_awvalid, axi_wvalid, ack_valid, since_release));
            end
            if ($isunknown({rx_tready, axi_awvalid, axi_wvalid, axi_bready, ack_valid})) begin
                board.fail("control output unknown after reset");
            end

            // Report the first beat offered and taken after a core reset
            if (first_accept_due && rx_tvalid === 1'b1 && first_offer == 0) begin
                first_offer = cycle + 1 - release_cycle;
            end
            if (first_accept_due && rx_tvalid && rx_tready) begin
                first_accept_due = 0;
                $display("first rx beat after the core reset offered from edge %0d and taken at edge %0d after rst_n rose",
                         first_offer, cycle + 1 - release_cycle);
            end
        end
    end

    always @(posedge ring_clk) begin
        if (ring_rst_n && started && $isunknown(ring_out_valid)) begin
            board.fail("ring_out_valid unknown after reset");
        end
    end

    // Ring accesses
    task automatic ring_access(input bit write, input logic [15:0] address, input logic [63:0] data,
                               input int error_mode, input logic [63:0] expect_data, input logic [63:0] expect_mask,
                               input bit nowait, output bit error, output logic [63:0] read_data);
        bit lost;
        u_ring.acquire();
        u_ring.access(write, address, data, error_mode, expect_data, expect_mask, nowait, error, read_data, lost);
        u_ring.release_lock();
        if (lost && !nowait) begin
            board.fail($sformatf("ring response to %h lost", address));
        end
    endtask

    task automatic ring_write(input logic [15:0] address, input logic [63:0] data);
        bit error;
        logic [63:0] read_data;
        ring_access(1, address, data, 0, '0, '0, 0, error, read_data);
    endtask

    task automatic ring_poll(input logic [15:0] address, input logic [63:0] value, input logic [63:0] mask, input longint limit);
        bit error;
        bit lost;
        logic [63:0] read_data;
        longint tries;
        tries = 0;
        forever begin
            u_ring.acquire();
            u_ring.access(0, address, '0, 2, '0, '0, 0, error, read_data, lost);
            u_ring.release_lock();
            if (!error && !lost && (read_data & mask) == (value & mask)) begin
                break;
            end
            tries++;
            if (tries * 8 > limit) begin
                board.fail($sformatf("register %h read %h (error %0d), waiting for %h under mask %h", address, read_data, error, value, mask));
                break;
            end
            repeat (2) @(posedge ring_clk);
        end
    endtask

    // Publish the host's consumer index
    initial begin
        int generation;
        #2;
        forever begin
            @(posedge ring_clk);
            if (board.auto_consume && board.ring_valid && !board.writer_stopped && !board.switch_pending && ring_rst_n
                && board.consumer_target() != board.ring.consumer && !u_ring.lock) begin
                bit error;
                bit lost;
                logic [63:0] read_data;
                u_ring.acquire();
                if (board.ring_valid && !board.switch_pending && !board.writer_stopped) begin
                    board.ring.consumer = board.consumer_target();
                    u_ring.access(1, REG_CQ_CONSUMER, 64'(board.ring.consumer), 0, '0, '0, 0, error, read_data, lost);
                end
                u_ring.release_lock();
            end
        end
    end

    // Program a ring, size before base
    task automatic set_ring(input logic [63:0] base, input int size_log);
        bit error;
        bit lost;
        logic [63:0] read_data;
        u_ring.acquire();
        u_ring.access(1, REG_CQ_SIZE, 64'(size_log), 0, '0, '0, 0, error, read_data, lost);
        board.set_ring(base, size_log);
        u_ring.access(1, REG_CQ_BASE, base, 0, '0, '0, 0, error, read_data, lost);
        u_ring.release_lock();
        if (lost) begin
            board.fail("ring response lost while setting the ring");
        end
    endtask

    // Close the writer's stop window after a reset
    // A core reset takes effect at clk edge SYNC_EDGES and clears axi_awvalid there, so a completion AW may start
    // up to the edge before, and the slave, which shares the reset, takes none of them. A ring reset takes effect
    // at ring_clk edge RING_SYNC_EDGES and reaches the writer RING_TO_CORE_EDGES clk edges later through the core's
    // synchronizer. The writer stops after the record that it has taken by then, whose AW leaves at the next edge.
    task automatic close_stop_window(input bit ring);
        fork
            begin
                if (ring) begin
                    repeat (RING_SYNC_EDGES) @(posedge ring_clk);
                    repeat (RING_TO_CORE_EDGES + 1) @(posedge clk);
                end else begin
                    repeat (SYNC_EDGES - 1) @(posedge clk);
                end
                @(negedge clk);
                board.close_stop(cycle);
            end
        join_none
    endtask

    task automatic mark_release();
        release_cycle = cycle;
        first_accept_due = 1;
        first_offer = 0;
    endtask

    // Assert and release resets at the falling edge, away from the edge that samples them.
    // With first_read, a core register is read in the first ring cycle after rst_n rises and must get an error,
    // because the core cannot have reported its status since the reset.
    task automatic core_reset(input int mode, input int delay, input int length, input int beat, input bit first_read,
                              input int index, input timed_write_t timed);
        bit timed_error;
        bit timed_lost;
        logic [63:0] timed_read;
        longint fall_edge;
        realtime edge_time;
        if (mode == 0) begin
            ring_write(REG_CONTROL, 0);
            ring_poll(REG_STATUS, 1, 1, 20000);
            for (int waited = 0; waited < 20000 && !board.quiet(); waited++) begin
                @(posedge clk);
            end
            ring_poll(REG_STATUS, 1, 1, 20000);
        end else if (mode == 2) begin
            board.mid_burst_beat = beat;
            board.mid_burst_seen = 0;
            for (int waited = 0; waited < 40000 && !board.mid_burst_seen; waited++) begin
                @(posedge clk);
            end
            if (!board.mid_burst_seen) begin
                board.fail($sformatf("no burst reached beat %0d for the reset", beat));
            end
            board.mid_burst_beat = -1;
        end
        u_ring.acquire();
        repeat (delay) @(posedge clk);

        // Queue the timed write, then let rst_n fall at a clk edge between ring edges fall_edge and fall_edge + 1
        // The fall comes fall_delay clk edges later than the first chance, so each taken_edge is tried at several distances.
        if (timed.taken_edge > 0) begin
            @(negedge ring_clk);
            fall_edge = u_ring.ring_cycle + 2;
            u_ring.next_at = fall_edge + timed.taken_edge - 2;
            u_ring.access(1, timed.address, timed.data, 0, '0, '0, 1, timed_error, timed_read, timed_lost);
            wait (u_ring.ring_cycle >= fall_edge);
            edge_time = $realtime;
            repeat (timed.fall_delay) @(negedge clk);
        end
        @(negedge clk);
        $display("core reset %s at cycle %0d for %0d cycles", mode == 0 ? "after idle" : "in traffic", cycle, length);
        if (length < CORE_RESET_CYCLES) begin
            $display("core reset shorter than the minimum of %0d cycles", CORE_RESET_CYCLES);
        end
        rst_n = 0;
        board.core_reset(mode == 0, index);
        close_stop_window(0);

        // Expect the records in the ring that a timed write of CQ_BASE programs
        if (timed.taken_edge > 0) begin
            $display("ring write to %h taken at ring_clk edge %0d after rst_n fell, %.2f ns after the fall",
                     timed.address, timed.taken_edge, edge_time + 4.0 * timed.taken_edge - $realtime);
            if (timed.ring) begin
                board.set_ring(timed.data, timed.size_log);
            end
        end else begin

            // Read a core register and write a ring register during the reset
            fork
                begin
                    bit error;
                    bit lost;
                    logic [63:0] read_data;
                    repeat (4) @(posedge ring_clk);
                    if (!rst_n) begin
                        u_ring.access(0, REG_STATUS, '0, 1, '0, '0, first_read, error, read_data, lost);
                    end
                    if (first_read) begin
                        wait (rst_n === 1'b1);
                        $display("core register read at ring cycle %0d, as rst_n rose", u_ring.ring_cycle);
                        u_ring.access(0, REG_STATUS, '0, 1, '0, '0, 0, error, read_data, lost);
                    end else begin
                        u_ring.access(1, REG_CQ_SIZE, 64'(board.switch_pending ? board.next_ring.size_log : board.ring.size_log),
                                      0, '0, '0, 0, error, read_data, lost);
                    end
                    u_ring.release_lock();
                end
            join_none
        end

        // Return as rst_n rises, so that the next packet is offered in the first cycle after it.
        repeat (length) @(negedge clk);
        rst_n = 1;
        if (timed.taken_edge > 0) begin
            u_ring.release_lock();
        end
        mark_release();
    endtask

    // Release the ring reset with the next access in the first cycle allowed, or with a frame that comes too early
    task automatic ring_reset(input int delay, input int length, input int early);
        u_ring.acquire();
        repeat (delay) @(posedge ring_clk);
        @(negedge ring_clk);
        $display("ring reset at cycle %0d for %0d ring cycles", cycle, length);
        ring_rst_n = 0;
        board.ring_reset();
        close_stop_window(1);
        repeat (length) @(negedge ring_clk);
        ring_rst_n = 1;
        if (early > 0) begin
            $display("ring frame taken at edge %0d after ring_rst_n rose, expected lost", early);
            u_ring.early_frame({2'd2, 6'd0, RING_NODE, 16'hE000 | 16'(early), 16'd0, REG_CONTROL}, 64'd1, early);
        end else begin
            u_ring.first_due = 1;
        end
        u_ring.release_lock();
    endtask

    task automatic both_reset(input int delay, input int core_length, input int ring_length, input int index);
        u_ring.acquire();
        repeat (delay) @(posedge clk);
        @(negedge clk);
        $display("core and ring reset at cycle %0d for %0d clk and %0d ring_clk cycles", cycle, core_length, ring_length);
        if (core_length < CORE_RESET_CYCLES || ring_length < RING_RESET_CYCLES) begin
            $display("resets shorter than the minimum of %0d clk and %0d ring_clk cycles", CORE_RESET_CYCLES, RING_RESET_CYCLES);
        end
        rst_n = 0;
        ring_rst_n = 0;
        board.core_reset(0, index);
        board.ring_reset();
        close_stop_window(0);
        close_stop_window(1);
        fork
            begin
                repeat (ring_length) @(negedge ring_clk);
                ring_rst_n = 1;
                u_ring.first_due = 1;
                u_ring.release_lock();
            end
        join_none
        repeat (core_length) @(negedge clk);
        rst_n = 1;
        mark_release();
    endtask

    task automatic drain(input int flags, input longint limit);
        longint waited;
        waited = 0;
        forever begin
            bit ready;
            ready = board.rx_idle();
            if ((flags & 1) != 0) begin
                ready &= board.acks_owed() == 0;
            end
            if ((flags & 2) != 0) begin
                ready &= board.lines_pending == 0;
            end
            if (ready && (flags & 4) != 0) begin
                ready &= board.completions_owed() == 0;
            end
            if (ready) begin
                break;
            end
            if (waited > limit) begin
                board.fail($sformatf("drain timed out: rx idle %0d, acks owed %0d, lines owed %0d, completions owed %0d",
                                     board.rx_idle(), board.acks_owed(), board.lines_pending, board.completions_owed()));
                break;
            end
            repeat (4) @(posedge clk);
            waited += 4;
        end
    endtask

    task automatic finish();
        if (finished) begin
            return;
        end
        finished = 1;
        if (board.errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", board.errors);
        end
        $finish;
    endtask

    // Run the commands
    initial begin
        logic [255:0] word;
        bit error;
        logic [63:0] read_data;

        // Hold both resets from time zero
        // With +minimum_reset each is held for exactly its minimum length, which from a random start state
        // tests both resets together, and the first ring frame is taken at the first edge allowed.
        if ($test$plusargs("minimum_reset")) begin
            fork
                begin
                    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
                    @(negedge ring_clk);
                    ring_rst_n = 1;
                    u_ring.first_due = 1;
                end
                begin
                    repeat (CORE_RESET_CYCLES) @(posedge clk);
                    @(negedge clk);
                    rst_n = 1;
                    mark_release();
                end
            join
            $display("power-on resets held for %0d clk and %0d ring_clk cycles", CORE_RESET_CYCLES, RING_RESET_CYCLES);
            started = 1;
        end else begin
            #2;
            repeat (40) @(negedge clk);
            rst_n = 1;
            @(negedge ring_clk);
            ring_rst_n = 1;
            started = 1;

            // Wait before the first ring access, because first-cycle accesses are tested at the later resets.
            repeat (16) @(posedge ring_clk);
        end

        for (int index = 0; index < MAX_COMMANDS; index++) begin
            word = commands[index];
            case (word[255:248])
                OP_PACKET: begin
                    packet_t packet;
                    packet.header = word[127:0];
                    packet.record = word[191:128];
                    packet.verdict = word[195:192];
                    packet.copy = word[203:196];
                    packet.gap = word[219:204];
                    packet.mark = word[221:220];
                    while (board.rx_queue.size() >= queue_depth) begin
                        @(posedge clk);
                    end
                    board.add_packet(index, packet, cycle);
                end
                OP_WAIT: begin
                    repeat (int'(word[31:0])) @(posedge clk);
                end
                OP_DRAIN: begin
                    drain(int'(word[2:0]), longint'(word[63:32]));
                end
                OP_RING_WRITE: begin
                    bit lost;
                    if (word[135:128] != RING_NODE) begin
                        board.fail("ring write to another node");
                    end
                    u_ring.acquire();

                    // Place the frame a number of ring cycles after the previous frame's first word
                    if (word[39:32] != 0) begin
                        u_ring.next_at = u_ring.pending_start + longint'(word[39:32]);
                    end

                    // Expect the records in the ring that this write of CQ_BASE programs
                    // With the old ring closed, the writer has nothing left to write there, so any later record in it is an error.
                    if (word[18]) begin
                        board.set_ring(word[127:64], int'(word[140:136]));
                        if (word[19]) begin
                            board.move_closed = 1;
                            board.move_cycle = cycle;
                        end
                    end
                    u_ring.access(1, word[15:0], word[127:64], int'(word[16]), '0, '0, word[17], error, read_data, lost);
                    u_ring.release_lock();
                end
                OP_RING_READ: begin
                    ring_access(0, word[15:0], '0, int'(word[17:16]), word[127:64], word[191:128], word[18], error, read_data);
                end
                OP_RING_POLL: begin
                    ring_poll(word[15:0], word[127:64], word[191:128], longint'(word[63:32]));
                end
                OP_CORE_RESET: begin
                    timed_write_t timed;
                    timed.taken_edge = int'(word[71:64]);
                    timed.fall_delay = int'(word[75:72]);
                    timed.address = word[91:76];
                    timed.data = word[155:92];
                    timed.ring = word[156];
                    timed.size_log = int'(word[161:157]);
                    core_reset(int'(word[3:0]), int'(word[47:16]), int'(word[63:48]), int'(word[15:8]), word[4], index, timed);
                end
                OP_RING_RESET: begin
                    ring_reset(int'(word[47:16]), int'(word[63:48]), int'(word[71:64]));
                end
                OP_BOTH_RESET: begin
                    both_reset(int'(word[47:16]), int'(word[63:48]), int'(word[79:64]), index);
                end
                OP_HOST: begin
                    int consume;
                    board.auto_consume = word[0];
                    if (board.auto_consume) begin
                        board.ring.host_read = board.ring.acked;
                    end
                    consume = int'(word[31:16]);
                    if (consume > 0) begin
                        for (int waited = 0; waited < 20000 && board.ring.acked - board.ring.host_read < consume; waited++) begin
                            @(posedge clk);
                        end
                        if (board.ring.acked - board.ring.host_read < consume) begin
                            board.fail($sformatf("host wanted %0d records, %0d available", consume, board.ring.acked - board.ring.host_read));
                        end
                        board.ring.host_read += consume;
                        board.ring.consumer = board.consumer_target();
                        ring_write(REG_CQ_CONSUMER, 64'(board.ring.consumer));
                        $display("host consumed %0d records, consumer %0d", consume, board.ring.consumer);
                    end
                end
                OP_AXI: begin
                    board.aw_percent = int'(word[7:0]);
                    board.w_percent = int'(word[15:8]);
                    board.b_min = int'(word[31:16]);
                    board.b_max = int'(word[47:32]);
                    board.ack_percent = int'(word[55:48]);
                    board.bubble_percent = int'(word[63:56]);
                    board.stall = word[64];
                    board.wait_valid = word[66];
                    board.always_ready = word[67];
                    if (word[65]) begin
                        board.error_next = 1;
                    end
                end
                OP_SET_RING: begin
                    set_ring(word[63:0], int'(word[68:64]));
                end
                OP_MEASURE: begin
                    if (word[7:4] == 1 && word[0]) begin
                        board.measuring = 1;
                        board.measure_start = cycle;
                        board.measure_bytes = 0;
                        $display("FIGURE workload_from_ns %0d", longint'($realtime));
                    end else if (word[7:4] == 1) begin
                        real gbps;
                        longint span;
                        board.measuring = 0;
                        span = cycle - board.measure_start;
                        gbps = real'(board.measure_bytes) * 8.0 / real'(span) * 1.0625;
                        $display("payload %0d bytes in %0d cycles", board.measure_bytes, span);
                        $display("FIGURE workload_to_ns %0d", longint'($realtime));
                        $display("FIGURE payload_gbps %.1f", gbps);
                        if (gbps < 400.0) begin
                            $display("payload rate below the 400 Gb/s goal");
                        end
                    end else if (word[0]) begin
                        $display("FIGURE idle_from_ns %0d", longint'($realtime));
                    end else begin
                        $display("FIGURE idle_to_ns %0d", longint'($realtime));
                    end
                end
                OP_LATENCY: begin
                    board.latency_armed = 1;
                end
                OP_EXPECT_WAIT: begin
                    int last;
                    last = board.last_pushed;
                    if (last < 0 || !board.aw_cycle.exists(last)) begin
                        board.fail("stalled packet never reached AW");
                    end else if (board.aw_cycle[last] - board.push_cycle[last] < longint'(word[31:0])) begin
                        board.fail($sformatf("packet waited only %0d cycles behind the stall", board.aw_cycle[last] - board.push_cycle[last]));
                    end else begin
                        $display("packet waited %0d cycles behind the stall and was placed", board.aw_cycle[last] - board.push_cycle[last]);
                    end
                end
                OP_RING_FRAME: begin
                    u_ring.acquire();
                    if (word[128]) begin
                        u_ring.lone_word(word[63:0]);
                    end else begin
                        u_ring.pass(word[63:0], word[127:64]);
                    end
                    u_ring.release_lock();
                end
                OP_HOLD: begin
                    int accepts_before;
                    accepts_before = board.accepts;
                    repeat (int'(word[31:0])) @(posedge clk);
                    if (board.accepts != accepts_before) begin
                        board.fail($sformatf("%0d packets accepted while the receive port must be held", board.accepts - accepts_before));
                    end else if (board.rx_queue.size() == 0 && board.rx_current < 0) begin
                        board.fail("no packet waited at rx while the receive port was held");
                    end
                end
                OP_RATE: begin
                    rate_t rate;
                    rate.label = "";
                    for (int position = 247; position >= 64; position -= 8) begin
                        if (word[position -: 8] != 8'd0) begin
                            rate.label = $sformatf("%s%c", rate.label, word[position -: 8]);
                        end
                    end
                    rate.kind = int'(word[7:0]);
                    rate.limit = int'(word[63:32]);
                    board.rate_armed.push_back(rate);
                end
                OP_ACCEPTED: begin
                    int last;
                    longint waited;
                    last = board.last_pushed;
                    waited = 0;
                    while (last >= 0 && !board.accepted[last] && waited < longint'(word[31:0])) begin
                        @(posedge clk);
                        waited++;
                    end
                    if (last < 0 || !board.accepted[last]) begin
                        board.fail("the last packet's header was not accepted at rx");
                    end else begin
                        $display("header of flow %0d PSN %h accepted at cycle %0d", flow_of(board.packets[last].header),
                                 psn_of(board.packets[last].header), board.accept_cycle[last]);
                    end
                end
                OP_QUEUE: begin
                    queue_depth = int'(word[15:0]);
                end
                OP_PHASE: begin
                    $display("phase %s at cycle %0d", word[63:0], cycle);
                end
                OP_END: begin
                    drain(7, 2000);
                    if (board.rate_open || board.rate_armed.size() > 0) begin
                        board.fail("a rate window was armed and never closed");
                    end
                    if (board.latency_samples > 0) begin
                        $display("FIGURE latency_cycles %0d", board.latency_worst);
                    end
                    if (board.drop_latency_samples > 0) begin
                        $display("FIGURE drop_latency_cycles %0d", board.drop_latency_worst);
                    end
                    if (board.contended_samples > 0) begin
                        $display("%0d duplicates behind owed work decided in at most %0d cycles",
                                 board.contended_samples, board.contended_worst);
                    end
                    if (board.decision_samples > 0) begin
                        $display("%0d duplicates decided in at most %0d cycles, re-acked in at most %0d",
                                 board.decision_samples, board.decision_worst, board.decision_reack_worst);
                        $display("FIGURE drop_decision_cycles %0d", board.decision_worst);
                    end
                    $display("FIGURE cycles %0d", cycle);
                    $display("%0d completion records written", board.completions_written);
                    finish();
                end
                default: begin
                    board.fail($sformatf("unknown command %h at %0d", word[255:248], index));
                    finish();
                end
            endcase
            if (board.errors > MAX_ERRORS) begin
                finish();
            end
            if (finished) begin
                break;
            end
        end
    end

endmodule
