name,figure,value
doris,bench_bist_cycles,5139
doris,bench_block_cycles,4303
doris,bench_loop_update_cycles,29
doris,bench_traffic_end_ns,2.77288e+06
doris,bench_traffic_start_ns,2.46751e+06
doris,cell_area_um2,1.15193e+06
doris,core_area_um2,3.07624e+06
doris,die_area_um2,6.14881e+06
doris,excepted_endpoints,20694
doris,exceptions,41
doris,hold_slack_ns,0.027391
doris,max_delays_ns,8
doris,period_ns,8.333
doris,power_mw,34.0257
doris,setup_slack_ns,0.059072
doris,synth_cells,111720
doris,timed_endpoints,83448
doris,wire_length_um,4.16352e+06
