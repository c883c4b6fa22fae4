name,figure,value
twc_tile,bench_latency_max_cycles,28
twc_tile,bench_latency_min_cycles,28
twc_tile,cell_area_um2,2187.61
twc_tile,core_area_um2,3756.46
twc_tile,die_area_um2,4025.9
twc_tile,excepted_endpoints,0
twc_tile,exceptions,2
twc_tile,hold_slack_ns,0.005957
twc_tile,period_ns,0.891
twc_tile,power_mw,7.26044
twc_tile,setup_slack_ns,0.028295
twc_tile,synth_cells,9884
twc_tile,timed_endpoints,14694
twc_tile,wire_length_um,65929.9
twc_top,bench_hits_per_crossing,256
twc_top,bench_latency_max_cycles,28
twc_top,bench_latency_min_cycles,28
twc_top,bench_traffic_from_ns,56828
twc_top,cell_area_um2,2021.5
twc_top,core_area_um2,90084.8
twc_top,die_area_um2,90084.8
twc_top,excepted_endpoints,340
twc_top,exceptions,14
twc_top,hold_slack_ns,0.00788
twc_top,max_delays_ns,16.291
twc_top,period_ns,0.891
twc_top,power_mw,121.779
twc_top,setup_slack_ns,0.074416
twc_top,synth_cells,5962
twc_top,timed_endpoints,14086
twc_top,wire_length_um,350399
twc_top_eco2,bench_hits_per_crossing,256
twc_top_eco2,bench_latency_max_cycles,28
twc_top_eco2,bench_latency_min_cycles,28
twc_top_eco2,bench_traffic_from_ns,56828
twc_top_eco2,cell_area_um2,2021.5
twc_top_eco2,core_area_um2,90084.8
twc_top_eco2,die_area_um2,90084.8
twc_top_eco2,excepted_endpoints,340
twc_top_eco2,exceptions,14
twc_top_eco2,hold_slack_ns,0.007462
twc_top_eco2,max_delays_ns,16.291
twc_top_eco2,period_ns,0.891
twc_top_eco2,power_mw,121.779
twc_top_eco2,setup_slack_ns,0.078874
twc_top_eco2,synth_cells,5981
twc_top_eco2,timed_endpoints,14088
twc_top_eco2,wire_length_um,350534
