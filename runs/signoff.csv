name,figure,value
tsu_bank,bench_hot_lock_ops_per_kcycle,1000
tsu_bank,cell_area_um2,3521.46
tsu_bank,core_area_um2,8199.68
tsu_bank,die_area_um2,8595.9
tsu_bank,excepted_endpoints,0
tsu_bank,exceptions,4
tsu_bank,hold_slack_ns,0.007722
tsu_bank,period_ns,0.952
tsu_bank,power_mw,67.3288
tsu_bank,setup_slack_ns,0.131995
tsu_bank,synth_cells,13321
tsu_bank,timed_endpoints,28564
tsu_bank,wire_length_um,128120
tsu_top,bench_hot_lock_ops_per_kcycle,1000
tsu_top,bench_latency_max_cycles,9
tsu_top,bench_latency_min_cycles,9
tsu_top,bench_lock_ops_per_kcycle,7660.8
tsu_top,bench_releases_per_kcycle,1000
tsu_top,cell_area_um2,12727.1
tsu_top,core_area_um2,115358
tsu_top,die_area_um2,116870
tsu_top,excepted_endpoints,0
tsu_top,exceptions,4
tsu_top,hold_slack_ns,0.002386
tsu_top,latency_spread_cycles,0
tsu_top,period_ns,0.952
tsu_top,power_mw,615.309
tsu_top,setup_slack_ns,0.139045
tsu_top,synth_cells,56153
tsu_top,timed_endpoints,87302
tsu_top,wire_length_um,1.29005e+06
