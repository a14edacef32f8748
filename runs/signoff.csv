name,figure,value
rbf_lanes,bench_latency_cycles,13
rbf_lanes,bench_samples_in_per_cycle,8
rbf_lanes,bench_samples_out_per_cycle,8
rbf_lanes,bench_steady_end_ns,208510
rbf_lanes,bench_steady_start_ns,192726
rbf_lanes,cell_area_um2,557523
rbf_lanes,core_area_um2,1.34632e+06
rbf_lanes,die_area_um2,1.3663e+06
rbf_lanes,excepted_endpoints,6744
rbf_lanes,exceptions,8
rbf_lanes,hold_slack_ns,0.040475
rbf_lanes,max_delays_ns,24
rbf_lanes,period_ns,8.333
rbf_lanes,power_mw,18.5446
rbf_lanes,setup_slack_ns,1.04605
rbf_lanes,synth_cells,31284
rbf_lanes,timed_endpoints,24155
rbf_lanes,wire_length_um,1.48446e+06
rbf_top,bench_latency_cycles,13
rbf_top,bench_samples_in_per_cycle,8
rbf_top,bench_samples_out_per_cycle,8
rbf_top,bench_steady_end_ns,208510
rbf_top,bench_steady_start_ns,192726
rbf_top,cell_area_um2,162739
rbf_top,core_area_um2,6.36841e+06
rbf_top,die_area_um2,6.41204e+06
rbf_top,excepted_endpoints,1600
rbf_top,exceptions,20
rbf_top,hold_slack_ns,0.048939
rbf_top,max_delays_ns,32
rbf_top,period_ns,8.333
rbf_top,power_mw,83.9925
rbf_top,setup_slack_ns,0.717099
rbf_top,synth_cells,6611
rbf_top,timed_endpoints,8028
rbf_top,wire_length_um,1.09188e+06
rbf_top_eco,bench_latency_cycles,13
rbf_top_eco,bench_samples_in_per_cycle,8
rbf_top_eco,bench_samples_out_per_cycle,8
rbf_top_eco,bench_steady_end_ns,208510
rbf_top_eco,bench_steady_start_ns,192726
rbf_top_eco,cell_area_um2,165021
rbf_top_eco,core_area_um2,6.36841e+06
rbf_top_eco,die_area_um2,6.41204e+06
rbf_top_eco,excepted_endpoints,1634
rbf_top_eco,exceptions,20
rbf_top_eco,hold_slack_ns,0.048782
rbf_top_eco,max_delays_ns,32
rbf_top_eco,period_ns,8.333
rbf_top_eco,power_mw,84.1261
rbf_top_eco,setup_slack_ns,0.7171
rbf_top_eco,synth_cells,6720
rbf_top_eco,timed_endpoints,8130
rbf_top_eco,wire_length_um,1.10238e+06
