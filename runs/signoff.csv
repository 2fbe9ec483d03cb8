name,figure,value
sfc,bench_commits_per_cycle,1
sfc,bench_loads_per_cycle,3
sfc,bench_store_burst_per_cycle,2
sfc,bench_store_miss_commits_per_cycle,0.281
sfc,bench_store_miss_loads_per_cycle,0.843
sfc,cell_area_um2,8169.29
sfc,core_area_um2,18271.1
sfc,die_area_um2,19106.2
sfc,excepted_endpoints,106
sfc,exceptions,10
sfc,hold_slack_ns,0.007076
sfc,max_delays_ns,0.9375
sfc,period_ns,0.9375
sfc,power_mw,162.974
sfc,setup_slack_ns,0.036529
sfc,synth_cells,36879
sfc,timed_endpoints,48284
sfc,wire_length_um,467416
sfc_1133,bench_commits_per_cycle,1
sfc_1133,bench_loads_per_cycle,3
sfc_1133,bench_store_burst_per_cycle,2
sfc_1133,bench_store_miss_commits_per_cycle,0.281
sfc_1133,bench_store_miss_loads_per_cycle,0.843
sfc_1133,cell_area_um2,8414.5
sfc_1133,core_area_um2,18271.1
sfc_1133,die_area_um2,19106.2
sfc_1133,excepted_endpoints,106
sfc_1133,exceptions,10
sfc_1133,hold_slack_ns,0.00592
sfc_1133,max_delays_ns,0.88235
sfc_1133,period_ns,0.88235
sfc_1133,power_mw,173.272
sfc_1133,setup_slack_ns,0.021811
sfc_1133,synth_cells,36879
sfc_1133,timed_endpoints,48284
sfc_1133,wire_length_um,469417
sfc_dense,bench_commits_per_cycle,1
sfc_dense,bench_loads_per_cycle,3
sfc_dense,bench_store_burst_per_cycle,2
sfc_dense,bench_store_miss_commits_per_cycle,0.281
sfc_dense,bench_store_miss_loads_per_cycle,0.843
sfc_dense,cell_area_um2,8218.94
sfc_dense,core_area_um2,16070.7
sfc_dense,die_area_um2,16854.5
sfc_dense,excepted_endpoints,106
sfc_dense,exceptions,10
sfc_dense,hold_slack_ns,0.003228
sfc_dense,max_delays_ns,0.9375
sfc_dense,period_ns,0.9375
sfc_dense,power_mw,163.368
sfc_dense,setup_slack_ns,0.040183
sfc_dense,synth_cells,36879
sfc_dense,timed_endpoints,48284
sfc_dense,wire_length_um,444810
sfc_eco1,bench_commits_per_cycle,1
sfc_eco1,bench_loads_per_cycle,3
sfc_eco1,bench_partial_off_commits_per_cycle,1
sfc_eco1,bench_partial_off_loads_per_cycle,3
sfc_eco1,bench_partial_off_low_word_commits_per_cycle,0.399
sfc_eco1,bench_partial_off_low_word_loads_per_cycle,1.199
sfc_eco1,bench_partial_off_low_word_responses_per_cycle,2.911
sfc_eco1,bench_partial_off_store_burst_per_cycle,2
sfc_eco1,bench_store_burst_per_cycle,2
sfc_eco1,bench_store_miss_commits_per_cycle,0.281
sfc_eco1,bench_store_miss_loads_per_cycle,0.843
sfc_eco1,cell_area_um2,8179.77
sfc_eco1,core_area_um2,18271.1
sfc_eco1,die_area_um2,19106.2
sfc_eco1,excepted_endpoints,108
sfc_eco1,exceptions,10
sfc_eco1,hold_slack_ns,0.006064
sfc_eco1,max_delays_ns,0.9375
sfc_eco1,period_ns,0.9375
sfc_eco1,power_mw,162.861
sfc_eco1,setup_slack_ns,0.04548
sfc_eco1,synth_cells,37158
sfc_eco1,timed_endpoints,48300
sfc_eco1,wire_length_um,461186
sfc_mo1,bench_commits_per_cycle,1
sfc_mo1,bench_flag_all_commits_per_cycle,0.062
sfc_mo1,bench_flag_all_loads_retired_per_cycle,0.187
sfc_mo1,bench_flag_all_off_commits_per_cycle,1
sfc_mo1,bench_flag_all_off_loads_retired_per_cycle,3
sfc_mo1,bench_loads_per_cycle,3
sfc_mo1,bench_partial_off_commits_per_cycle,1
sfc_mo1,bench_partial_off_loads_per_cycle,3
sfc_mo1,bench_partial_off_low_word_commits_per_cycle,0.399
sfc_mo1,bench_partial_off_low_word_loads_per_cycle,1.199
sfc_mo1,bench_partial_off_low_word_responses_per_cycle,2.911
sfc_mo1,bench_partial_off_store_burst_per_cycle,2
sfc_mo1,bench_store_burst_per_cycle,2
sfc_mo1,bench_store_miss_commits_per_cycle,0.281
sfc_mo1,bench_store_miss_loads_per_cycle,0.843
sfc_mo1,cell_area_um2,8140.7
sfc_mo1,core_area_um2,18271.1
sfc_mo1,die_area_um2,19106.2
sfc_mo1,excepted_endpoints,110
sfc_mo1,exceptions,10
sfc_mo1,hold_slack_ns,0.00451
sfc_mo1,max_delays_ns,0.9375
sfc_mo1,period_ns,0.9375
sfc_mo1,power_mw,162.808
sfc_mo1,setup_slack_ns,0.030872
sfc_mo1,synth_cells,36914
sfc_mo1,timed_endpoints,48316
sfc_mo1,wire_length_um,486232
sfc_sets128,bench_capacity_forward_rate,0.534
sfc_sets128,bench_commits_per_cycle,1
sfc_sets128,bench_loads_per_cycle,3
sfc_sets128,bench_store_burst_per_cycle,2
sfc_sets128,bench_store_miss_commits_per_cycle,0.389
sfc_sets128,bench_store_miss_loads_per_cycle,1.168
sfc_sets128,cell_area_um2,15155.5
sfc_sets128,core_area_um2,28484.1
sfc_sets128,die_area_um2,29524.5
sfc_sets128,excepted_endpoints,106
sfc_sets128,exceptions,10
sfc_sets128,hold_slack_ns,0.006745
sfc_sets128,max_delays_ns,0.9375
sfc_sets128,period_ns,0.9375
sfc_sets128,power_mw,168.525
sfc_sets128,setup_slack_ns,0.017925
sfc_sets128,synth_cells,65723
sfc_sets128,timed_endpoints,80820
sfc_sets128,wire_length_um,935596
sfc_spare,bench_commits_per_cycle,1
sfc_spare,bench_loads_per_cycle,3
sfc_spare,bench_store_burst_per_cycle,2
sfc_spare,bench_store_miss_commits_per_cycle,0.281
sfc_spare,bench_store_miss_loads_per_cycle,0.843
sfc_spare,cell_area_um2,8262.6
sfc_spare,core_area_um2,18271.1
sfc_spare,die_area_um2,19106.2
sfc_spare,excepted_endpoints,106
sfc_spare,exceptions,10
sfc_spare,hold_slack_ns,0.004362
sfc_spare,max_delays_ns,0.9375
sfc_spare,period_ns,0.9375
sfc_spare,power_mw,163.128
sfc_spare,setup_slack_ns,0.04873
sfc_spare,synth_cells,36879
sfc_spare,timed_endpoints,48428
sfc_spare,wire_length_um,464363
