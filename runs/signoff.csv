name,figure,value
gordes_ulc,bench_lane_stall_cycles,0
gordes_ulc,bench_prb_cycles,256
gordes_ulc,cell_area_um2,9629.58
gordes_ulc,core_area_um2,31390.2
gordes_ulc,die_area_um2,32481.9
gordes_ulc,excepted_endpoints,336
gordes_ulc,exceptions,10
gordes_ulc,hold_slack_ns,-0.001772
gordes_ulc,max_delays_ns,1
gordes_ulc,period_ns,1
gordes_ulc,power_mw,85.1114
gordes_ulc,setup_slack_ns,0.045824
gordes_ulc,synth_cells,57325
gordes_ulc,timed_endpoints,42166
gordes_ulc,wire_length_um,465239
