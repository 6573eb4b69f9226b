name,figure,value
ecr_corr,bench_detect_cycles,488005
ecr_corr,bench_monitor_latency,6
ecr_corr,bench_pass_cycles,1105
ecr_corr,cell_area_um2,196452
ecr_corr,core_area_um2,306862
ecr_corr,die_area_um2,320441
ecr_corr,excepted_endpoints,0
ecr_corr,exceptions,3
ecr_corr,hold_slack_ns,0.039581
ecr_corr,period_ns,8.51
ecr_corr,power_mw,9.3687
ecr_corr,setup_slack_ns,0.310318
ecr_corr,synth_cells,9224
ecr_corr,timed_endpoints,11988
ecr_corr,wire_length_um,555240
frontage_ecr,bench_detect_cycles,488005
frontage_ecr,bench_monitor_latency,6
frontage_ecr,bench_pass_cycles,1105
frontage_ecr,cell_area_um2,516596
frontage_ecr,core_area_um2,4.35373e+06
frontage_ecr,die_area_um2,8.12318e+06
frontage_ecr,excepted_endpoints,8520
frontage_ecr,exceptions,17
frontage_ecr,hold_slack_ns,0.026319
frontage_ecr,max_delays_ns,18.51
frontage_ecr,multicycles,10
frontage_ecr,period_ns,8.51
frontage_ecr,power_mw,26.9147
frontage_ecr,setup_slack_ns,0.490862
frontage_ecr,synth_cells,22762
frontage_ecr,timed_endpoints,30651
frontage_ecr,wire_length_um,2.68387e+06
frontage_ecr-eco,bench_detect_cycles,488005
frontage_ecr-eco,bench_monitor_latency,6
frontage_ecr-eco,bench_pass_cycles,1105
frontage_ecr-eco,cell_area_um2,525592
frontage_ecr-eco,core_area_um2,4.35373e+06
frontage_ecr-eco,die_area_um2,8.12318e+06
frontage_ecr-eco,excepted_endpoints,8624
frontage_ecr-eco,exceptions,17
frontage_ecr-eco,hold_slack_ns,0.026329
frontage_ecr-eco,max_delays_ns,18.51
frontage_ecr-eco,multicycles,10
frontage_ecr-eco,period_ns,8.51
frontage_ecr-eco,power_mw,27.0302
frontage_ecr-eco,setup_slack_ns,0.325246
frontage_ecr-eco,synth_cells,23030
frontage_ecr-eco,timed_endpoints,30927
frontage_ecr-eco,wire_length_um,2.82733e+06
frontage_ecr-ovr,bench_detect_cycles,488005
frontage_ecr-ovr,bench_monitor_latency,6
frontage_ecr-ovr,bench_pass_cycles,1105
frontage_ecr-ovr,cell_area_um2,525592
frontage_ecr-ovr,core_area_um2,4.35373e+06
frontage_ecr-ovr,die_area_um2,8.12318e+06
frontage_ecr-ovr,excepted_endpoints,8644
frontage_ecr-ovr,exceptions,18
frontage_ecr-ovr,hold_slack_ns,0.026255
frontage_ecr-ovr,max_delays_ns,35.03
frontage_ecr-ovr,multicycles,10
frontage_ecr-ovr,period_ns,8.51
frontage_ecr-ovr,power_mw,27.0439
frontage_ecr-ovr,setup_slack_ns,0.317082
frontage_ecr-ovr,synth_cells,23051
frontage_ecr-ovr,timed_endpoints,30934
frontage_ecr-ovr,wire_length_um,2.83511e+06
