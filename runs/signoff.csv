name,figure,value
tfp_cluster,bench_accepted_per_cycle,1
tfp_cluster,bench_shift_end_ns,19043
tfp_cluster,bench_shift_start_ns,9443
tfp_cluster,bench_uncontended_latency_cycles,13
tfp_cluster,bench_workload_end_ns,54103
tfp_cluster,bench_workload_start_ns,36321
tfp_cluster,cell_area_um2,4061.33
tfp_cluster,core_area_um2,222177
tfp_cluster,die_area_um2,226685
tfp_cluster,excepted_endpoints,1466
tfp_cluster,exceptions,29
tfp_cluster,hold_slack_ns,0.005626
tfp_cluster,max_delays_ns,1.111
tfp_cluster,multicycles,2
tfp_cluster,period_ns,1.111
tfp_cluster,power_mw,212.644
tfp_cluster,setup_slack_ns,0.063127
tfp_cluster,synth_cells,24968
tfp_cluster,throughput_mpps,900.09
tfp_cluster,timed_endpoints,19377
tfp_cluster,wire_length_um,643240
tfp_cluster_shift,bench_accepted_per_cycle,1
tfp_cluster_shift,bench_shift_end_ns,19043
tfp_cluster_shift,bench_shift_start_ns,9443
tfp_cluster_shift,bench_uncontended_latency_cycles,13
tfp_cluster_shift,bench_workload_end_ns,54103
tfp_cluster_shift,bench_workload_start_ns,36321
tfp_cluster_shift,cell_area_um2,4061.33
tfp_cluster_shift,core_area_um2,222177
tfp_cluster_shift,die_area_um2,226685
tfp_cluster_shift,excepted_endpoints,1466
tfp_cluster_shift,exceptions,29
tfp_cluster_shift,hold_slack_ns,0.005626
tfp_cluster_shift,max_delays_ns,1.111
tfp_cluster_shift,multicycles,2
tfp_cluster_shift,period_ns,1.111
tfp_cluster_shift,power_mw,61.9662
tfp_cluster_shift,setup_slack_ns,0.063127
tfp_cluster_shift,synth_cells,24968
tfp_cluster_shift,throughput_mpps,900.09
tfp_cluster_shift,timed_endpoints,19377
tfp_cluster_shift,wire_length_um,643240
tfp_partition,bench_accepted_per_cycle,1
tfp_partition,bench_shift_end_ns,19043
tfp_partition,bench_shift_start_ns,9443
tfp_partition,bench_uncontended_latency_cycles,13
tfp_partition,bench_workload_end_ns,54103
tfp_partition,bench_workload_start_ns,36321
tfp_partition,cell_area_um2,3407.39
tfp_partition,core_area_um2,15599.5
tfp_partition,die_area_um2,15876.1
tfp_partition,excepted_endpoints,0
tfp_partition,exceptions,6
tfp_partition,hold_slack_ns,0.006954
tfp_partition,period_ns,1.111
tfp_partition,power_mw,25.8989
tfp_partition,setup_slack_ns,0.004305
tfp_partition,synth_cells,22368
tfp_partition,timed_endpoints,23566
tfp_partition,wire_length_um,183114
tfp_partition_shift,bench_accepted_per_cycle,1
tfp_partition_shift,bench_shift_end_ns,19043
tfp_partition_shift,bench_shift_start_ns,9443
tfp_partition_shift,bench_uncontended_latency_cycles,13
tfp_partition_shift,bench_workload_end_ns,54103
tfp_partition_shift,bench_workload_start_ns,36321
tfp_partition_shift,cell_area_um2,3407.39
tfp_partition_shift,core_area_um2,15599.5
tfp_partition_shift,die_area_um2,15876.1
tfp_partition_shift,excepted_endpoints,0
tfp_partition_shift,exceptions,6
tfp_partition_shift,hold_slack_ns,0.006954
tfp_partition_shift,period_ns,1.111
tfp_partition_shift,power_mw,6.71962
tfp_partition_shift,setup_slack_ns,0.004305
tfp_partition_shift,synth_cells,22368
tfp_partition_shift,timed_endpoints,23566
tfp_partition_shift,wire_length_um,183114
