name,figure,value
tsu_bank,bench_hot_lock_ops_per_kcycle,1000
tsu_bank,cell_area_um2,3341.63
tsu_bank,core_area_um2,8199.68
tsu_bank,die_area_um2,8595.9
tsu_bank,excepted_endpoints,0
tsu_bank,exceptions,3
tsu_bank,hold_slack_ns,0.004811
tsu_bank,period_ns,0.952
tsu_bank,power_mw,66.6406
tsu_bank,setup_slack_ns,0.095536
tsu_bank,synth_cells,13321
tsu_bank,timed_endpoints,35342
tsu_bank,wire_length_um,126584
tsu_bank_1200,bench_hot_lock_ops_per_kcycle,1000
tsu_bank_1200,cell_area_um2,3392.46
tsu_bank_1200,core_area_um2,8199.68
tsu_bank_1200,die_area_um2,8595.9
tsu_bank_1200,excepted_endpoints,0
tsu_bank_1200,exceptions,3
tsu_bank_1200,hold_slack_ns,0.004738
tsu_bank_1200,period_ns,0.833
tsu_bank_1200,power_mw,71.7757
tsu_bank_1200,setup_slack_ns,0.045607
tsu_bank_1200,synth_cells,13353
tsu_bank_1200,timed_endpoints,35342
tsu_bank_1200,wire_length_um,132940
tsu_top,bench_hot_lock_ops_per_kcycle,1000
tsu_top,bench_latency_max_cycles,9
tsu_top,bench_latency_min_cycles,9
tsu_top,bench_lock_ops_per_kcycle,7660.8
tsu_top,bench_releases_per_kcycle,1000
tsu_top,cell_area_um2,13258.3
tsu_top,core_area_um2,115358
tsu_top,die_area_um2,116870
tsu_top,hold_slack_ns,0.005763
tsu_top,latency_spread_cycles,0
tsu_top,period_ns,0.952
tsu_top,power_mw,610.392
tsu_top,setup_slack_ns,0.085958
tsu_top,synth_cells,59783
tsu_top,wire_length_um,1.2945e+06
tsu_top_1200,bench_hot_lock_ops_per_kcycle,1000
tsu_top_1200,bench_latency_max_cycles,9
tsu_top_1200,bench_latency_min_cycles,9
tsu_top_1200,bench_lock_ops_per_kcycle,7660.8
tsu_top_1200,bench_releases_per_kcycle,1000
tsu_top_1200,cell_area_um2,12998.8
tsu_top_1200,core_area_um2,115358
tsu_top_1200,die_area_um2,116870
tsu_top_1200,hold_slack_ns,0.002139
tsu_top_1200,latency_spread_cycles,0
tsu_top_1200,period_ns,0.833
tsu_top_1200,power_mw,658.863
tsu_top_1200,setup_slack_ns,0.040324
tsu_top_1200,synth_cells,57571
tsu_top_1200,wire_length_um,1.27847e+06
tsu_top_eco,bench_hot_lock_ops_per_kcycle,1000
tsu_top_eco,bench_latency_max_cycles,9
tsu_top_eco,bench_latency_min_cycles,9
tsu_top_eco,bench_lock_ops_per_kcycle,7660.8
tsu_top_eco,bench_releases_per_kcycle,1000
tsu_top_eco,cell_area_um2,12864.6
tsu_top_eco,core_area_um2,115358
tsu_top_eco,die_area_um2,116870
tsu_top_eco,excepted_endpoints,0
tsu_top_eco,exceptions,4
tsu_top_eco,hold_slack_ns,0.008423
tsu_top_eco,latency_spread_cycles,0
tsu_top_eco,period_ns,0.952
tsu_top_eco,power_mw,609.631
tsu_top_eco,setup_slack_ns,0.106951
tsu_top_eco,synth_cells,56304
tsu_top_eco,timed_endpoints,87334
tsu_top_eco,wire_length_um,1.2973e+06
