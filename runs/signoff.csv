name,figure,value
rbf_lanes,bench_latency_cycles,13
rbf_lanes,bench_samples_in_per_cycle,8
rbf_lanes,bench_samples_out_per_cycle,8
rbf_lanes,bench_steady_end_ns,208510
rbf_lanes,bench_steady_start_ns,192726
rbf_lanes,cell_area_um2,508823
rbf_lanes,core_area_um2,1.22645e+06
rbf_lanes,die_area_um2,1.24552e+06
rbf_lanes,excepted_endpoints,6888
rbf_lanes,exceptions,9
rbf_lanes,hold_slack_ns,0.068083
rbf_lanes,max_delays_ns,24
rbf_lanes,period_ns,8.333
rbf_lanes,power_mw,36.2534
rbf_lanes,setup_slack_ns,0.902123
rbf_lanes,synth_cells,23674
rbf_lanes,timed_endpoints,28652
rbf_lanes,wire_length_um,1.27796e+06
rbf_lanes_133,bench_latency_cycles,13
rbf_lanes_133,bench_samples_in_per_cycle,8
rbf_lanes_133,bench_samples_out_per_cycle,8
rbf_lanes_133,bench_steady_end_ns,206229
rbf_lanes_133,bench_steady_start_ns,192024
rbf_lanes_133,cell_area_um2,508823
rbf_lanes_133,core_area_um2,1.22645e+06
rbf_lanes_133,die_area_um2,1.24552e+06
rbf_lanes_133,excepted_endpoints,6888
rbf_lanes_133,exceptions,9
rbf_lanes_133,hold_slack_ns,0.068083
rbf_lanes_133,max_delays_ns,23.6
rbf_lanes_133,period_ns,7.5
rbf_lanes_133,power_mw,40.2848
rbf_lanes_133,setup_slack_ns,0.069122
rbf_lanes_133,synth_cells,23674
rbf_lanes_133,timed_endpoints,28652
rbf_lanes_133,wire_length_um,1.27796e+06
rbf_top,bench_latency_cycles,13
rbf_top,bench_samples_in_per_cycle,8
rbf_top,bench_samples_out_per_cycle,8
rbf_top,bench_steady_end_ns,208510
rbf_top,bench_steady_start_ns,192726
rbf_top,cell_area_um2,186315
rbf_top,core_area_um2,5.88678e+06
rbf_top,die_area_um2,5.92872e+06
rbf_top,excepted_endpoints,2208
rbf_top,exceptions,23
rbf_top,hold_slack_ns,0.052303
rbf_top,max_delays_ns,62
rbf_top,period_ns,8.333
rbf_top,power_mw,162.929
rbf_top,setup_slack_ns,0.892316
rbf_top,synth_cells,6821
rbf_top,timed_endpoints,9606
rbf_top,wire_length_um,1.11851e+06
rbf_top_131,bench_latency_cycles,13
rbf_top_131,bench_samples_in_per_cycle,8
rbf_top_131,bench_samples_out_per_cycle,8
rbf_top_131,bench_steady_end_ns,208510
rbf_top_131,bench_steady_start_ns,192726
rbf_top_131,cell_area_um2,177107
rbf_top_131,core_area_um2,5.88678e+06
rbf_top_131,die_area_um2,5.92872e+06
rbf_top_131,excepted_endpoints,2208
rbf_top_131,exceptions,23
rbf_top_131,hold_slack_ns,0.043854
rbf_top_131,max_delays_ns,62
rbf_top_131,period_ns,8.333
rbf_top_131,power_mw,162.85
rbf_top_131,setup_slack_ns,0.826758
rbf_top_131,synth_cells,6864
rbf_top_131,timed_endpoints,9693
rbf_top_131,wire_length_um,1.1291e+06
rbf_top_132,bench_latency_cycles,13
rbf_top_132,bench_samples_in_per_cycle,8
rbf_top_132,bench_samples_out_per_cycle,8
rbf_top_132,bench_steady_end_ns,208510
rbf_top_132,bench_steady_start_ns,192726
rbf_top_132,cell_area_um2,177107
rbf_top_132,core_area_um2,5.88678e+06
rbf_top_132,die_area_um2,5.92872e+06
rbf_top_132,excepted_endpoints,2208
rbf_top_132,exceptions,23
rbf_top_132,hold_slack_ns,0.043274
rbf_top_132,max_delays_ns,62
rbf_top_132,period_ns,8.333
rbf_top_132,power_mw,162.855
rbf_top_132,setup_slack_ns,0.851077
rbf_top_132,synth_cells,6828
rbf_top_132,timed_endpoints,9689
rbf_top_132,wire_length_um,1.12921e+06
rbf_top_133,bench_latency_cycles,13
rbf_top_133,bench_samples_in_per_cycle,8
rbf_top_133,bench_samples_out_per_cycle,8
rbf_top_133,bench_steady_end_ns,206229
rbf_top_133,bench_steady_start_ns,192024
rbf_top_133,cell_area_um2,186315
rbf_top_133,core_area_um2,5.88678e+06
rbf_top_133,die_area_um2,5.92872e+06
rbf_top_133,excepted_endpoints,2208
rbf_top_133,exceptions,23
rbf_top_133,hold_slack_ns,0.052303
rbf_top_133,max_delays_ns,72.8
rbf_top_133,period_ns,7.5
rbf_top_133,power_mw,181.025
rbf_top_133,setup_slack_ns,0.059316
rbf_top_133,synth_cells,6821
rbf_top_133,timed_endpoints,9606
rbf_top_133,wire_length_um,1.11851e+06
