name,figure,value
gordes_ulc,bench_lane_stall_cycles,0
gordes_ulc,bench_prb_cycles,320
gordes_ulc,cell_area_um2,8687.89
gordes_ulc,core_area_um2,30184.2
gordes_ulc,die_area_um2,31255
gordes_ulc,die_aspect,2
gordes_ulc,excepted_endpoints,19878
gordes_ulc,exceptions,9
gordes_ulc,hold_slack_ns,0.002147
gordes_ulc,max_delays_ns,11
gordes_ulc,period_ns,1
gordes_ulc,power_mw,82.103
gordes_ulc,setup_slack_ns,0.060582
gordes_ulc,synth_cells,52481
gordes_ulc,timed_endpoints,50535
gordes_ulc,wire_length_um,422310
