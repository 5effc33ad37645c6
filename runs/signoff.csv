name,figure,value
mfs_bank,bench_accesses_per_cycle,4
mfs_bank,bench_read_latency_cycles,8
mfs_bank,cell_area_um2,2905.27
mfs_bank,core_area_um2,25868
mfs_bank,die_area_um2,27285.4
mfs_bank,excepted_endpoints,0
mfs_bank,exceptions,2
mfs_bank,hold_slack_ns,0.012262
mfs_bank,period_ns,0.943
mfs_bank,power_mw,58.2472
mfs_bank,setup_slack_ns,0.00516
mfs_bank,synth_cells,11724
mfs_bank,timed_endpoints,20104
mfs_bank,wire_length_um,231383
