name,figure,value
ecr_partition,bench_cycles,2000
ecr_partition,bench_full_rate_end_ns,2018
ecr_partition,bench_full_rate_start_ns,18
ecr_partition,cell_area_um2,2574.62
ecr_partition,core_area_um2,7901.6
ecr_partition,die_area_um2,7901.6
ecr_partition,excepted_endpoints,0
ecr_partition,exceptions,2
ecr_partition,hold_slack_ns,0.013685
ecr_partition,period_ns,1
ecr_partition,power_mw,38.8433
ecr_partition,setup_slack_ns,0.160841
ecr_partition,synth_cells,14157
ecr_partition,timed_endpoints,23426
ecr_partition,wire_length_um,168774
ecr_partition_fast,bench_cycles,2000
ecr_partition_fast,bench_full_rate_end_ns,1683
ecr_partition_fast,bench_full_rate_start_ns,15
ecr_partition_fast,cell_area_um2,2611.22
ecr_partition_fast,core_area_um2,7901.6
ecr_partition_fast,die_area_um2,7901.6
ecr_partition_fast,excepted_endpoints,0
ecr_partition_fast,exceptions,2
ecr_partition_fast,hold_slack_ns,0.014421
ecr_partition_fast,period_ns,0.8333
ecr_partition_fast,power_mw,46.5962
ecr_partition_fast,setup_slack_ns,0.038602
ecr_partition_fast,synth_cells,14157
ecr_partition_fast,timed_endpoints,23426
ecr_partition_fast,wire_length_um,167550
ecr_partition_spare,bench_cycles,2000
ecr_partition_spare,bench_full_rate_end_ns,1683
ecr_partition_spare,bench_full_rate_start_ns,15
ecr_partition_spare,cell_area_um2,2603.33
ecr_partition_spare,core_area_um2,7901.6
ecr_partition_spare,die_area_um2,7901.6
ecr_partition_spare,excepted_endpoints,0
ecr_partition_spare,exceptions,2
ecr_partition_spare,hold_slack_ns,0.013595
ecr_partition_spare,period_ns,0.8333
ecr_partition_spare,power_mw,46.428
ecr_partition_spare,setup_slack_ns,0.024506
ecr_partition_spare,synth_cells,14157
ecr_partition_spare,timed_endpoints,23482
ecr_partition_spare,wire_length_um,167429
ecr_top,bench_cycles,3085
ecr_top,bench_egress_bytes_per_cycle,20.966
ecr_top,bench_ingress_bytes_per_cycle,64
ecr_top,bench_random_ingress_bytes_per_cycle,61.799
ecr_top,bench_starve_drain_cycles,130
ecr_top,bench_starve_ingress_bytes_per_cycle,59.749
ecr_top,bench_steady_end_ns,2956
ecr_top,bench_steady_start_ns,80
ecr_top,cell_area_um2,7911.28
ecr_top,core_area_um2,78577.2
ecr_top,die_area_um2,78577.2
ecr_top,excepted_endpoints,1556
ecr_top,exceptions,17
ecr_top,hold_slack_ns,0.01078
ecr_top,max_delays_ns,1
ecr_top,period_ns,1
ecr_top,power_mw,252.762
ecr_top,setup_slack_ns,0
ecr_top,synth_cells,35633
ecr_top,timed_endpoints,93572
ecr_top,wire_length_um,553978
ecr_top_abort,bench_cycles,3103
ecr_top_abort,bench_egress_bytes_per_cycle,20.966
ecr_top_abort,bench_ingress_bytes_per_cycle,64
ecr_top_abort,bench_random_ingress_bytes_per_cycle,61.799
ecr_top_abort,bench_starve_drain_cycles,130
ecr_top_abort,bench_starve_ingress_bytes_per_cycle,59.749
ecr_top_abort,bench_steady_end_ns,2956
ecr_top_abort,bench_steady_start_ns,80
ecr_top_abort,cell_area_um2,8149.55
ecr_top_abort,core_area_um2,78577.2
ecr_top_abort,die_area_um2,78577.2
ecr_top_abort,excepted_endpoints,1556
ecr_top_abort,exceptions,17
ecr_top_abort,hold_slack_ns,0.007336
ecr_top_abort,max_delays_ns,1
ecr_top_abort,period_ns,1
ecr_top_abort,power_mw,253.043
ecr_top_abort,setup_slack_ns,0
ecr_top_abort,synth_cells,36339
ecr_top_abort,timed_endpoints,94580
ecr_top_abort,wire_length_um,570102
ecr_top_fast,bench_cycles,3123
ecr_top_fast,bench_egress_bytes_per_cycle,20.955
ecr_top_fast,bench_ingress_bytes_per_cycle,64
ecr_top_fast,bench_random_ingress_bytes_per_cycle,61.772
ecr_top_fast,bench_starve_drain_cycles,131
ecr_top_fast,bench_starve_ingress_bytes_per_cycle,59.749
ecr_top_fast,bench_steady_end_ns,2473.2
ecr_top_fast,bench_steady_start_ns,76.7
ecr_top_fast,cell_area_um2,9046.42
ecr_top_fast,core_area_um2,78577.2
ecr_top_fast,die_area_um2,78577.2
ecr_top_fast,excepted_endpoints,1556
ecr_top_fast,exceptions,17
ecr_top_fast,hold_slack_ns,0.01183
ecr_top_fast,max_delays_ns,0.8333
ecr_top_fast,period_ns,0.8333
ecr_top_fast,power_mw,304.287
ecr_top_fast,setup_slack_ns,0
ecr_top_fast,synth_cells,39162
ecr_top_fast,timed_endpoints,106852
ecr_top_fast,wire_length_um,595996
ecr_top_metal,bench_cycles,3123
ecr_top_metal,bench_egress_bytes_per_cycle,20.955
ecr_top_metal,bench_ingress_bytes_per_cycle,64
ecr_top_metal,bench_random_ingress_bytes_per_cycle,61.772
ecr_top_metal,bench_starve_drain_cycles,131
ecr_top_metal,bench_starve_ingress_bytes_per_cycle,59.749
ecr_top_metal,bench_steady_end_ns,2473.2
ecr_top_metal,bench_steady_start_ns,76.7
ecr_top_metal,cell_area_um2,9257.47
ecr_top_metal,core_area_um2,78577.2
ecr_top_metal,die_area_um2,78577.2
ecr_top_metal,excepted_endpoints,1556
ecr_top_metal,exceptions,17
ecr_top_metal,hold_slack_ns,0.005008
ecr_top_metal,max_delays_ns,0.8333
ecr_top_metal,period_ns,0.8333
ecr_top_metal,power_mw,304.033
ecr_top_metal,setup_slack_ns,0
ecr_top_metal,synth_cells,39353
ecr_top_metal,timed_endpoints,107056
ecr_top_metal,wire_length_um,605510
ecr_top_spare,bench_cycles,3123
ecr_top_spare,bench_egress_bytes_per_cycle,20.955
ecr_top_spare,bench_ingress_bytes_per_cycle,64
ecr_top_spare,bench_random_ingress_bytes_per_cycle,61.772
ecr_top_spare,bench_starve_drain_cycles,131
ecr_top_spare,bench_starve_ingress_bytes_per_cycle,59.749
ecr_top_spare,bench_steady_end_ns,2473.2
ecr_top_spare,bench_steady_start_ns,76.7
ecr_top_spare,cell_area_um2,9257.47
ecr_top_spare,core_area_um2,78577.2
ecr_top_spare,die_area_um2,78577.2
ecr_top_spare,excepted_endpoints,1556
ecr_top_spare,exceptions,17
ecr_top_spare,hold_slack_ns,0.005006
ecr_top_spare,max_delays_ns,0.8333
ecr_top_spare,period_ns,0.8333
ecr_top_spare,power_mw,304.033
ecr_top_spare,setup_slack_ns,0
ecr_top_spare,synth_cells,39318
ecr_top_spare,timed_endpoints,107056
ecr_top_spare,wire_length_um,605237
