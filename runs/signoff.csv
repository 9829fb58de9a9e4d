name,figure,value
mfit,bench_full_end_ns,36657.4
mfit,bench_full_start_ns,3251.82
mfit,bench_idle_end_ns,54701.7
mfit,bench_idle_start_ns,36701.8
mfit,bench_lanes,2
mfit,bench_param_latency,276
mfit,bench_preview_end_ns,65870.6
mfit,bench_preview_start_ns,54701.7
mfit,bench_row_cycles,1536
mfit,cell_area_um2,15303.1
mfit,core_area_um2,35733.8
mfit,die_area_um2,36578.3
mfit,excepted_endpoints,324
mfit,exceptions,18
mfit,hold_slack_ns,0.003456
mfit,lane_cycles_per_row,3072
mfit,max_delays_ns,15.9
mfit,period_ns,0.9
mfit,power_mw,77.8894
mfit,setup_slack_ns,0.017578
mfit,synth_cells,86469
mfit,timed_endpoints,70488
mfit,wire_length_um,634713
