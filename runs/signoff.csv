name,figure,value
ecr_corr,bench_detect_cycles,488005
ecr_corr,bench_monitor_latency,6
ecr_corr,bench_pass_cycles,1105
ecr_corr,cell_area_um2,202710
ecr_corr,core_area_um2,306862
ecr_corr,die_area_um2,320441
ecr_corr,excepted_endpoints,0
ecr_corr,exceptions,3
ecr_corr,hold_slack_ns,0.060402
ecr_corr,period_ns,8.51
ecr_corr,power_mw,12.2428
ecr_corr,setup_slack_ns,1.08956
ecr_corr,synth_cells,9182
ecr_corr,timed_endpoints,11857
ecr_corr,wire_length_um,538231
