name,figure,value
ecr_partition,bench_cycles,2000
ecr_partition,bench_full_rate_end_ns,2018
ecr_partition,bench_full_rate_start_ns,18
ecr_partition,cell_area_um2,2580.91
ecr_partition,core_area_um2,7901.6
ecr_partition,die_area_um2,7901.6
ecr_partition,excepted_endpoints,0
ecr_partition,exceptions,2
ecr_partition,hold_slack_ns,0.010394
ecr_partition,period_ns,1
ecr_partition,power_mw,38.8369
ecr_partition,setup_slack_ns,0.167073
ecr_partition,synth_cells,14157
ecr_partition,timed_endpoints,23426
ecr_partition,wire_length_um,167762
