name,figure,value
twc_tile,bench_latency_max_cycles,28
twc_tile,bench_latency_min_cycles,28
twc_tile,cell_area_um2,2215.65
twc_tile,core_area_um2,3756.46
twc_tile,die_area_um2,4025.9
twc_tile,excepted_endpoints,0
twc_tile,exceptions,2
twc_tile,hold_slack_ns,0.0111
twc_tile,period_ns,0.891
twc_tile,power_mw,3.62643
twc_tile,setup_slack_ns,0.04763
twc_tile,synth_cells,9895
twc_tile,timed_endpoints,14880
twc_tile,wire_length_um,66631.9
twc_top,bench_hits_per_crossing,256
twc_top,bench_latency_max_cycles,28
twc_top,bench_latency_min_cycles,28
twc_top,bench_traffic_from_ns,56799
twc_top,cell_area_um2,2185.56
twc_top,core_area_um2,90084.8
twc_top,die_area_um2,90084.8
twc_top,excepted_endpoints,348
twc_top,exceptions,14
twc_top,hold_slack_ns,0.008786
twc_top,max_delays_ns,16.291
twc_top,period_ns,0.891
twc_top,power_mw,62.9665
twc_top,setup_slack_ns,0.080269
twc_top,synth_cells,6894
twc_top,timed_endpoints,14186
twc_top,wire_length_um,405370
twc_top_8x2,bench_hits_per_crossing,256
twc_top_8x2,bench_latency_max_cycles,28
twc_top_8x2,bench_latency_min_cycles,28
twc_top_8x2,bench_traffic_from_ns,56799
twc_top_8x2,cell_area_um2,2187.26
twc_top_8x2,core_area_um2,90960.6
twc_top_8x2,die_area_um2,90960.6
twc_top_8x2,excepted_endpoints,348
twc_top_8x2,exceptions,14
twc_top_8x2,hold_slack_ns,0.009196
twc_top_8x2,max_delays_ns,16.291
twc_top_8x2,period_ns,0.891
twc_top_8x2,power_mw,61.4724
twc_top_8x2,setup_slack_ns,0.070138
twc_top_8x2,synth_cells,6894
twc_top_8x2,timed_endpoints,14206
twc_top_8x2,wire_length_um,391005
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
