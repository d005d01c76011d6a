// Power stimulus replay on the netlists

`timescale 1ps/1ps

module power_replay_tb;

    reg         clk = 1'b0;
    reg         ring_clk = 1'b0;
    reg         rst_n;
    reg         ring_rst_n;
    reg         rx_tvalid;
    reg [511:0] rx_tdata;
    reg [63:0]  rx_tkeep;
    reg         rx_tlast;
    reg [127:0] rx_tuser;
    reg         axi_awready;
    reg         axi_wready;
    reg [1:0]   axi_bresp;
    reg         axi_bvalid;
    reg         ack_ready;
    reg         ring_in_valid;
    reg [63:0]  ring_in_data;

    wire         rx_tready;
    wire [63:0]  axi_awaddr;
    wire [7:0]   axi_awlen;
    wire         axi_awvalid;
    wire [511:0] axi_wdata;
    wire [63:0]  axi_wstrb;
    wire         axi_wlast;
    wire         axi_wvalid;
    wire         axi_bready;
    wire [255:0] ack_data;
    wire         ack_valid;
    wire         ring_out_valid;
    wire [63:0]  ring_out_data;
    wire [8:0]   scan_out;

    reg [8*256-1:0] stimulus_file;
    reg [8*256-1:0] response_file;
    reg [8*256-1:0] activity_file;
    integer         stimulus;
    integer         response;
    integer         fields;
    integer         index;
    reg [63:0]      at;
    reg [63:0]      window_from;
    reg [63:0]      window_to;
    reg [511:0]     value;
    integer         beats = 0;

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

    // Read the arguments
    initial begin
        $timeformat(-12, 0, "", 0);
        if (!$value$plusargs("stimulus_file=%s", stimulus_file) || !$value$plusargs("response_file=%s", response_file)
            || !$value$plusargs("activity_file=%s", activity_file) || !$value$plusargs("window_from_ps=%d", window_from)
            || !$value$plusargs("window_to_ps=%d", window_to)) begin
            $display("REPLAY FAIL: give +stimulus_file, +response_file, +activity_file, +window_from_ps and +window_to_ps");
            $finish;
        end
        stimulus = $fopen(stimulus_file, "r");
        response = $fopen(response_file, "w");
        if (stimulus == 0 || response == 0) begin
            $display("REPLAY FAIL: cannot open %0s or %0s", stimulus_file, response_file);
            $finish;
        end
    end

    // Apply each recorded input change at its time
    // Clocks change at once, every other input by a nonblocking assignment,
    // so that no register sees a value that the recording gave it after the
    // same edge.
    initial begin
        #0;
        fields = $fscanf(stimulus, "%d %d %h\n", at, index, value);
        while (fields == 3) begin
            if (at > $time) begin
                #(at - $time);
            end
            case (index)
                0: clk = value[0];
                1: ring_clk = value[0];
                2: rst_n <= value[0];
                3: ring_rst_n <= value[0];
                4: rx_tvalid <= value[0];
                5: rx_tdata <= value[511:0];
                6: rx_tkeep <= value[63:0];
                7: rx_tlast <= value[0];
                8: rx_tuser <= value[127:0];
                9: axi_awready <= value[0];
                10: axi_wready <= value[0];
                11: axi_bresp <= value[1:0];
                12: axi_bvalid <= value[0];
                13: ack_ready <= value[0];
                14: ring_in_valid <= value[0];
                15: ring_in_data <= value[63:0];
                default: begin
                    $display("REPLAY FAIL: unknown input %0d at %0t", index, $realtime);
                    $finish;
                end
            endcase
            fields = $fscanf(stimulus, "%d %d %h\n", at, index, value);
        end
        $display("REPLAY FAIL: the stimulus ended at %0t, before the window's end", $realtime);
        $finish;
    end

    // Sample the core outputs at each falling clk edge
    always @(negedge clk) begin
        if (response != 0) begin
            $fwrite(response, "%0t c %h %h %h %h %h %h %h %h %h %h %h %h\n", $realtime, rx_tready,
                    axi_awaddr, axi_awlen, axi_awvalid, axi_wdata, axi_wstrb,
                    axi_wlast, axi_wvalid, axi_bready, ack_data, ack_valid, scan_out);
        end
    end

    // Count the write beats taken inside the window
    always @(posedge clk) begin
        if ($time > window_from && $time <= window_to && axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
            beats = beats + 1;
        end
    end

    // Sample the ring outputs at each falling ring_clk edge
    always @(negedge ring_clk) begin
        if (response != 0) begin
            $fwrite(response, "%0t r %h %h\n", $realtime, ring_out_valid, ring_out_data);
        end
    end

    // Record the pins of every cell over the window
    // OpenSTA takes activity by pin, so each netlist is dumped two levels
    // deep, down to its cells' ports. Icarus gives the pins of one net one
    // identifier, so each change of a net is written once.
    initial begin
        #0;
        #(window_from);
        $display("activity recorded from %0t ps", $realtime);
        $dumpfile(activity_file);
        $dumpvars(2, dut);
        $dumpvars(2, dut.u_bank0);
        $dumpvars(2, dut.u_bank1);
        $dumpvars(2, dut.u_bank2);
        $dumpvars(2, dut.u_bank3);
        #(window_to - window_from);
        $dumpflush;
        $display("activity recorded to %0t ps", $realtime);
        $display("FIGURE window_beats %0d", beats);
        $display("REPLAY DONE");
        $fclose(response);
        response = 0;
        $finish;
    end

endmodule
