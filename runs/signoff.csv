name,figure,value
pimc_branch,bench_rx_latency_cycles,6
pimc_branch,bench_rx_latency_spread_cycles,0
pimc_branch,bench_sample_interval_cycles,16
pimc_branch,bench_through_latency_cycles,3
pimc_branch,bench_tracker_update_cycles,158
pimc_branch,cell_area_um2,9287.52
pimc_branch,core_area_um2,19981.6
pimc_branch,die_area_um2,20634.1
pimc_branch,excepted_endpoints,0
pimc_branch,exceptions,1
pimc_branch,hold_slack_ns,0.01008
pimc_branch,period_ns,1.01725
pimc_branch,power_mw,28.5575
pimc_branch,setup_slack_ns,0.015417
pimc_branch,synth_cells,67567
pimc_branch,timed_endpoints,18838
pimc_branch,wire_length_um,342650
pimc_top,bench_rx_latency_cycles,6
pimc_top,bench_rx_latency_spread_cycles,0
pimc_top,bench_sample_interval_cycles,16
pimc_top,bench_through_latency_cycles,3
pimc_top,bench_tracker_update_cycles,158
pimc_top,cell_area_um2,17169.7
pimc_top,core_area_um2,219353
pimc_top,die_area_um2,221389
pimc_top,excepted_endpoints,304
pimc_top,exceptions,13
pimc_top,hold_slack_ns,0.001289
pimc_top,max_delays_ns,1.017
pimc_top,period_ns,1.01725
pimc_top,power_mw,310.272
pimc_top,setup_slack_ns,-0.011906
pimc_top,synth_cells,84844
pimc_top,timed_endpoints,59883
pimc_top,wire_length_um,1.15596e+06
