name,figure,value
cfr_stage,bench_chain_latency_cycles,1145
cfr_stage,bench_obs_latency_cycles,4
cfr_stage,bench_samples_per_kcycle,1000
cfr_stage,bench_workload_end_ns,238574
cfr_stage,bench_workload_start_ns,180363
cfr_stage,cell_area_um2,487459
cfr_stage,core_area_um2,1.43751e+06
cfr_stage,die_area_um2,1.49283e+06
cfr_stage,excepted_endpoints,348
cfr_stage,exceptions,7
cfr_stage,hold_slack_ns,0.079914
cfr_stage,max_delays_ns,8.138
cfr_stage,period_ns,8.138
cfr_stage,power_mw,36.6567
cfr_stage,setup_slack_ns,0.291266
cfr_stage,synth_cells,31196
cfr_stage,timed_endpoints,20578
cfr_stage,wire_length_um,1.48261e+06
cfr_stage-eco1,bench_chain_latency_cycles,1145
cfr_stage-eco1,bench_obs_latency_cycles,4
cfr_stage-eco1,bench_samples_per_kcycle,1000
cfr_stage-eco1,bench_workload_end_ns,238574
cfr_stage-eco1,bench_workload_start_ns,180363
cfr_stage-eco1,cell_area_um2,620679
cfr_stage-eco1,core_area_um2,1.64199e+06
cfr_stage-eco1,die_area_um2,1.69982e+06
cfr_stage-eco1,excepted_endpoints,348
cfr_stage-eco1,exceptions,7
cfr_stage-eco1,hold_slack_ns,0.084564
cfr_stage-eco1,max_delays_ns,8.138
cfr_stage-eco1,period_ns,8.138
cfr_stage-eco1,power_mw,50.8015
cfr_stage-eco1,setup_slack_ns,0.202409
cfr_stage-eco1,synth_cells,45027
cfr_stage-eco1,timed_endpoints,21886
cfr_stage-eco1,wire_length_um,1.761e+06
cfr_top,bench_chain_latency_cycles,1145
cfr_top,bench_obs_latency_cycles,4
cfr_top,bench_samples_per_kcycle,1000
cfr_top,bench_workload_end_ns,238574
cfr_top,bench_workload_start_ns,180363
cfr_top,cell_area_um2,388443
cfr_top,chain_latency_spread,0
cfr_top,core_area_um2,7.42714e+06
cfr_top,die_area_um2,7.6188e+06
cfr_top,excepted_endpoints,380
cfr_top,exceptions,11
cfr_top,hold_slack_ns,0.13704
cfr_top,max_delays_ns,28.138
cfr_top,own_power_mw,19.3076
cfr_top,period_ns,8.138
cfr_top,power_mw,165.935
cfr_top,setup_slack_ns,0.60411
cfr_top,synth_cells,17260
cfr_top,timed_endpoints,16962
cfr_top,wire_length_um,1.15982e+06
cfr_top-eco1,bench_chain_latency_cycles,1145
cfr_top-eco1,bench_obs_latency_cycles,4
cfr_top-eco1,bench_samples_per_kcycle,1000
cfr_top-eco1,bench_workload_end_ns,238574
cfr_top-eco1,bench_workload_start_ns,180363
cfr_top-eco1,cell_area_um2,425041
cfr_top-eco1,chain_latency_spread,0
cfr_top-eco1,core_area_um2,8.40277e+06
cfr_top-eco1,die_area_um2,8.59763e+06
cfr_top-eco1,excepted_endpoints,380
cfr_top-eco1,exceptions,11
cfr_top-eco1,hold_slack_ns,0.057139
cfr_top-eco1,max_delays_ns,28.138
cfr_top-eco1,period_ns,8.138
cfr_top-eco1,power_mw,229.554
cfr_top-eco1,setup_slack_ns,0.69992
cfr_top-eco1,synth_cells,23422
cfr_top-eco1,timed_endpoints,17202
cfr_top-eco1,wire_length_um,1.23819e+06
