// Power stimulus recorder

`timescale 1ns/1ps

module power_tb;

    string  stimulus_file;
    string  response_file;
    integer stimulus;
    integer response;

    kagu_rxe_tb bench ();

    // Open both files and write the inputs as they stand before the first clock edge
    initial begin
        stimulus = 0;
        response = 0;
        if ($value$plusargs("stimulus_file=%s", stimulus_file) && $value$plusargs("response_file=%s", response_file)) begin
            #0.001;
            $timeformat(-12, 0, "", 0);
            stimulus = $fopen(stimulus_file, "w");
            response = $fopen(response_file, "w");
            $fwrite(stimulus, "%0t 0 %h\n", $realtime, bench.clk);
            $fwrite(stimulus, "%0t 1 %h\n", $realtime, bench.ring_clk);
            $fwrite(stimulus, "%0t 2 %h\n", $realtime, bench.rst_n);
            $fwrite(stimulus, "%0t 3 %h\n", $realtime, bench.ring_rst_n);
            $fwrite(stimulus, "%0t 4 %h\n", $realtime, bench.rx_tvalid);
            $fwrite(stimulus, "%0t 5 %h\n", $realtime, bench.rx_tdata);
            $fwrite(stimulus, "%0t 6 %h\n", $realtime, bench.rx_tkeep);
            $fwrite(stimulus, "%0t 7 %h\n", $realtime, bench.rx_tlast);
            $fwrite(stimulus, "%0t 8 %h\n", $realtime, bench.rx_tuser);
            $fwrite(stimulus, "%0t 9 %h\n", $realtime, bench.axi_awready);
            $fwrite(stimulus, "%0t 10 %h\n", $realtime, bench.axi_wready);
            $fwrite(stimulus, "%0t 11 %h\n", $realtime, bench.axi_bresp);
            $fwrite(stimulus, "%0t 12 %h\n", $realtime, bench.axi_bvalid);
            $fwrite(stimulus, "%0t 13 %h\n", $realtime, bench.ack_ready);
            $fwrite(stimulus, "%0t 14 %h\n", $realtime, bench.ring_in_valid);
            $fwrite(stimulus, "%0t 15 %h\n", $realtime, bench.ring_in_data);
        end
    end

    // Record every input change with its time
    always @(bench.clk)           if (stimulus != 0) $fwrite(stimulus, "%0t 0 %h\n", $realtime, bench.clk);
    always @(bench.ring_clk)      if (stimulus != 0) $fwrite(stimulus, "%0t 1 %h\n", $realtime, bench.ring_clk);
    always @(bench.rst_n)         if (stimulus != 0) $fwrite(stimulus, "%0t 2 %h\n", $realtime, bench.rst_n);
    always @(bench.ring_rst_n)    if (stimulus != 0) $fwrite(stimulus, "%0t 3 %h\n", $realtime, bench.ring_rst_n);
    always @(bench.rx_tvalid)     if (stimulus != 0) $fwrite(stimulus, "%0t 4 %h\n", $realtime, bench.rx_tvalid);
    always @(bench.rx_tdata)      if (stimulus != 0) $fwrite(stimulus, "%0t 5 %h\n", $realtime, bench.rx_tdata);
    always @(bench.rx_tkeep)      if (stimulus != 0) $fwrite(stimulus, "%0t 6 %h\n", $realtime, bench.rx_tkeep);
    always @(bench.rx_tlast)      if (stimulus != 0) $fwrite(stimulus, "%0t 7 %h\n", $realtime, bench.rx_tlast);
    always @(bench.rx_tuser)      if (stimulus != 0) $fwrite(stimulus, "%0t 8 %h\n", $realtime, bench.rx_tuser);
    always @(bench.axi_awready)   if (stimulus != 0) $fwrite(stimulus, "%0t 9 %h\n", $realtime, bench.axi_awready);
    always @(bench.axi_wready)    if (stimulus != 0) $fwrite(stimulus, "%0t 10 %h\n", $realtime, bench.axi_wready);
    always @(bench.axi_bresp)     if (stimulus != 0) $fwrite(stimulus, "%0t 11 %h\n", $realtime, bench.axi_bresp);
    always @(bench.axi_bvalid)    if (stimulus != 0) $fwrite(stimulus, "%0t 12 %h\n", $realtime, bench.axi_bvalid);
    always @(bench.ack_ready)     if (stimulus != 0) $fwrite(stimulus, "%0t 13 %h\n", $realtime, bench.ack_ready);
    always @(bench.ring_in_valid) if (stimulus != 0) $fwrite(stimulus, "%0t 14 %h\n", $realtime, bench.ring_in_valid);
    always @(bench.ring_in_data)  if (stimulus != 0) $fwrite(stimulus, "%0t 15 %h\n", $realtime, bench.ring_in_data);

    // Sample the core outputs at each falling clk edge
    always @(negedge bench.clk) begin
        if (response != 0) begin
            $fwrite(response, "%0t c %h %h %h %h %h %h %h %h %h %h %h %h\n", $realtime, bench.rx_tready,
                    bench.axi_awaddr, bench.axi_awlen, bench.axi_awvalid, bench.axi_wdata, bench.axi_wstrb,
                    bench.axi_wlast, bench.axi_wvalid, bench.axi_bready, bench.ack_data, bench.ack_valid,
                    bench.scan_out);
        end
    end

    // Sample the ring outputs at each falling ring_clk edge
    always @(negedge bench.ring_clk) begin
        if (response != 0) begin
            $fwrite(response, "%0t r %h %h\n", $realtime, bench.ring_out_valid, bench.ring_out_data);
        end
    end

    final begin
        if (stimulus != 0) begin
            $fclose(stimulus);
            $fclose(response);
        end
    end

endmodule
