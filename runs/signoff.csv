name,figure,value
gordes_ulc,bench_lane_stall_cycles,0
gordes_ulc,bench_prb_cycles,320
gordes_ulc,cell_area_um2,8689.05
gordes_ulc,core_area_um2,30184.2
gordes_ulc,die_area_um2,31255
gordes_ulc,die_aspect,2
gordes_ulc,excepted_endpoints,19864
gordes_ulc,exceptions,7
gordes_ulc,hold_slack_ns,0.001512
gordes_ulc,max_delays_ns,11
gordes_ulc,period_ns,1
gordes_ulc,power_mw,82.1821
gordes_ulc,setup_slack_ns,0.053666
gordes_ulc,synth_cells,52484
gordes_ulc,timed_endpoints,50526
gordes_ulc,wire_length_um,423590
