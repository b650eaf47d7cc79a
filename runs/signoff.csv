name,figure,value
malinau_pcl,bench_cycles_per_lookup,2
malinau_pcl,bench_first_match_cycles,21
malinau_pcl,bench_traffic_end_ns,48561.8
malinau_pcl,bench_traffic_start_ns,47545.5
malinau_pcl,cell_area_um2,3788.77
malinau_pcl,core_area_um2,31390.1
malinau_pcl,die_area_um2,105782
malinau_pcl,excepted_endpoints,4518
malinau_pcl,exceptions,15
malinau_pcl,hold_slack_ns,0.00982
malinau_pcl,max_delays_ns,0.833
malinau_pcl,period_ns,0.833
malinau_pcl,power_mw,80.587
malinau_pcl,setup_slack_ns,0.06906
malinau_pcl,synth_cells,18403
malinau_pcl,timed_endpoints,36191
malinau_pcl,wire_length_um,563323
