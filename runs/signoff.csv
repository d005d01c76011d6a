name,figure,value
kagu_rxe,bench_cycles,23467
kagu_rxe,bench_drop_latency_cycles,12
kagu_rxe,bench_idle_from_ns,403
kagu_rxe,bench_idle_to_ns,6055
kagu_rxe,bench_latency_cycles,11
kagu_rxe,bench_payload_gbps,413.5
kagu_rxe,bench_workload_from_ns,807
kagu_rxe,bench_workload_to_ns,18106
kagu_rxe,cell_area_um2,13033.7
kagu_rxe,core_area_um2,204887
kagu_rxe,die_area_um2,209154
kagu_rxe,excepted_endpoints,1514
kagu_rxe,exceptions,17
kagu_rxe,hold_slack_ns,0.000255
kagu_rxe,max_delays_ns,7.92349
kagu_rxe,period_ns,0.94118
kagu_rxe,power_mw,386.86
kagu_rxe,setup_slack_ns,-0.091824
kagu_rxe,synth_cells,41707
kagu_rxe,timed_endpoints,65344
kagu_rxe,wire_length_um,1.8684e+06
rxe_bank,bench_cycles,18652
rxe_bank,bench_drop_latency_cycles,12
rxe_bank,bench_idle_from_ns,403
rxe_bank,bench_idle_to_ns,6055
rxe_bank,bench_latency_cycles,11
rxe_bank,bench_payload_gbps,523.7
rxe_bank,bench_workload_from_ns,807
rxe_bank,bench_workload_to_ns,14583
rxe_bank,cell_area_um2,6640.56
rxe_bank,core_area_um2,31368.9
rxe_bank,die_area_um2,31760.6
rxe_bank,excepted_endpoints,8
rxe_bank,exceptions,5
rxe_bank,hold_slack_ns,0.003043
rxe_bank,period_ns,0.94118
rxe_bank,power_mw,66.2933
rxe_bank,setup_slack_ns,0.001406
rxe_bank,synth_cells,34564
rxe_bank,timed_endpoints,36012
rxe_bank,wire_length_um,467145
rxe_bank.rev1,bench_cycles,18652
rxe_bank.rev1,bench_drop_latency_cycles,12
rxe_bank.rev1,bench_idle_from_ns,403
rxe_bank.rev1,bench_idle_to_ns,6055
rxe_bank.rev1,bench_latency_cycles,11
rxe_bank.rev1,bench_payload_gbps,523.7
rxe_bank.rev1,bench_workload_from_ns,807
rxe_bank.rev1,bench_workload_to_ns,14583
rxe_bank.rev1,cell_area_um2,6648.22
rxe_bank.rev1,core_area_um2,31368.9
rxe_bank.rev1,die_area_um2,31760.6
rxe_bank.rev1,eco_cells_added_moved,79
rxe_bank.rev1,excepted_endpoints,8
rxe_bank.rev1,exceptions,5
rxe_bank.rev1,hold_slack_ns,0.002972
rxe_bank.rev1,period_ns,0.94118
rxe_bank.rev1,power_mw,66.2999
rxe_bank.rev1,setup_slack_ns,0.001648
rxe_bank.rev1,synth_cells,34711
rxe_bank.rev1,timed_endpoints,36028
rxe_bank.rev1,wire_length_um,468199
