name,figure,value
malinau_pcl,bench_cycles_per_lookup,2
malinau_pcl,bench_first_match_cycles,21
malinau_pcl,bench_traffic_end_ns,45172.2
malinau_pcl,bench_traffic_start_ns,44234
malinau_pcl,cell_area_um2,3848.11
malinau_pcl,core_area_um2,31390.1
malinau_pcl,die_area_um2,105782
malinau_pcl,excepted_endpoints,4518
malinau_pcl,exceptions,15
malinau_pcl,hold_slack_ns,0.009656
malinau_pcl,max_delays_ns,0.769
malinau_pcl,period_ns,0.769
malinau_pcl,power_mw,356.982
malinau_pcl,setup_slack_ns,0.037346
malinau_pcl,synth_cells,18405
malinau_pcl,timed_endpoints,36968
malinau_pcl,wire_length_um,574286
malinau_pcl_4k,bench_cycles_per_lookup,2
malinau_pcl_4k,bench_first_match_cycles,21
malinau_pcl_4k,bench_traffic_end_ns,45519.6
malinau_pcl_4k,bench_traffic_start_ns,44836.6
malinau_pcl_4k,cell_area_um2,5114.77
malinau_pcl_4k,core_area_um2,127809
malinau_pcl_4k,die_area_um2,203501
malinau_pcl_4k,excepted_endpoints,4554
malinau_pcl_4k,exceptions,15
malinau_pcl_4k,hold_slack_ns,0.005033
malinau_pcl_4k,max_delays_ns,0.833
malinau_pcl_4k,period_ns,0.833
malinau_pcl_4k,power_mw,637.677
malinau_pcl_4k,setup_slack_ns,0.016997
malinau_pcl_4k,synth_cells,21550
malinau_pcl_4k,timed_endpoints,45058
malinau_pcl_4k,wire_length_um,951788
malinau_pcl_eco,bench_cycles_per_lookup,2
malinau_pcl_eco,bench_first_match_cycles,21
malinau_pcl_eco,bench_traffic_end_ns,45251.4
malinau_pcl_eco,bench_traffic_start_ns,44235.1
malinau_pcl_eco,cell_area_um2,3745.95
malinau_pcl_eco,core_area_um2,31390.1
malinau_pcl_eco,die_area_um2,105782
malinau_pcl_eco,excepted_endpoints,4518
malinau_pcl_eco,exceptions,15
malinau_pcl_eco,hold_slack_ns,0.014444
malinau_pcl_eco,max_delays_ns,0.833
malinau_pcl_eco,period_ns,0.833
malinau_pcl_eco,power_mw,327.032
malinau_pcl_eco,setup_slack_ns,0.038484
malinau_pcl_eco,synth_cells,18771
malinau_pcl_eco,timed_endpoints,36629
malinau_pcl_eco,wire_length_um,549841
pcl_slice,bench_cycles_per_lookup,2
pcl_slice,bench_first_match_cycles,21
pcl_slice,bench_traffic_end_ns,45172.2
pcl_slice,bench_traffic_start_ns,44234
pcl_slice,cell_area_um2,3294.7
pcl_slice,core_area_um2,16493.3
pcl_slice,die_area_um2,17060.6
pcl_slice,excepted_endpoints,0
pcl_slice,exceptions,9
pcl_slice,hold_slack_ns,0.014611
pcl_slice,period_ns,0.769
pcl_slice,power_mw,65.2389
pcl_slice,setup_slack_ns,0.010334
pcl_slice,synth_cells,16530
pcl_slice,timed_endpoints,27906
pcl_slice,wire_length_um,175895
