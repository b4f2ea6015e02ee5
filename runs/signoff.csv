name,figure,value
hebe_rcu,bench_commit_rate,4
hebe_rcu,bench_cycles,1920
hebe_rcu,bench_recovery_cycles,4
hebe_rcu,bench_rename_rate,4
hebe_rcu,bench_single_commit_rate,1
hebe_rcu,bench_squash_cycles,2
hebe_rcu,bench_workload_end_ns,1684.62
hebe_rcu,bench_workload_start_ns,273.42
hebe_rcu,cell_area_um2,8350.74
hebe_rcu,core_area_um2,28750.6
hebe_rcu,die_area_um2,29487.8
hebe_rcu,excepted_endpoints,324
hebe_rcu,exceptions,6
hebe_rcu,hold_slack_ns,0.004086
hebe_rcu,max_delays_ns,1.176
hebe_rcu,period_ns,1.176
hebe_rcu,power_mw,134.843
hebe_rcu,setup_slack_ns,0.002082
hebe_rcu,synth_cells,65445
hebe_rcu,timed_endpoints,28648
hebe_rcu,wire_length_um,566810
