name,figure,value
twc_tile,bench_latency_max_cycles,28
twc_tile,bench_latency_min_cycles,28
twc_tile,cell_area_um2,2161.78
twc_tile,core_area_um2,3756.46
twc_tile,die_area_um2,4025.9
twc_tile,excepted_endpoints,0
twc_tile,exceptions,2
twc_tile,hold_slack_ns,0.007051
twc_tile,period_ns,0.891
twc_tile,power_mw,7.10188
twc_tile,setup_slack_ns,0.022183
twc_tile,synth_cells,9884
twc_tile,timed_endpoints,14662
twc_tile,wire_length_um,65629.5
twc_top,bench_hits_per_crossing,256
twc_top,bench_latency_max_cycles,28
twc_top,bench_latency_min_cycles,28
twc_top,bench_traffic_from_ns,53761
twc_top,cell_area_um2,1980.5
twc_top,core_area_um2,90084.8
twc_top,die_area_um2,90084.8
twc_top,excepted_endpoints,340
twc_top,exceptions,14
twc_top,hold_slack_ns,0.006312
twc_top,max_delays_ns,16.291
twc_top,period_ns,0.891
twc_top,power_mw,119.117
twc_top,setup_slack_ns,0.036209
twc_top,synth_cells,5971
twc_top,timed_endpoints,14050
twc_top,wire_length_um,350290
twc_top_eco1,bench_hits_per_crossing,256
twc_top_eco1,bench_latency_max_cycles,28
twc_top_eco1,bench_latency_min_cycles,28
twc_top_eco1,bench_traffic_from_ns,53761
twc_top_eco1,cell_area_um2,1992.53
twc_top_eco1,core_area_um2,90084.8
twc_top_eco1,die_area_um2,90084.8
twc_top_eco1,excepted_endpoints,340
twc_top_eco1,exceptions,14
twc_top_eco1,hold_slack_ns,0.006312
twc_top_eco1,max_delays_ns,16.291
twc_top_eco1,period_ns,0.891
twc_top_eco1,power_mw,119.122
twc_top_eco1,setup_slack_ns,0.026453
twc_top_eco1,synth_cells,5960
twc_top_eco1,timed_endpoints,14058
twc_top_eco1,wire_length_um,351245
