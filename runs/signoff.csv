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
mfit_1g25,bench_full_end_ns,33326.8
mfit_1g25,bench_full_start_ns,3251.82
mfit_1g25,bench_idle_end_ns,49371.7
mfit_1g25,bench_idle_start_ns,33371.8
mfit_1g25,bench_lanes,2
mfit_1g25,bench_param_latency,344
mfit_1g25,bench_preview_end_ns,59378.8
mfit_1g25,bench_preview_start_ns,49371.7
mfit_1g25,bench_row_cycles,1536
mfit_1g25,cell_area_um2,15776
mfit_1g25,core_area_um2,35733.8
mfit_1g25,die_area_um2,36578.3
mfit_1g25,excepted_endpoints,328
mfit_1g25,exceptions,18
mfit_1g25,hold_slack_ns,0.00793
mfit_1g25,lane_cycles_per_row,3072
mfit_1g25,max_delays_ns,15.8
mfit_1g25,period_ns,0.8
mfit_1g25,power_mw,59.164
mfit_1g25,setup_slack_ns,0.022189
mfit_1g25,synth_cells,88228
mfit_1g25,timed_endpoints,71072
mfit_1g25,wire_length_um,656441
mfit_3lane,bench_full_end_ns,26087
mfit_3lane,bench_full_start_ns,3251.82
mfit_3lane,bench_idle_end_ns,44131.2
mfit_3lane,bench_idle_start_ns,26131.8
mfit_3lane,bench_lanes,3
mfit_3lane,bench_param_latency,344
mfit_3lane,bench_preview_end_ns,52496.6
mfit_3lane,bench_preview_start_ns,44131.2
mfit_3lane,bench_row_cycles,1112.6
mfit_3lane,cell_area_um2,20447.2
mfit_3lane,core_area_um2,43259.4
mfit_3lane,die_area_um2,44187.9
mfit_3lane,excepted_endpoints,328
mfit_3lane,exceptions,18
mfit_3lane,hold_slack_ns,0.007605
mfit_3lane,lane_cycles_per_row,3337.8
mfit_3lane,max_delays_ns,15.9
mfit_3lane,period_ns,0.9
mfit_3lane,power_mw,58.9155
mfit_3lane,setup_slack_ns,0.018125
mfit_3lane,synth_cells,120237
mfit_3lane,timed_endpoints,87030
mfit_3lane,wire_length_um,892045
mfit_eco,bench_full_end_ns,37085.8
mfit_eco,bench_full_start_ns,3251.82
mfit_eco,bench_idle_end_ns,55131.8
mfit_eco,bench_idle_start_ns,37131.8
mfit_eco,bench_lanes,2
mfit_eco,bench_param_latency,344
mfit_eco,bench_preview_end_ns,66361.9
mfit_eco,bench_preview_start_ns,55131.8
mfit_eco,bench_row_cycles,1536
mfit_eco,cell_area_um2,15582.7
mfit_eco,core_area_um2,35733.8
mfit_eco,die_area_um2,36578.3
mfit_eco,excepted_endpoints,324
mfit_eco,exceptions,18
mfit_eco,hold_slack_ns,0.008095
mfit_eco,lane_cycles_per_row,3072
mfit_eco,max_delays_ns,15.9
mfit_eco,period_ns,0.9
mfit_eco,power_mw,78.5855
mfit_eco,setup_slack_ns,0.017662
mfit_eco,synth_cells,87842
mfit_eco,timed_endpoints,71048
mfit_eco,wire_length_um,658453
