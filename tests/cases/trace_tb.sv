// Output trace of the testbench

module rxe_trace_tb;

    kagu_rxe_tb bench ();

    // Every output of the engine, sampled at both clocks
    logic [983:0] outputs;
    logic [983:0] last;
    string         path;
    int            file;
    bit            open;
    longint        core_edges;
    longint        ring_edges;

    assign outputs = {bench.rx_tready,
                      bench.axi_awaddr, bench.axi_awlen, bench.axi_awvalid,
                      bench.axi_wdata, bench.axi_wstrb, bench.axi_wlast, bench.axi_wvalid,
                      bench.axi_bready,
                      bench.ack_data, bench.ack_valid,
                      bench.ring_out_valid, bench.ring_out_data,
                      bench.scan_out};

    initial begin
        open = 0;
        core_edges = 0;
        ring_edges = 0;
        if ($value$plusargs("trace=%s", path)) begin
            file = $fopen(path, "w");
            open = file != 0;
            if (!open) begin
                $display("trace: cannot write %s", path);
                $finish;
            end
        end
    end

    // Write a line whenever an output differs from the last line
    task automatic sample();
        if (open && outputs !== last) begin
            $fwrite(file, "%0t %h\n", $time, outputs);
            last = outputs;
        end
    endtask

    always @(posedge bench.clk) begin
        core_edges++;
        sample();
    end

    always @(posedge bench.ring_clk) begin
        ring_edges++;
        sample();
    end

    final begin
        if (open) begin
            $fclose(file);
            $display("trace: %0d clk and %0d ring_clk edges sampled", core_edges, ring_edges);
        end
    end

endmodule
