name,figure,value
mfs_bank,bench_accesses_per_cycle,4
mfs_bank,bench_read_latency_cycles,8
mfs_bank,cell_area_um2,2942.58
mfs_bank,core_area_um2,26218.6
mfs_bank,die_area_um2,27644.4
mfs_bank,excepted_endpoints,0
mfs_bank,exceptions,2
mfs_bank,hold_slack_ns,0.005551
mfs_bank,period_ns,0.943
mfs_bank,power_mw,58.1119
mfs_bank,setup_slack_ns,0.019839
mfs_bank,synth_cells,11724
mfs_bank,timed_endpoints,20104
mfs_bank,wire_length_um,230557
mfs_top,bench_accesses_per_cycle,4
mfs_top,bench_read_latency_cycles,8
mfs_top,cell_area_um2,10636.8
mfs_top,core_area_um2,187016
mfs_top,die_area_um2,187215
mfs_top,excepted_endpoints,8036
mfs_top,exceptions,12
mfs_top,hold_slack_ns,0.003693
mfs_top,max_delays_ns,6.886
mfs_top,period_ns,0.943
mfs_top,power_mw,271.718
mfs_top,setup_slack_ns,-0.085221
mfs_top,synth_cells,50963
mfs_top,timed_endpoints,47438
mfs_top,wire_length_um,1.15131e+06
