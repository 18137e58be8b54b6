name,figure,value
tsu_bank,bench_hot_lock_ops_per_kcycle,1000
tsu_bank,cell_area_um2,3614.56
tsu_bank,core_area_um2,8199.68
tsu_bank,die_area_um2,8595.9
tsu_bank,excepted_endpoints,0
tsu_bank,exceptions,4
tsu_bank,hold_slack_ns,0.010715
tsu_bank,period_ns,0.952
tsu_bank,power_mw,67.5241
tsu_bank,setup_slack_ns,0.11771
tsu_bank,synth_cells,13321
tsu_bank,timed_endpoints,28564
tsu_bank,wire_length_um,132392
