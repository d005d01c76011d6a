// AXI4 write slave with host memory checks

module rxe_tb_axi_slave (
    input  logic         clk,
    input  logic         rst_n,
    input  longint       cycle,
    input  logic [63:0]  axi_awaddr,
    input  logic [7:0]   axi_awlen,
    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [511:0] axi_wdata,
    input  logic [63:0]  axi_wstrb,
    input  logic         axi_wlast,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    output logic [1:0]   axi_bresp,
    output logic         axi_bvalid,
    input  logic         axi_bready
);

    import rxe_tb_pkg::*;

    int     beats_open;
    longint aw_since;
    bit     aw_waiting;
    longint aw_unstalled;
    int     aw_stalls;
    longint b_due[$];
    bit     b_error[$];
    int     w_left[$];
    bit     w_error[$];
    longint last_due;
    bit     verbose;
    logic [71:0]  aw_held;
    logic [576:0] w_held;
    bit     aw_stalled;
    bit     w_stalled;

    initial begin
        verbose = $test$plusargs("verbose");
        aw_held = '0;
        w_held = '0;
        aw_stalled = 0;
        w_stalled = 0;
        beats_open = 0;
        aw_since = 0;
        aw_waiting = 0;
        aw_unstalled = 0;
        aw_stalls = 0;
        last_due = 0;
        axi_awready = 0;
        axi_wready = 0;
        axi_bresp = 2'b00;
        axi_bvalid = 0;
    end

    function automatic bit chance(int percent);
        return ($urandom % 100) < 32'(percent);
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            aw_stalled = 0;
            w_stalled = 0;
            beats_open = 0;
            aw_waiting = 0;
            aw_stalls = 0;
            last_due = 0;
            b_due.delete();
            b_error.delete();
            w_left.delete();
            w_error.delete();
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
            axi_bvalid <= 1'b0;
        end else begin

            if (verbose && (axi_wvalid || axi_awvalid)) begin
                $display("cycle %0d awvalid %0d awready %0d wvalid %0d wready %0d wlast %0d wstrb %h data %h", cycle,
                         axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_wlast, axi_wstrb, axi_wdata[63:0]);
            end

            // Check held AW and W payloads
            if (aw_stalled && (!axi_awvalid || {axi_awaddr, axi_awlen} !== aw_held)) begin
                board.fail("AW changed or dropped before AWREADY");
            end
            if (w_stalled && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} !== w_held)) begin
                board.fail("W changed or dropped before WREADY");
            end
            aw_stalled = axi_awvalid && !axi_awready;
            aw_held = {axi_awaddr, axi_awlen};
            w_stalled = axi_wvalid && !axi_wready;
            w_held = {axi_wdata, axi_wstrb, axi_wlast};

            // Take B first, so that a record's AW in the same cycle counts as later.
            if (axi_bvalid && axi_bready) begin
                if (verbose) begin
                    $display("cycle %0d B %0d", cycle, axi_bresp);
                end
                board.on_b(axi_bresp, cycle);
                void'(b_due.pop_front());
                void'(b_error.pop_front());
            end

            // Take AW, with the cycle in which it would have started had no address ahead of it in the same
            // unbroken run of AWVALID waited for AWREADY
            if (!axi_awvalid) begin
                aw_stalls = 0;
            end
            if (axi_awvalid && !aw_waiting) begin
                aw_since = cycle;
                aw_unstalled = cycle - longint'(aw_stalls);
                aw_waiting = 1;
            end
            if (axi_awvalid && !axi_awready) begin
                aw_stalls++;
            end
            if (axi_awvalid && axi_awready) begin
                bit error;
                if ($isunknown({axi_awaddr, axi_awlen})) begin
                    board.fail("AW address or length unknown");
                end
                if (verbose) begin
                    $display("cycle %0d AW %h len %0d", cycle, axi_awaddr, axi_awlen);
                end
                error = board.on_aw(axi_awaddr, axi_awlen, cycle, aw_since, aw_unstalled);
                w_left.push_back(int'(axi_awlen) + 1);
                w_error.push_back(error);
                beats_open += int'(axi_awlen) + 1;
                aw_waiting = 0;
            end

            // Take W
            if (axi_wvalid && axi_wready) begin
                if ($isunknown({axi_wstrb, axi_wlast})) begin
                    board.fail("W strobes or last unknown");
                end
                if (verbose) begin
                    $display("cycle %0d W strobe %h last %0d data %h", cycle, axi_wstrb, axi_wlast, axi_wdata[63:0]);
                end
                board.on_w(axi_wdata, axi_wstrb, axi_wlast, cycle);
                beats_open--;
                w_left[0]--;
                if (w_left[0] == 0) begin
                    longint due;
                    due = cycle + longint'(board.b_min) + longint'($urandom % (board.b_max - board.b_min + 1));
                    if (due < last_due) begin
                        due = last_due;
                    end
                    last_due = due;
                    b_due.push_back(due);
                    b_error.push_back(w_error[0]);
                    void'(w_left.pop_front());
                    void'(w_error.pop_front());
                end
            end

            // Return B in order after its delay
            if (!(axi_bvalid && !axi_bready)) begin
                if (b_due.size() > 0 && b_due[0] <= cycle) begin
                    axi_bvalid <= 1'b1;
                    axi_bresp <= b_error[0] ? 2'b10 : 2'b00;
                end else begin
                    axi_bvalid <= 1'b0;
                end
            end

            // Draw the readies, W only behind an AW, and in wait_valid mode only for a valid that is still waiting
            // An always-ready slave holds both high, so that W never waits for the AW count.
            if (board.always_ready) begin
                axi_awready <= 1'b1;
                axi_wready <= 1'b1;
            end else begin
                axi_awready <= !board.stall && chance(board.aw_percent) && (!board.wait_valid || (axi_awvalid && !axi_awready));
                axi_wready <= !board.stall && beats_open > 0 && chance(board.w_percent) && (!board.wait_valid || (axi_wvalid && !axi_wready));
            end
        end
    end

endmodule
