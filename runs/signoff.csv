name,figure,value
kalix_vwb,bench_checks_per_kcycle,1000
kalix_vwb,bench_cycles,5553
kalix_vwb,bench_drain_lines_per_kcycle,998
kalix_vwb,bench_drain_wait,36
kalix_vwb,bench_forward_wait,93
kalix_vwb,bench_idle_end_ns,5052
kalix_vwb,bench_idle_start_ns,4596
kalix_vwb,bench_probe_latency_cycles,7
kalix_vwb,bench_probe_latency_spread_cycles,0
kalix_vwb,bench_probes_per_kcycle,2000
kalix_vwb,bench_store_lines_per_kcycle,1000
kalix_vwb,bench_window_end_ns,4060
kalix_vwb,bench_window_start_ns,419
kalix_vwb,cell_area_um2,6395.79
kalix_vwb,core_area_um2,112733
kalix_vwb,die_area_um2,112958
kalix_vwb,excepted_endpoints,128
kalix_vwb,exceptions,20
kalix_vwb,hold_slack_ns,0.008516
kalix_vwb,max_delays_ns,4.909
kalix_vwb,period_ns,0.909
kalix_vwb,power_mw,139.579
kalix_vwb,setup_slack_ns,0.015678
kalix_vwb,synth_cells,20811
kalix_vwb,timed_endpoints,43892
kalix_vwb,wire_length_um,1.46388e+06
kalix_vwb_eco1,bench_checks_per_kcycle,1000
kalix_vwb_eco1,bench_cycles,5553
kalix_vwb_eco1,bench_drain_lines_per_kcycle,998
kalix_vwb_eco1,bench_drain_wait,36
kalix_vwb_eco1,bench_forward_wait,93
kalix_vwb_eco1,bench_idle_end_ns,5552
kalix_vwb_eco1,bench_idle_start_ns,5051
kalix_vwb_eco1,bench_probe_latency_cycles,7
kalix_vwb_eco1,bench_probe_latency_spread_cycles,0
kalix_vwb_eco1,bench_probes_per_kcycle,2000
kalix_vwb_eco1,bench_store_lines_per_kcycle,1000
kalix_vwb_eco1,bench_window_end_ns,4461
kalix_vwb_eco1,bench_window_start_ns,460
kalix_vwb_eco1,cell_area_um2,6176.98
kalix_vwb_eco1,core_area_um2,112733
kalix_vwb_eco1,die_area_um2,112958
kalix_vwb_eco1,excepted_endpoints,128
kalix_vwb_eco1,exceptions,20
kalix_vwb_eco1,hold_slack_ns,0.005711
kalix_vwb_eco1,max_delays_ns,5
kalix_vwb_eco1,period_ns,1
kalix_vwb_eco1,power_mw,125.422
kalix_vwb_eco1,setup_slack_ns,0.045681
kalix_vwb_eco1,synth_cells,20800
kalix_vwb_eco1,timed_endpoints,43884
kalix_vwb_eco1,wire_length_um,1.44919e+06
vwb_bank,bench_checks_per_kcycle,1000
vwb_bank,bench_cycles,5553
vwb_bank,bench_drain_lines_per_kcycle,998
vwb_bank,bench_drain_wait,36
vwb_bank,bench_forward_wait,93
vwb_bank,bench_idle_end_ns,5052
vwb_bank,bench_idle_start_ns,4596
vwb_bank,bench_probe_latency_cycles,7
vwb_bank,bench_probe_latency_spread_cycles,0
vwb_bank,bench_probes_per_kcycle,2000
vwb_bank,bench_store_lines_per_kcycle,1000
vwb_bank,bench_window_end_ns,4060
vwb_bank,bench_window_start_ns,419
vwb_bank,cell_area_um2,2969.06
vwb_bank,core_area_um2,8650.37
vwb_bank,die_area_um2,9056.98
vwb_bank,excepted_endpoints,0
vwb_bank,exceptions,3
vwb_bank,hold_slack_ns,0.003865
vwb_bank,period_ns,0.909
vwb_bank,power_mw,13.0177
vwb_bank,setup_slack_ns,0.054247
vwb_bank,synth_cells,15486
vwb_bank,timed_endpoints,29005
vwb_bank,wire_length_um,195879
vwb_bank_eco1,bench_checks_per_kcycle,1000
vwb_bank_eco1,bench_cycles,5553
vwb_bank_eco1,bench_drain_lines_per_kcycle,998
vwb_bank_eco1,bench_drain_wait,36
vwb_bank_eco1,bench_forward_wait,93
vwb_bank_eco1,bench_idle_end_ns,5552
vwb_bank_eco1,bench_idle_start_ns,5051
vwb_bank_eco1,bench_probe_latency_cycles,7
vwb_bank_eco1,bench_probe_latency_spread_cycles,0
vwb_bank_eco1,bench_probes_per_kcycle,2000
vwb_bank_eco1,bench_store_lines_per_kcycle,1000
vwb_bank_eco1,bench_window_end_ns,4461
vwb_bank_eco1,bench_window_start_ns,460
vwb_bank_eco1,cell_area_um2,2965.85
vwb_bank_eco1,core_area_um2,8650.37
vwb_bank_eco1,die_area_um2,9056.98
vwb_bank_eco1,excepted_endpoints,0
vwb_bank_eco1,exceptions,3
vwb_bank_eco1,hold_slack_ns,0.004289
vwb_bank_eco1,period_ns,1
vwb_bank_eco1,power_mw,11.8575
vwb_bank_eco1,setup_slack_ns,0.067352
vwb_bank_eco1,synth_cells,15454
vwb_bank_eco1,timed_endpoints,29005
vwb_bank_eco1,wire_length_um,194255
