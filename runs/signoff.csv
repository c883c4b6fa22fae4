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
