// Testbench with the discard decision probes

module kagu_rxe_probe_tb;

    import rxe_tb_pkg::*;

    // Wrap the bench, because the bench that sign-off runs must not reach inside its design
    kagu_rxe_tb bench ();

    initial begin
        decision_probe = 1;
    end

    // Watch each bank's discard decision where DECIDE registers it into ISSUE
    // The count runs to the first edge that sees the decision there, as header to AW counts to the first edge
    // that sees axi_awvalid.
    rxe_tb_drop_probe #(.BANK(0)) u_probe0 (
        .clk       (bench.clk),
        .cycle     (bench.cycle),
        .started   (bench.started),
        .rst_n     (bench.dut.u_bank0.u_lookup.rst_n),
        .valid     (bench.dut.u_bank0.u_lookup.issue_valid),
        .init      (bench.dut.u_bank0.u_lookup.issue_init),
        .place     (bench.dut.u_bank0.u_lookup.issue_place),
        .duplicate (bench.dut.u_bank0.u_lookup.issue_duplicate),
        .beyond    (bench.dut.u_bank0.u_lookup.issue_beyond),
        .refused   (bench.dut.u_bank0.u_lookup.issue_refused),
        .flow      (bench.dut.u_bank0.u_lookup.issue_flow),
        .psn       (bench.dut.u_bank0.u_lookup.issue_psn)
    );

    rxe_tb_drop_probe #(.BANK(1)) u_probe1 (
        .clk       (bench.clk),
        .cycle     (bench.cycle),
        .started   (bench.started),
        .rst_n     (bench.dut.u_bank1.u_lookup.rst_n),
        .valid     (bench.dut.u_bank1.u_lookup.issue_valid),
        .init      (bench.dut.u_bank1.u_lookup.issue_init),
        .place     (bench.dut.u_bank1.u_lookup.issue_place),
        .duplicate (bench.dut.u_bank1.u_lookup.issue_duplicate),
        .beyond    (bench.dut.u_bank1.u_lookup.issue_beyond),
        .refused   (bench.dut.u_bank1.u_lookup.issue_refused),
        .flow      (bench.dut.u_bank1.u_lookup.issue_flow),
        .psn       (bench.dut.u_bank1.u_lookup.issue_psn)
    );

    rxe_tb_drop_probe #(.BANK(2)) u_probe2 (
        .clk       (bench.clk),
        .cycle     (bench.cycle),
        .started   (bench.started),
        .rst_n     (bench.dut.u_bank2.u_lookup.rst_n),
        .valid     (bench.dut.u_bank2.u_lookup.issue_valid),
        .init      (bench.dut.u_bank2.u_lookup.issue_init),
        .place     (bench.dut.u_bank2.u_lookup.issue_place),
        .duplicate (bench.dut.u_bank2.u_lookup.issue_duplicate),
        .beyond    (bench.dut.u_bank2.u_lookup.issue_beyond),
        .refused   (bench.dut.u_bank2.u_lookup.issue_refused),
        .flow      (bench.dut.u_bank2.u_lookup.issue_flow),
        .psn       (bench.dut.u_bank2.u_lookup.issue_psn)
    );

    rxe_tb_drop_probe #(.BANK(3)) u_probe3 (
        .clk       (bench.clk),
        .cycle     (bench.cycle),
        .started   (bench.started),
        .rst_n     (bench.dut.u_bank3.u_lookup.rst_n),
        .valid     (bench.dut.u_bank3.u_lookup.issue_valid),
        .init      (bench.dut.u_bank3.u_lookup.issue_init),
        .place     (bench.dut.u_bank3.u_lookup.issue_place),
        .duplicate (bench.dut.u_bank3.u_lookup.issue_duplicate),
        .beyond    (bench.dut.u_bank3.u_lookup.issue_beyond),
        .refused   (bench.dut.u_bank3.u_lookup.issue_refused),
        .flow      (bench.dut.u_bank3.u_lookup.issue_flow),
        .psn       (bench.dut.u_bank3.u_lookup.issue_psn)
    );

endmodule
