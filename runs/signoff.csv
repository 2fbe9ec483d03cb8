name,figure,value
sfc,bench_commits_per_cycle,1
sfc,bench_loads_per_cycle,3
sfc,bench_store_burst_per_cycle,2
sfc,bench_store_miss_commits_per_cycle,0.281
sfc,bench_store_miss_loads_per_cycle,0.843
sfc,cell_area_um2,8093.24
sfc,core_area_um2,18271.1
sfc,die_area_um2,19106.2
sfc,excepted_endpoints,106
sfc,exceptions,10
sfc,hold_slack_ns,0.00521
sfc,max_delays_ns,0.9375
sfc,period_ns,0.9375
sfc,power_mw,162.855
sfc,setup_slack_ns,0.040126
sfc,synth_cells,36954
sfc,timed_endpoints,48284
sfc,wire_length_um,471346
sfc_1133,bench_commits_per_cycle,1
sfc_1133,bench_loads_per_cycle,3
sfc_1133,bench_store_burst_per_cycle,2
sfc_1133,bench_store_miss_commits_per_cycle,0.281
sfc_1133,bench_store_miss_loads_per_cycle,0.843
sfc_1133,cell_area_um2,8454.75
sfc_1133,core_area_um2,18271.1
sfc_1133,die_area_um2,19106.2
sfc_1133,excepted_endpoints,106
sfc_1133,exceptions,10
sfc_1133,hold_slack_ns,0.005914
sfc_1133,max_delays_ns,0.88235
sfc_1133,period_ns,0.88235
sfc_1133,power_mw,173.493
sfc_1133,setup_slack_ns,0.027893
sfc_1133,synth_cells,36954
sfc_1133,timed_endpoints,48284
sfc_1133,wire_length_um,477154
sfc_dense,bench_commits_per_cycle,1
sfc_dense,bench_loads_per_cycle,3
sfc_dense,bench_store_burst_per_cycle,2
sfc_dense,bench_store_miss_commits_per_cycle,0.281
sfc_dense,bench_store_miss_loads_per_cycle,0.843
sfc_dense,cell_area_um2,8159.54
sfc_dense,core_area_um2,16070.7
sfc_dense,die_area_um2,16854.5
sfc_dense,excepted_endpoints,106
sfc_dense,exceptions,10
sfc_dense,hold_slack_ns,0.007384
sfc_dense,max_delays_ns,0.9375
sfc_dense,period_ns,0.9375
sfc_dense,power_mw,162.953
sfc_dense,setup_slack_ns,0.032796
sfc_dense,synth_cells,36954
sfc_dense,timed_endpoints,48284
sfc_dense,wire_length_um,449008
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
sfc_eco1,cell_area_um2,8096.39
sfc_eco1,core_area_um2,18271.1
sfc_eco1,die_area_um2,19106.2
sfc_eco1,excepted_endpoints,108
sfc_eco1,exceptions,10
sfc_eco1,hold_slack_ns,0.005249
sfc_eco1,max_delays_ns,0.9375
sfc_eco1,period_ns,0.9375
sfc_eco1,power_mw,162.859
sfc_eco1,setup_slack_ns,0.040124
sfc_eco1,synth_cells,36985
sfc_eco1,timed_endpoints,48300
sfc_eco1,wire_length_um,471701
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
sfc_mo1,cell_area_um2,8245.49
sfc_mo1,core_area_um2,18271.1
sfc_mo1,die_area_um2,19106.2
sfc_mo1,excepted_endpoints,110
sfc_mo1,exceptions,10
sfc_mo1,hold_slack_ns,0.004699
sfc_mo1,max_delays_ns,0.9375
sfc_mo1,period_ns,0.9375
sfc_mo1,power_mw,163.123
sfc_mo1,setup_slack_ns,0.020675
sfc_mo1,synth_cells,36767
sfc_mo1,timed_endpoints,48444
sfc_mo1,wire_length_um,475595
sfc_sets128,bench_capacity_forward_rate,0.535
sfc_sets128,bench_commits_per_cycle,1
sfc_sets128,bench_loads_per_cycle,3
sfc_sets128,bench_store_burst_per_cycle,2
sfc_sets128,bench_store_miss_commits_per_cycle,0.389
sfc_sets128,bench_store_miss_loads_per_cycle,1.168
sfc_sets128,cell_area_um2,15171.9
sfc_sets128,core_area_um2,28484.1
sfc_sets128,die_area_um2,29524.5
sfc_sets128,excepted_endpoints,106
sfc_sets128,exceptions,10
sfc_sets128,hold_slack_ns,0.006042
sfc_sets128,max_delays_ns,0.9375
sfc_sets128,period_ns,0.9375
sfc_sets128,power_mw,169.072
sfc_sets128,setup_slack_ns,0.027814
sfc_sets128,synth_cells,65690
sfc_sets128,timed_endpoints,80820
sfc_sets128,wire_length_um,900818
sfc_spare,bench_commits_per_cycle,1
sfc_spare,bench_loads_per_cycle,3
sfc_spare,bench_store_burst_per_cycle,2
sfc_spare,bench_store_miss_commits_per_cycle,0.281
sfc_spare,bench_store_miss_loads_per_cycle,0.843
sfc_spare,cell_area_um2,8245.49
sfc_spare,core_area_um2,18271.1
sfc_spare,die_area_um2,19106.2
sfc_spare,excepted_endpoints,106
sfc_spare,exceptions,10
sfc_spare,hold_slack_ns,0.004671
sfc_spare,max_delays_ns,0.9375
sfc_spare,period_ns,0.9375
sfc_spare,power_mw,163.12
sfc_spare,setup_slack_ns,0.032038
sfc_spare,synth_cells,36954
sfc_spare,timed_endpoints,48428
sfc_spare,wire_length_um,474393
