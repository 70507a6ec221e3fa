name,figure,value
hrt_tracker,bench_completion_latency_cycles,6
hrt_tracker,bench_completions_per_cycle,0.9996
hrt_tracker,bench_requests_per_cycle,1
hrt_tracker,cell_area_um2,4194.24
hrt_tracker,core_area_um2,7994.51
hrt_tracker,die_area_um2,8189.88
hrt_tracker,excepted_endpoints,0
hrt_tracker,exceptions,1
hrt_tracker,hold_slack_ns,0.010917
hrt_tracker,period_ns,1.176
hrt_tracker,power_mw,16.3291
hrt_tracker,setup_slack_ns,0.127075
hrt_tracker,synth_cells,21062
hrt_tracker,timed_endpoints,32546
hrt_tracker,wire_length_um,172101
hrt_tracker_950,bench_completion_latency_cycles,6
hrt_tracker_950,bench_completions_per_cycle,0.9993
hrt_tracker_950,bench_requests_per_cycle,1
hrt_tracker_950,cell_area_um2,4166.96
hrt_tracker_950,core_area_um2,7994.51
hrt_tracker_950,die_area_um2,8189.88
hrt_tracker_950,excepted_endpoints,0
hrt_tracker_950,exceptions,1
hrt_tracker_950,hold_slack_ns,0.010292
hrt_tracker_950,period_ns,1.052
hrt_tracker_950,power_mw,17.2857
hrt_tracker_950,setup_slack_ns,0.068596
hrt_tracker_950,synth_cells,21109
hrt_tracker_950,timed_endpoints,32546
hrt_tracker_950,wire_length_um,160800
hrt_tracker_950_spares,bench_completion_latency_cycles,6
hrt_tracker_950_spares,bench_completions_per_cycle,0.9993
hrt_tracker_950_spares,bench_requests_per_cycle,1
hrt_tracker_950_spares,cell_area_um2,4237.2
hrt_tracker_950_spares,core_area_um2,7994.51
hrt_tracker_950_spares,die_area_um2,8189.88
hrt_tracker_950_spares,excepted_endpoints,0
hrt_tracker_950_spares,exceptions,1
hrt_tracker_950_spares,hold_slack_ns,0.010845
hrt_tracker_950_spares,period_ns,1.052
hrt_tracker_950_spares,power_mw,17.4441
hrt_tracker_950_spares,setup_slack_ns,0.051361
hrt_tracker_950_spares,synth_cells,21194
hrt_tracker_950_spares,timed_endpoints,32578
hrt_tracker_950_spares,wire_length_um,162137
knifefish_hrt,bench_completion_latency_cycles,6
knifefish_hrt,bench_completions_per_cycle,0.9996
knifefish_hrt,bench_requests_per_cycle,1
knifefish_hrt,cell_area_um2,3601.57
knifefish_hrt,core_area_um2,44315.1
knifefish_hrt,die_area_um2,44315.1
knifefish_hrt,excepted_endpoints,540
knifefish_hrt,exceptions,12
knifefish_hrt,hold_slack_ns,0.012664
knifefish_hrt,max_delays_ns,17.998
knifefish_hrt,period_ns,1.176
knifefish_hrt,power_mw,87.2696
knifefish_hrt,setup_slack_ns,0.054048
knifefish_hrt,synth_cells,13247
knifefish_hrt,timed_endpoints,25432
knifefish_hrt,wire_length_um,269972
knifefish_hrt_1_7,bench_completion_latency_cycles,6
knifefish_hrt_1_7,bench_completions_per_cycle,0.9993
knifefish_hrt_1_7,bench_requests_per_cycle,1
knifefish_hrt_1_7,cell_area_um2,3481.57
knifefish_hrt_1_7,core_area_um2,44315.1
knifefish_hrt_1_7,die_area_um2,44315.1
knifefish_hrt_1_7,excepted_endpoints,552
knifefish_hrt_1_7,exceptions,13
knifefish_hrt_1_7,hold_slack_ns,0.00605
knifefish_hrt_1_7,max_delays_ns,17.577
knifefish_hrt_1_7,period_ns,1.052
knifefish_hrt_1_7,power_mw,93.3847
knifefish_hrt_1_7,setup_slack_ns,0.042757
knifefish_hrt_1_7,synth_cells,13375
knifefish_hrt_1_7,timed_endpoints,25454
knifefish_hrt_1_7,wire_length_um,276380
knifefish_hrt_950,bench_completion_latency_cycles,6
knifefish_hrt_950,bench_completions_per_cycle,0.9993
knifefish_hrt_950,bench_requests_per_cycle,1
knifefish_hrt_950,cell_area_um2,3401.7
knifefish_hrt_950,core_area_um2,44315.1
knifefish_hrt_950,die_area_um2,44315.1
knifefish_hrt_950,excepted_endpoints,540
knifefish_hrt_950,exceptions,12
knifefish_hrt_950,hold_slack_ns,0.001819
knifefish_hrt_950,max_delays_ns,17.577
knifefish_hrt_950,period_ns,1.052
knifefish_hrt_950,power_mw,92.394
knifefish_hrt_950,setup_slack_ns,0.05768
knifefish_hrt_950,synth_cells,13473
knifefish_hrt_950,timed_endpoints,25432
knifefish_hrt_950,wire_length_um,276095
knifefish_hrt_950_spares,bench_completion_latency_cycles,6
knifefish_hrt_950_spares,bench_completions_per_cycle,0.9993
knifefish_hrt_950_spares,bench_requests_per_cycle,1
knifefish_hrt_950_spares,cell_area_um2,3458.81
knifefish_hrt_950_spares,core_area_um2,44315.1
knifefish_hrt_950_spares,die_area_um2,44315.1
knifefish_hrt_950_spares,excepted_endpoints,548
knifefish_hrt_950_spares,exceptions,13
knifefish_hrt_950_spares,hold_slack_ns,0.00608
knifefish_hrt_950_spares,max_delays_ns,17.577
knifefish_hrt_950_spares,period_ns,1.052
knifefish_hrt_950_spares,power_mw,93.3553
knifefish_hrt_950_spares,setup_slack_ns,0.062036
knifefish_hrt_950_spares,synth_cells,13472
knifefish_hrt_950_spares,timed_endpoints,25446
knifefish_hrt_950_spares,wire_length_um,279661
knifefish_hrt_eco1,bench_completion_latency_cycles,6
knifefish_hrt_eco1,bench_completions_per_cycle,0.9996
knifefish_hrt_eco1,bench_requests_per_cycle,1
knifefish_hrt_eco1,cell_area_um2,3612.52
knifefish_hrt_eco1,core_area_um2,44315.1
knifefish_hrt_eco1,die_area_um2,44315.1
knifefish_hrt_eco1,excepted_endpoints,540
knifefish_hrt_eco1,exceptions,12
knifefish_hrt_eco1,hold_slack_ns,0.012655
knifefish_hrt_eco1,max_delays_ns,17.998
knifefish_hrt_eco1,period_ns,1.176
knifefish_hrt_eco1,power_mw,86.9002
knifefish_hrt_eco1,setup_slack_ns,0.034787
knifefish_hrt_eco1,synth_cells,13332
knifefish_hrt_eco1,timed_endpoints,25432
knifefish_hrt_eco1,wire_length_um,290453
knifefish_hrt_eco2,bench_completion_latency_cycles,6
knifefish_hrt_eco2,bench_completions_per_cycle,0.9993
knifefish_hrt_eco2,bench_requests_per_cycle,1
knifefish_hrt_eco2,cell_area_um2,3458.81
knifefish_hrt_eco2,core_area_um2,44315.1
knifefish_hrt_eco2,die_area_um2,44315.1
knifefish_hrt_eco2,excepted_endpoints,548
knifefish_hrt_eco2,exceptions,13
knifefish_hrt_eco2,hold_slack_ns,0.006073
knifefish_hrt_eco2,max_delays_ns,17.577
knifefish_hrt_eco2,period_ns,1.052
knifefish_hrt_eco2,power_mw,93.3561
knifefish_hrt_eco2,setup_slack_ns,0.062033
knifefish_hrt_eco2,synth_cells,13390
knifefish_hrt_eco2,timed_endpoints,25446
knifefish_hrt_eco2,wire_length_um,279982
knifefish_hrt_impl2,bench_completion_latency_cycles,6
knifefish_hrt_impl2,bench_completions_per_cycle,0.9996
knifefish_hrt_impl2,bench_requests_per_cycle,1
knifefish_hrt_impl2,cell_area_um2,3382.05
knifefish_hrt_impl2,core_area_um2,44315.1
knifefish_hrt_impl2,die_area_um2,44315.1
knifefish_hrt_impl2,excepted_endpoints,540
knifefish_hrt_impl2,exceptions,12
knifefish_hrt_impl2,hold_slack_ns,0.002002
knifefish_hrt_impl2,max_delays_ns,17.998
knifefish_hrt_impl2,period_ns,1.176
knifefish_hrt_impl2,power_mw,86.8399
knifefish_hrt_impl2,setup_slack_ns,0.0763
knifefish_hrt_impl2,synth_cells,13332
knifefish_hrt_impl2,timed_endpoints,25432
knifefish_hrt_impl2,wire_length_um,272998
