{
  "top": "kagu_rxe",
  "files": [
    "rtl/rxe_fifo.sv", "rtl/rxe_clock_gate.sv", "rtl/rxe_rf_128x64.sv",
    "rtl/rxe_ram_64x256.sv", "rtl/rxe_lookup_thermometer.sv", "rtl/rxe_lookup_range.sv",
    "rtl/rxe_lookup_prefix.sv", "rtl/rxe_lookup_search.sv", "rtl/rxe_tracker.sv",
    "rtl/rxe_lookup.sv", "rtl/rxe_staging.sv", "rtl/rxe_writeback.sv",
    "rtl/rxe_ack_queue.sv", "rtl/rxe_bank_credits.sv", "rtl/rxe_bank_input.sv",
    "rtl/rxe_bank.sv", "rtl/rxe_sync.sv", "rtl/rxe_reset_sync.sv", "rtl/rxe_ram_256x64.sv",
    "rtl/rxe_config_cdc.sv", "rtl/rxe_status_cdc.sv", "rtl/rxe_reg_ring.sv",
    "rtl/rxe_rx_steer.sv", "rtl/rxe_port_pair.sv", "rtl/rxe_wb_arbiter.sv", "rtl/rxe_top_write_data.sv",
    "rtl/rxe_cpl_queue.sv", "rtl/rxe_ack_merge.sv", "rtl/rxe_top_status.sv",
    "rtl/kagu_rxe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.94118, "target_ns": 0.94118},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kagu_rxe_tb",
    "files": ["tb/rxe_tb_pkg.sv", "tb/rxe_tb_rx_source.sv", "tb/rxe_tb_axi_slave.sv",
              "tb/rxe_tb_ack_sink.sv", "tb/rxe_tb_ring_master.sv", "tb/kagu_rxe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=idle", "+test=window", "+test=tracker",
                 "+test=order +seed=1", "+test=order +seed=2",
                 "+test=wake", "+test=core_reset", "+test=ring_reset", "+test=backlog",
                 "+test=psn",
                 "+test=reset_min +seed=1 +minimum_reset +verilator+rand+reset+2 +verilator+seed+1"]
  },
  "spec": "doc/interface.rst",
  "model": "model/rxe_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_64x256", "fakeram_256x64", "rxe_bank"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/kagu_rxe.func.sdc"]},
  "goal": {"figure": "bench_payload_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
