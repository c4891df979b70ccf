name,figure,value
fse,bench_active_end_ns,15838
fse,bench_active_start_ns,4949
fse,bench_blank_end_ns,20838
fse,bench_blank_start_ns,16839
fse,bench_pixels_per_kcycle,1000
fse,bench_underflow_count,0
fse,cell_area_um2,19648.6
fse,core_area_um2,78331.2
fse,die_area_um2,79570.3
fse,excepted_endpoints,4156
fse,exceptions,13
fse,hold_slack_ns,0.007806
fse,max_delays_ns,0.74
fse,multicycles,3
fse,period_ns,0.74074
fse,power_mw,208.427
fse,setup_slack_ns,0.039487
fse,synth_cells,94275
fse,timed_endpoints,120630
fse,wire_length_um,1.42429e+06
fse_1500,bench_active_end_ns,14395
fse_1500,bench_active_start_ns,4593
fse_1500,bench_blank_end_ns,19395
fse_1500,bench_blank_start_ns,15396
fse_1500,bench_pixels_per_kcycle,1000
fse_1500,bench_underflow_count,0
fse_1500,cell_area_um2,19250.6
fse_1500,core_area_um2,78331.2
fse_1500,die_area_um2,79570.3
fse_1500,excepted_endpoints,4154
fse_1500,exceptions,11
fse_1500,hold_slack_ns,0.004542
fse_1500,max_delays_ns,0.666
fse_1500,period_ns,0.66667
fse_1500,power_mw,229.577
fse_1500,setup_slack_ns,0.038386
fse_1500,synth_cells,93434
fse_1500,timed_endpoints,118191
fse_1500,wire_length_um,1.42522e+06
fse_1500_fix,bench_active_end_ns,14395
fse_1500_fix,bench_active_start_ns,4593
fse_1500_fix,bench_blank_end_ns,19395
fse_1500_fix,bench_blank_start_ns,15396
fse_1500_fix,bench_pixels_per_kcycle,1000
fse_1500_fix,bench_underflow_count,0
fse_1500_fix,cell_area_um2,19438.6
fse_1500_fix,core_area_um2,78331.2
fse_1500_fix,die_area_um2,79570.3
fse_1500_fix,excepted_endpoints,4158
fse_1500_fix,exceptions,11
fse_1500_fix,hold_slack_ns,0.003942
fse_1500_fix,max_delays_ns,0.666
fse_1500_fix,period_ns,0.66667
fse_1500_fix,power_mw,229.582
fse_1500_fix,setup_slack_ns,0.038321
fse_1500_fix,synth_cells,93819
fse_1500_fix,timed_endpoints,118199
fse_1500_fix,wire_length_um,1.42765e+06
fse_1500_spare,bench_active_end_ns,14390
fse_1500_spare,bench_active_start_ns,4590
fse_1500_spare,bench_blank_end_ns,19390
fse_1500_spare,bench_blank_start_ns,15391
fse_1500_spare,bench_pixels_per_kcycle,1000
fse_1500_spare,bench_underflow_count,0
fse_1500_spare,cell_area_um2,19876.5
fse_1500_spare,core_area_um2,78331.2
fse_1500_spare,die_area_um2,79570.3
fse_1500_spare,excepted_endpoints,4160
fse_1500_spare,exceptions,13
fse_1500_spare,hold_slack_ns,0.007108
fse_1500_spare,max_delays_ns,0.666
fse_1500_spare,multicycles,3
fse_1500_spare,period_ns,0.66667
fse_1500_spare,power_mw,230.985
fse_1500_spare,setup_slack_ns,0.038618
fse_1500_spare,synth_cells,95596
fse_1500_spare,timed_endpoints,120638
fse_1500_spare,wire_length_um,1.43907e+06
fse_eco,bench_active_end_ns,15844
fse_eco,bench_active_start_ns,4952
fse_eco,bench_blank_end_ns,20844
fse_eco,bench_blank_start_ns,16845
fse_eco,bench_pixels_per_kcycle,1000
fse_eco,bench_underflow_count,0
fse_eco,cell_area_um2,19256.2
fse_eco,core_area_um2,78331.2
fse_eco,die_area_um2,79570.3
fse_eco,excepted_endpoints,4154
fse_eco,exceptions,11
fse_eco,hold_slack_ns,0.006887
fse_eco,max_delays_ns,0.74
fse_eco,period_ns,0.74074
fse_eco,power_mw,205.798
fse_eco,setup_slack_ns,0.04919
fse_eco,synth_cells,93981
fse_eco,timed_endpoints,118191
fse_eco,wire_length_um,1.39924e+06
