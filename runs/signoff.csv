name,figure,value
vwb_bank,bench_checks_per_kcycle,1000
vwb_bank,bench_cycles,5553
vwb_bank,bench_drain_lines_per_kcycle,998
vwb_bank,bench_idle_end_ns,5552
vwb_bank,bench_idle_start_ns,5051
vwb_bank,bench_probe_latency_cycles,7
vwb_bank,bench_probe_latency_spread_cycles,0
vwb_bank,bench_probes_per_kcycle,2000
vwb_bank,bench_store_lines_per_kcycle,1000
vwb_bank,bench_window_end_ns,4461
vwb_bank,bench_window_start_ns,460
vwb_bank,cell_area_um2,3236.26
vwb_bank,core_area_um2,8650.37
vwb_bank,die_area_um2,9056.98
vwb_bank,excepted_endpoints,0
vwb_bank,exceptions,3
vwb_bank,hold_slack_ns,0.008382
vwb_bank,period_ns,1
vwb_bank,power_mw,12.1702
vwb_bank,setup_slack_ns,0.130459
vwb_bank,synth_cells,15048
vwb_bank,timed_endpoints,28985
vwb_bank,wire_length_um,179427
