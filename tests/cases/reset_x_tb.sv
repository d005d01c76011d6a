// Four-state reset bench

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CLK_PERIOD_NS = 0.94118;
    localparam real RING_PERIOD_NS = 4.0;
    localparam int CORE_RESET_CYCLES = 33;
    localparam int RING_RESET_CYCLES = 8;
    localparam int CORE_SYNC_EDGES = 5;
    localparam int RING_SYNC_EDGES = 4;
    localparam int CLEAR_CYCLES = 128;
    localparam int SETTLE_CYCLES = 16;
    localparam int WATCH_CYCLES = 256;

    logic         clk;
    logic         rst_n;
    logic         ring_clk;
    logic         ring_rst_n;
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

    int core_edges;
    int ring_edges;
    int unknown_core;
    int unknown_ring;
    int last_unknown;
    bit core_released;
    bit ring_released;
    bit watching;

    // Reduce with XOR, which gives X for any X or Z bit
    // Icarus 13 returns 1 from $isunknown on some concatenations of known nets.
    function automatic bit unknown(input logic [7:0] value);
        return (^value) === 1'bx;
    endfunction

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

    // Run both clocks
    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    end

    initial begin
        ring_clk = 1'b0;
        #0.3;
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    // Idle peers with unknown data
    // Every data input is left at X, because no control output may depend on
    // data that no valid qualifies.
    initial begin
        rx_tvalid = 1'b0;
        rx_tdata = 'x;
        rx_tkeep = 'x;
        rx_tlast = 1'bx;
        rx_tuser = 'x;
        axi_awready = 1'b1;
        axi_wready = 1'b1;
        axi_bvalid = 1'b0;
        axi_bresp = 'x;
        ack_ready = 1'b1;
        ring_in_valid = 1'b0;
        ring_in_data = 'x;
    end

    // Hold both resets for their minimum lengths
    initial begin
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        core_released = 0;
        ring_released = 0;
        fork
            begin
                repeat (CORE_RESET_CYCLES) @(negedge clk);
                rst_n = 1'b1;
                core_released = 1;
                $display("rst_n released at %0t ps after %0d clk cycles", $time, CORE_RESET_CYCLES);
            end
            begin
                repeat (RING_RESET_CYCLES) @(negedge ring_clk);
                ring_rst_n = 1'b1;
                ring_released = 1;
                $display("ring_rst_n released at %0t ps after %0d ring_clk cycles", $time, RING_RESET_CYCLES);
            end
        join
    end

    // Count edges since each release
    always @(posedge clk) begin
        if (core_released) begin
            core_edges <= core_edges + 1;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_released) begin
            ring_edges <= ring_edges + 1;
        end
    end

    // Sample the core outputs between edges
    initial begin
        core_edges = 0;
        ring_edges = 0;
        unknown_core = 0;
        unknown_ring = 0;
        last_unknown = -1;
        watching = 0;
        forever begin
            @(negedge clk);
            if (core_released && unknown({rx_tready, axi_awvalid, axi_wvalid, axi_wlast, axi_bready, ack_valid})) begin
                last_unknown = core_edges;
                if (watching) begin
                    unknown_core++;
                    if (unknown_core <= 8) begin
                        $display("unknown at clk edge %0d after release: rx_tready %b axi_awvalid %b axi_wvalid %b axi_wlast %b axi_bready %b ack_valid %b",
                                 core_edges, rx_tready, axi_awvalid, axi_wvalid, axi_wlast, axi_bready, ack_valid);
                    end
                end
            end
        end
    end

    always @(negedge ring_clk) begin
        if (watching && ring_edges >= RING_SYNC_EDGES && unknown(ring_out_valid)) begin
            unknown_ring++;
            if (unknown_ring <= 8) begin
                $display("unknown at ring_clk edge %0d after release: ring_out_valid %b", ring_edges, ring_out_valid);
            end
        end
    end

    // Watch after the banks have cleared their files
    initial begin
        wait (core_released && ring_released);
        wait (core_edges == CORE_SYNC_EDGES + CLEAR_CYCLES + SETTLE_CYCLES);
        $display("banks cleared by clk edge %0d, watching %0d cycles", core_edges, WATCH_CYCLES);
        watching = 1;
        repeat (WATCH_CYCLES) @(negedge clk);
        watching = 0;
        if (last_unknown < 0) begin
            $display("control outputs known from the first clk edge after release");
        end else begin
            $display("control outputs last unknown at clk edge %0d after release", last_unknown);
        end
        $display("RESET_X unknown core samples %0d, unknown ring samples %0d", unknown_core, unknown_ring);
        if (unknown_core == 0 && unknown_ring == 0) begin
            $display("RESET_X PASS");
        end else begin
            $display("RESET_X FAIL");
        end
        $finish;
    end

endmodule
